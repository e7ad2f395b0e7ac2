Timing constraints
==================

Both levels have one clock, ``clk``, and three modes. Each level keeps the
constraints that every mode shares in one file, and each mode file sets its
clock period and case analysis on the test pins before it reads that file.
The layout flow reads a fourth file, which leaves the test pins free. All
files are in ``constraints/``.

===========  ===========================  ==================================================================  ====================
Level        Shared                       Modes                                                               Flow
===========  ===========================  ==================================================================  ====================
``ste``      ``constraints/ste.sdc``      ``ste_func.sdc``, ``ste_shift.sdc``, ``ste_mbist.sdc``              ``ste_flow.sdc``
``ste_way``  ``constraints/ste_way.sdc``  ``ste_way_func.sdc``, ``ste_way_shift.sdc``, ``ste_way_mbist.sdc``  ``ste_way_flow.sdc``
===========  ===========================  ==================================================================  ====================

Units are ps and fF, as in the ASAP7 Liberty.

Clock and variation
-------------------

=====  ======  ================  ===================
Mode   Period  ``test_scan_en``  ``test_mbist_mode``
=====  ======  ================  ===================
func   889 ps  0                 0
shift  10 ns   1                 0
mbist  889 ps  0                 1
flow   889 ps  free              free
=====  ======  ================  ===================

Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode. Cell and
net delays get 5% derates, early and late. The fakeram macros have only a
typical Liberty view, which is read into every corner, so their arcs get 10%
instead.

In the flow, ``test_scan_en`` stays free so that the scan paths get hold
repair. It only switches around a shift, so the flow allows it eleven cycles
(about the 10 ns shift period). ``test_mbist_mode`` changes only in reset and
every mode holds it constant, so the flow does not time it.

The top's flow also gives hold 28 ps of uncertainty, 20 ps more than sign-off,
at the clock pins of the four ways. Flat timing read hold across a way's edge
17 to 18 ps worse than the top does against the way's fast timing model, at
every way (run ``top_checks_final``), so the top's hold repair keeps that
much more margin on the paths into the ways. Sign-off's modes do not read
this file.

The top's flow sets every output's maximum delay 40 ps above its budget. The
flow loads both corners in one session and estimates the tree's wires until
they are routed, and the register it counts the budgets from came out 37 ps
later than sign-off's at global route and 13 ps later on the final wires
(runs/top_port_reference.rst), which made each output look that much easier. The
inputs read harder in the flow for the same reason and keep their budgets.
For hold the later reference works the other way: an input reaches its
register later in the flow than in sign-off, so the top's flow repairs hold
from ``test_scan_in*`` and ``test_scan_en`` against a minimum delay of
-20 ps. In run ``clean_fc7ef51`` a scan input that the flow held with slack
missed hold by 2.8 ps in sign-off's shift mode at the slow corner.

The top's flow gives the scan inputs the shift period for setup, as it does
``test_scan_en`` (a multicycle of eleven, hold kept at the launch edge).
Sign-off times them only in shift mode, at 10 ns, for the reason below; at
889 ps in the flow they were the flow's worst paths (-52.8 ps in
``clean_fc7ef51``) and took repair away from the real ones.

In func and mbist, ``test_scan_en`` is held at 0, so every scan flop takes
its D input and the scan inputs carry nothing into the state. The top's func
and mbist files therefore set a false path from ``test_scan_in*``, and the
scan inputs are timed in shift mode alone, at its 10 ns period. The proof is
part of flat timing (``checks/flat_timing.tcl``) in those two modes: on the
final netlists of both levels, each of the 40 scan inputs reaches at least one
timing endpoint, and every endpoint they reach is the SI pin of a scan flop
whose SE pin the mode's case analysis holds at 0. With the false path,
sign-off's crossing search takes the scan inputs as asynchronous inputs in
those modes, so ``signoff/ste.toml`` lists the ways' scan inputs as one
crossing of scheme ``other`` for func and mbist, with this proof as its
reason. The way's files keep their
scan inputs timed in every mode, against the way's 600 ps budget below, which
its sign-off meets.

Port budgets are counted from the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off package. Before the clock tree is built
that is the ideal clock. Every minimum delay is 0, so hold at the ports gets no
help from outside.

Top ports
---------

The top's budgets are the specification's. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output sees 4 fF.

==========================================  =====  ======  ======
Ports                                       Edge   Input   Output
==========================================  =====  ======  ======
``req_valid``, ``req_data``, ``req_ready``  south  360 ps  360 ps
``rsp_ready``, ``rsp_valid``, ``rsp_data``  south  445 ps  445 ps
``evt_ready``, ``evt_valid``, ``evt_data``  north  480 ps  480 ps
``test_*``                                  north  445 ps  445 ps
``rst_n``                                   north  445 ps
==========================================  =====  ======  ======

Way ports
---------

The way's budgets come from the top's floorplan. A way is only ever wired to
the spine, and its pins face the spine in both orientations: ``u_way0`` and
``u_way1`` are R0 with their pins on the east edge, and ``u_way2`` and
``u_way3`` are MY with the same pins on the west edge. Mirroring keeps every
pin at its height and the spine is symmetric about its centre line, so a pin
is as far from the spine registers in MY as in R0, and one set of budgets
serves all four copies.

=======================================================  ======  ======
Ports                                                    Input   Output
=======================================================  ======  ======
``cmd_*``, ``rst_n``, ``bist_start``                     450 ps
``ret_*``, ``bist_done``, ``bist_fail*``                         450 ps
``test_scan_en``, ``test_mbist_mode``, ``test_scan_in``  600 ps
``test_scan_out``                                                600 ps
=======================================================  ======  ======

The command and return paths cross the spine flop to flop (E2 to E3 and E9 to
E10). The spine registers sit at the middle of the spine's height, level with
the gap between the north and south ways. The farthest way pin is at the far
end of a way's pin edge, about 141 um along the spine and 20 um across it, so
the longest spine wire is about 160 um. The top's share of a crossing
at the slow corner counts like this:

===========================================================  ======
Item                                                         Delay
===========================================================  ======
Clock to output of a spine register (SDFHx1 at about 10 fF)  100 ps
160 um of spine wire with four repeaters                     200 ps
Setup of the collect register                                50 ps
Clock skew between the levels                                100 ps
===========================================================  ======

A command needs about 400 ps of the top (register, wire and skew) and a return
about 350 ps (wire, setup and skew). The clock-to-output figure is that of the
placed way's own scan flops. Both directions get 450 ps, which keeps some
room for the top. This leaves the way 889 - 27 - 450 = 412 ps to bring a pin to
its port register in the control strip, which takes about 110 ps with one
buffer.

The way's test pins are wired through the top from its north edge, where the
top's own budget is 445 ps. The longest route, to a south way's scan pins, is
about 300 um on M7, counted at 150 ps with repeaters. The way's test
budget is therefore 445 + 150 = 600 ps, and the way keeps 262 ps for a chain's
last flop to reach ``test_scan_out``.

The timing models of the way are written from ``ste_way.sdc`` with
``timing_model_view`` set, which leaves out the port drivers, because
``write_timing_model`` would otherwise add the clock driver's delay to every
arc of the model. They are written from the routed way, one corner a session,
on its extracted parasitics and with the clock tree propagated. The model's
arcs are scalars with no input-slew index, so its setup and delay arcs are
written for an 80 ps edge on every data input and its hold arcs for an ideal
edge, and each data input of the model carries ``max_transition : 80``: the
top must bring an edge of 80 ps or less to each way pin, which its repair and
sign-off hold (runs/way_input_slew.rst).

Every input and output of both levels gets a buffer at placement
(``buffer_ports``), and timing repair in later stages runs without its
unbuffer step, so that no port meets logic directly.
