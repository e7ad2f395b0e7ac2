Slew at the way's pins, and the way's scalar timing model
=========================================================

Flat timing of run ``top_grid_ways`` read -51.1 ps at the slow corner from
``test_scan_in[8]`` into ``u_way0`` (runs/top_grid_ways.rst), where the top's
own timing against the way's model read -17.4 ps for the same path. Both
were read again here with OpenSTA on that run's final netlists and SPEF, in
func mode at the slow corner, with the register that
``checks/port_reference.tcl`` chose (``u_config.g_secret[1].low[0]_reg``)::

  model  u_way0/clk 1015.2   setup arc -89.5 ps (scalar)   slack -17.4 ps
  flat   u_way0 register clock 1264.6, data 176.7 ps from the pin,
         setup 16.9 ps                                       slack -51.1 ps

Seen from the way's clock pin, the flat path lets the data reach the pin up
to 55.8 ps after the pin's clock edge, and the model up to 89.5 ps after it,
so the model is 33.7 ps kinder. The model's check arcs are scalars and its delay arcs are
indexed by load alone: ``write_timing_model`` gives no input-slew index, and
the views were written with no driver on the inputs (doc/constraints.rst),
so every arc holds for an ideal edge. The top drives that pin through a
``BUFx3`` of 128.9 ps on a long wire, and the way's first buffer pays for the
slow edge. Over all 884 input pins of the four ways, the slew at the slow
corner was over 80 ps at 628 of them, the worst 490.0 ps at
``u_way3/cmd_result[41]``. No check saw this: the way's model gives its pins
no slew limit, and sign-off's electrical check reads the limits of the
drivers, whose own slews stay under 0.32 ns.

Change
------

``flow/views.tcl`` now writes the setup and delay arcs with an 80 ps edge on
every data input (``set_input_transition -max 80``), the hold arcs with an
ideal edge (``-min 0``), and gives each data input and bus of the model
``max_transition : 80``, so that the top's repair and sign-off hold the edge
that the arcs assume. On the clean build's routed way the slow model's setup
arc of ``test_scan_in[0]`` went from -89.5 to -63.5 ps (fall) and from -97.8
to -72.5 ps (rise); its hold arcs stayed at 127.9 and 130.5 ps. The first
top run on these views is ``top_pin_slew``.

Test-port budgets
-----------------

The way's test pins have 600 ps outside of the way's own reference
(doc/constraints.rst). The same netlists, timed in shift mode with the ways
as their models, put the latest scan input at each way's pins, less the
way's clock pin and its mean register latency of its own sign-off (0.274 ns
slow, 0.172 ns fast), at:

========  ================  =================
Way       slow, latest      fast, earliest
========  ================  =================
u_way0    663.8 ps          +19.4 ps
u_way1    642.1 ps          -11.1 ps
u_way2    575.6 ps          -22.5 ps
u_way3    562.7 ps          -28.3 ps
========  ================  =================

So the top's route from the north edge overruns the way's 600 ps on the two
west ways by up to 64 ps, and at the fast corner it brings a scan input up
to 28 ps before the way's reference, where the way's budget assumes no
earlier than 0. Raising the outside budget to 700 ps would leave the way
889 - 27 - 700 = 162 ps to bring a scan input to its first flop, and the
hold buffers that the early inputs need take about 170 ps at the slow corner
in the clean build (four ``BUFx2`` into ``result_word[0]_reg``). The
budgets therefore stay as they are; the overrun is listed with flat timing
in signoff/pending, and the early inputs are covered only by flat timing's
hold runs, which pass (1.8 ps the least). The figures are from a probe on
the clean build's layout, and the way run ``way_r7`` does not change them.
