Top hold: Vt swaps on the routed database
=========================================

Run ``top_r14`` (the flow of commit ``9dd7d17`` on the RTL before the
response-place change) came out of global route with every hold path at
least 10 ps clear, the stage's repair margin, and out of detailed routing
at -12.2 ps in the flow's own reading (-112 ps in all). A preview of
sign-off on its final layout (``--only slack,electrical,clocks,ir``) found
setup met in every mode and corner and hold missed at the fast corner in
every mode, on 26 endpoints::

  fail hold/shift/FF: -0.008757 ns (at least 0), u_event.head_data[122]_reg/QN
       to u_event.g_entry[1].entry[0]_reg/SI; 26 of 13054 endpoints miss

The worst are scan paths out of the event FIFO's head, whose clock the tree
stage delays by one buffer (runs/top_capture_skew.rst), into the next flop
of the chain. The top's ECO adds no buffers, since it keeps every wire, and
had no hold repair.

The ECO stage of the top now swaps cells on every path under 5 ps of hold
in the flow's reading to the next slower Vt of their footprint (SLVT to
LVT, LVT to RVT), from the capture end back to the launch, while the setup
slack at the cell's output stays above 20 ps, and undoes a swap that takes
it below (``flow/eco_hold.tcl``). It runs after the setup and slew swaps
and adds to their list. On ``top_r14``'s routed database, with its 407
setup swaps made first::

  eco_hold: 160 endpoints under 5 ps of hold
  eco_hold: u_way1/test_scan_in[5] left at -9.5 ps
  eco_hold: u_way3/test_scan_in[3] left at -5.8 ps
  eco_hold: 28 swaps to a slower Vt; 2 endpoints still under 0 ps

The two left are scan inputs into the ways, which the flow reads against
40 ps more hold margin than sign-off (20 ps of uncertainty at the ways'
clock pins and a minimum input delay of -20 ps, doc/constraints.rst), and
which sign-off passed on this layout. The swaps were not taken into
``top_r14``'s layout or signed off there; run ``top_r15`` is the first to
carry them.
