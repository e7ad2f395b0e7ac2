Top static drop: where it sits and the grid for the next run
============================================================

The clean build's top sign-off run read 5.91% on VDD and 5.57% on VSS
against the top's 2.0% share, worst at ``u_way1`` and ``u_way3``. That run
counts each way's 60.4 mW, which the earlier top runs left out. Study
``top_ir_grid`` loaded that run's layout with its instance power and layer
resistances, fed each rail at the same bump points, and read OpenROAD's
``analyze_power_grid`` for variants made on copies, at 2 threads. The
unchanged layout read 5.907% on VDD, the sign-off figure.

Where the drop sits
-------------------

The worst node is each way's own node, at the middle of its pin shapes
(x = 106.464 um for ``u_way1``, the middle of the 208.8 um straps). The
analysis draws a block's current at the middle of each supply pin shape, so
each way's 60 mW entered the top's grid through the one column of M7 straps
over the middle of the way. With M6 made ideal the drop fell to 2.40%, and
with M7, V6, or V7 and V8 ideal it stayed above 5%.

The way's abstract now gives each M6 supply strap as 10.8 um pieces
(``flow/views.tcl``), which changes no shape of the layout. With the pins so
split, the way's current is drawn along its straps as its cells draw it. At
10.8 um and at 2.7 um the drop read the same (2.665% and 2.639% on VDD), so
the piece length does not bias it. The worst node then moves to the spine's
largest clock buffers (``clkbuf_2_3_0_clk_input_regs`` at 232.6, 206.0 um),
where the top's own cells and the ways' current meet.

Variants
--------

Worst drop in % of 0.7 V, with the way pins split; each variant rebuilt the
top's grid with pdngen on the routed layout.

===============================================  =====  =====
Variant                                          VDD    VSS
===============================================  =====  =====
grid as built                                    2.665
M5 every 2.7 um                                  2.558
M5 0.216 um wide                                 2.419
M7 every 5.4 um                                  2.381
M8 every 10 um                                   2.179
M8 2.0 um every 10 um, M9 2.0 um                 1.909  1.456
M7 1.0 um, M8 2.0 um every 10 um, M9 2.0 um      1.869  1.408
M7 every 5.4 um, M8 and M9 as above              1.759  1.274
M5 0.216 um, M8 and M9 as above                  1.666  1.329
M5 0.216 um, M7 every 5.4 um, M8 and M9 above    1.513  1.158
===============================================  =====  =====

M8 and M9 carry no signals, so their straps are set to the widest that the
rules allow (2.0 um, PDN-0107 above that), with M8 at half the bump pitch.
The M5 straps widen to 0.216 um, as in the way study, and the M7 straps keep
their pitch because the top routes signals on M7. The next top run uses the
variant at 1.666% and 1.329%. A new placement and clock tree move the
largest buffers, so the margin of 17% is not certain. The study did not
route or time any variant, and sign-off did not run on one.
