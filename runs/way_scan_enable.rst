Way global placement with the scan enable in one cycle
======================================================

The first timing-driven global placement of ``ste_way`` read the shared
constraints with ``test_scan_en`` timed like any input: 600 ps outside and the
rest of one 889 ps cycle to reach every SE pin. The placer's own repair
strung the 2,470 scan flops and both clock gates on a chain of slew buffers,
and the worst path after placement was that chain::

  Startpoint: test_scan_en (input port clocked by clk)
  Endpoint: _14038_ (rising edge-triggered flip-flop clocked by clk)
      8   10.3   61.6   30.7  630.7 v test_scan_en (in)
     12   17.3   27.1   49.0  679.7 v load_slew836/Y (BUFx12f_ASAP7_75t_R)
    ...
     14   15.6   22.7   38.6 1873.9 v load_slew731/Y (BUFx12f_ASAP7_75t_R)
                23.2    1.8 1875.7 v _14038_/SE (SDFHx1_ASAP7_75t_L)
                            -1064.8   slack (VIOLATED)

No mode times this path at 889 ps. Functional and MBIST modes hold
``test_scan_en`` at 0, and shift mode runs at 10 ns. In the same way
``test_mbist_mode`` is constant in every mode, yet the flow timed it through
the select of every BIST mux.

The flow now reads ``constraints/ste_way_flow.sdc``, which sources the shared
file and adds a multicycle of 11 cycles (9.8 ns) from ``test_scan_en`` and a
false path from ``test_mbist_mode``, each with its reason. The scan enable
stays free, so the shift paths still get hold repair later.

=================================  ==========  =========
Figure                             Before      After
=================================  ==========  =========
Worst setup slack after global     -1064.8 ps  -34.7 ps
placement (slow corner)
Placed cell area                   1,783 um2   1,710 um2
=================================  ==========  =========

Shift-mode timing of the enable itself was not run here; it waits for
sign-off's shift mode after the clock tree.
