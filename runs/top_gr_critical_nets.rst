Study top_gr_critical_nets: timing-driven layer assignment at the top (not taken)
=================================================================================

Question: the scan inputs of the south-west way miss setup (``test_scan_in[9]``
to ``u_way0``, -34.5 ps in sign-off of ``top_r11``). The test pins sit on the
north edge and the path runs about 250 um down the spine through three
buffers. Would the global router's timing-driven layer assignment
(``global_route -critical_nets_percentage 5``) put such nets on the upper
layers and shorten them?

Run: ``global_route.tcl`` with that one option on the first global route, at
6 threads, on ``top_r11``'s tree database, in a folder of its own. Only the
global-route stage ran.

===================  ==========================  ==========================
Figure               ``top_r11`` global route    this study
===================  ==========================  ==========================
overflow             0                           0
first estimate       -50.8 / -10.4 ps            -49.5 / -11.2 ps
end of stage         -33.2 / +9.5 ps             -67.4 / +9.8 ps
worst path           ``test_scan_in[9]`` to      the same; ``test_scan_in[8]``
                     ``u_way0``                  -32.2 ps, then ``evt_ready``
                                                 into the event FIFO -14.7 ps
===================  ==========================  ==========================

The worst path got worse: after repair, its last buffer was a BUFx3 whose
wire to the way's pin read 110.6 ps. M7 use was about the same (13.85% of
its resources against 14.02%).

Decision: not taken. The scan-input paths stay in signoff/pending
(``ste:slack``) and the README's open items.
