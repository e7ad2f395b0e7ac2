Neepawa-STE integration notes
=============================

The engine is one hard block, ``ste``, of 470.664 x 310.656 um with its
origin at the lower left corner. It has one clock (``clk``), one synchronous
active-low reset (``rst_n``), three valid/ready channels and the test pins,
all on the north and south edges, and its supply pins are M9 straps over
the whole block. It routes signals on M2 to M7 (M1 holds the cells' pins and
rails) and carries its own supply
mesh on M8 and M9, so the chip routes no signal across it except its buses
in the reserved M6 bands, which cross the whole block. The final GDS of the top holds
the four ways (``u_way0`` to ``u_way3``, copies of ``ste_way``) merged in.

Every figure names the run it comes from. The layout figures are those of
release 1.1's clean-checkout run ``clean_41ab63f`` (runs/clean_41ab63f.rst),
which rebuilt release 1.0's run ``clean_d7a4217`` byte for byte, so many are
named by that run. Pin positions and the way's outline were read from the
final DEF of ``clean_fc7ef51`` and the way's abstract. Run
``rebuild_0456cd9`` (runs/rebuild_0456cd9.rst) rebuilds both levels on the
RTL and floorplan of commit ``0456cd9``, which carry the M6 bands across the
spine and change the issue stage and the scanner. Its way signs off with the
same figures as release 1.1's. Run ``top_r17`` (runs/top_r17.rst) builds
the top again on that way, with the NAT SRAM's grid mended and a fault round
after the detailed route. It keeps the floorplan, the pins, the ways' and
the NAT SRAM's places and the die, but its layout is not signed off yet
(its routing check fails on 144 spacing faults of the fault round), so the
sections on the bands and the power grid describe its floorplan, grid and
sign-off readings while the clock and margin figures are still release
1.1's. The RTL has changed since in top units only: the event FIFO has an
eighth place, the walk's own (doc/interface.rst, Displacement). The top on
that RTL, run ``top_r19`` (runs/top_r19.rst), routes with no fault and
passes the band check, but is not signed off (setup 2.1 ps short at the
slow corner on ``rsp_ready``). Run ``top_r20`` (runs/top_r20.rst) lays both
levels out again with a setup step in the top's ECO; its way signs off with
release 1.1's layout figures, and its top is not finished.

Pins
----

All signal pins are 0.024 x 0.192 um rectangles on M5 at the die edge
(y = 0 to 0.192 um on the south edge, 310.464 to 310.656 um on the north
edge), on a 0.384 um pitch. Bit 0 of every bus is the westmost pin, and x
below is the pin's centre. The east and west edges have no pins. The top has
506 signal pins and the two supply pins (see Power).

South edge, towards the parser:

=====================  ====  ===================  ======  ========
Pins                   Dir   x (um)               Layer   Pitch
=====================  ====  ===================  ======  ========
``req_valid``          in    159.696              M5
``req_ready``          out   160.080              M5
``req_data[191:0]``    in    160.464 to 233.808   M5      0.384
``clk``                in    235.344              M5
``rsp_valid``          out   236.880              M5
``rsp_ready``          in    237.264              M5
``rsp_data[95:0]``     out   237.648 to 274.128   M5      0.384
=====================  ====  ===================  ======  ========

North edge, towards the session manager, the reset controller and test:

=======================  ====  ===================  ======  ========
Pins                     Dir   x (um)               Layer   Pitch
=======================  ====  ===================  ======  ========
``evt_valid``            out   184.272              M5
``evt_ready``            in    184.656              M5
``evt_data[127:0]``      out   185.040 to 233.808   M5      0.384
``rst_n``                in    235.344              M5
``test_scan_en``         in    236.880              M5
``test_mbist_mode``      in    237.264              M5
``test_scan_in[39:0]``   in    237.648 to 252.624   M5      0.384
``test_scan_out[39:0]``  out   253.008 to 267.984   M5      0.384
=======================  ====  ===================  ======  ========

The ways inside the top
~~~~~~~~~~~~~~~~~~~~~~~

The chip never connects to a way, but it sees them as the four areas under
the M6 bands. They are placed like this (read from the final DEF):

========  ===========  ===================  ===================  ============
Instance  Orientation  x (um)               y (um)               Pin edge x
========  ===========  ===================  ===================  ============
u_way0    R0           2.052 to 211.140     14.208 to 152.448    211.140
u_way1    R0           2.052 to 211.140     158.208 to 296.448   211.140
u_way2    MY           259.524 to 468.612   14.208 to 152.448    259.524
u_way3    MY           259.524 to 468.612   158.208 to 296.448   259.524
========  ===========  ===================  ===================  ============

The spine between them is 48.384 um wide and the channel between north and
south ways 5.76 um. The NAT bitmap SRAM (``u_nat.u_bitmap.u_macro``) sits in
the spine at (226.800, 207.360) um.

Every way pin is on the way's spine edge, so the pins of ``u_way0`` and
``u_way1`` face east and those of ``u_way2`` and ``u_way3`` face west. In the
way's own frame (add 14.208 um for a south way and 158.208 um for a north
way to get y in the top):

==================================================  =====  =====  ====================  ===============
Pins                                                Dir    Layer  y in the way (um)     Pitch (um)
==================================================  =====  =====  ====================  ===============
``cmd_*``                                           in     M6     1.040 to 136.976      0.256 and 0.512
``ret_*``                                           out    M4     0.972 to 125.388      0.384 to 0.576
``clk``                                             in     M4     71.244
``bist_start``                                      in     M4     125.964
``bist_done``, ``bist_fail*``                       out    M4     126.540 to 134.988    0.576
``rst_n``, ``test_scan_en``, ``test_mbist_mode``    in     M4     135.564 to 136.716    0.576
``test_scan_in[7:0]``                               in     M4     9.612 to 130.572      17.28
``test_scan_out[7:0]``                              out    M4     9.996 to 130.956      17.28
``VDD``, ``VSS``                                    inout  M6     19 straps per net     across the way
==================================================  =====  =====  ====================  ===============

The command inputs (``cmd_key[111:0]`` and ``cmd_result[63:0]`` with the
valid, opcode, row, bank, flag and enable bits) are on M6 and skip the
bands. The returns (``ret_key[111:0]``, ``ret_result[63:0]``, the four 6-bit
bank vectors and the status bits) and everything else are on M4.

The way's port budgets (450 ps for commands and returns, 600 ps for the test
pins) are met inside the engine and are listed in doc/constraints.rst, Way
ports. The top also holds each way input to an edge of 80 ps or less, which
the way's timing model requires.

Port budgets
------------

Sign-off reads ``constraints/ste_func.sdc``, ``ste_shift.sdc`` and
``ste_mbist.sdc``, each of which sets its mode's period and case analysis
and then reads ``constraints/ste.sdc``. Every input is driven by a
``BUFx2_ASAP7_75t_R`` (pin Y), ``clk`` included, and every output drives
4 fF. Every minimum delay is 0, so the engine neither gives nor takes hold
margin at a port. Setup uncertainty is 27 ps and hold uncertainty 8 ps in
every mode.

The budgets count from the clock as it reaches the top's own registers, not
from the edge at the ``clk`` pin. The SDC gives every delay
``-clock clk -reference_pin PIN`` through ``at_mean_arrival clk``, where PIN
is the clock pin of the register whose arrival is nearest the mean arrival
of the top's registers (macros and the ways left out). With the tree built,
a delay therefore counts from the ``clk`` pin's edge plus about the tree's
mean latency (see Clock). Before the tree is built it counts from the ideal
edge. An input budget is the time the chip may take from its launching edge
to the pin, and an output budget the time the chip may take from the pin to
its capturing register, setup included.

=========================================  ====  ============  ============  ============
Ports                                      Dir   func          shift         mbist
=========================================  ====  ============  ============  ============
``req_valid``, ``req_data[191:0]``         in    360 ps        360 ps        360 ps
``req_ready``                              out   360 ps        360 ps        360 ps
``rsp_ready``                              in    445 ps        445 ps        445 ps
``rsp_valid``, ``rsp_data[95:0]``          out   445 ps        445 ps        445 ps
``evt_ready``                              in    480 ps        480 ps        480 ps
``evt_valid``, ``evt_data[127:0]``         out   480 ps        480 ps        480 ps
``rst_n``                                  in    445 ps        445 ps        445 ps
``test_scan_in[39:0]``                     in    false path    445 ps        false path
``test_scan_out[39:0]``                    out   445 ps        445 ps        445 ps
``test_scan_en``                           in    held at 0     held at 1     held at 0
``test_mbist_mode``                        in    held at 0     held at 0     held at 1
``clk`` (period)                           in    889 ps        10 ns         889 ps
=========================================  ====  ============  ============  ============

In func and mbist ``test_scan_en`` is 0, so no scan input reaches state, and
the scan inputs are timed in shift alone (the proof is part of flat timing,
doc/constraints.rst). The 445 ps that ``ste.sdc`` gives ``test_scan_en`` and
``test_mbist_mode`` has no path to time, since each mode holds both pins
constant. The layout flow leaves them free: it allows ``test_scan_en`` 11
cycles of 889 ps (9.8 ns) to settle and does not time ``test_mbist_mode``,
which changes only in reset. The chip must therefore switch
``test_scan_en`` at least 11 cycles of 889 ps, or one 10 ns shift cycle,
before the edge that is to see the new value.

The flow's own SDC (``constraints/ste_flow.sdc``) repairs the outputs against
budgets 40 ps tighter. That is margin for the flow's estimate of the tree,
not a budget for the chip.

Every port path meets its budget in sign-off of ``clean_d7a4217``. The
tightest are the request inputs' hold at the fast corner (+1.5 ps,
``req_data[3]`` into the skid word) and the outputs' setup (+22.1 ps,
``test_scan_out[24]`` out of ``u_way2``, slow corner, func), both from
sign-off's report. In ``clean_07c28aa``, whose layout up to routing is the
same, the project's own timing session read ``evt_ready`` into the event
head at +18.3 ps (slow corner, func) and the scan inputs' hold in shift at
+39.7 ps (fast corner); those two were not read again on
``clean_d7a4217``'s netlist. The outputs out of the ways lost 13 ps
against ``clean_07c28aa``'s +35.1 ps, since the way's model now counts its
clock input buffer at a 50 ps edge.

Clock
-----

``clk`` enters on the south edge at x = 235.344 um and drives one BUFx16f at
the pin. The pin loads the chip's driver with 2.6 to 3.3 fF (typical corner,
read with ``report_net`` on the SPEF of ``clean_a867d00``). The tree feeds the 6,093
registers of the top (``clean_d7a4217``), the NAT SRAM, and each way's ``clk`` pin through a
chain of its own, delayed so that the ways' registers line up with the top's
(doc/plan.rst, Clocking). All registers take the rising edge.

Insertion delay from the ``clk`` pin, measured on the final top of
``clean_d7a4217`` with that run's sign-off SPEF of each corner (OpenSTA, the
ways as their timing models at the 50 ps edge, the func constraints;
``runs/clean_07c28aa/clock_insertion.tcl`` with ``WAY_MODEL=_clk50``, output
in ``runs/excerpts/clean_d7a4217_clock.txt``; the figures are the same as
``clean_07c28aa``'s to 0.1 ps). Early and late arrivals carry
the 5% derates, and each register's figure, and each way pin's, is taken
midway between them; the NAT SRAM's is given early to late:

========  =====================  ========  ==================  ==================  ================
Corner    Top's 6,093 registers  Mean      Ways' ``clk`` pins  NAT SRAM ``clk``    Way's own mean
========  =====================  ========  ==================  ==================  ================
slow      373.3 to 455.7 ps      406.5 ps  158.4 to 185.1 ps   390.7 to 453.7 ps   253.5 ps
typical   283.2 to 349.5 ps      311.7 ps  119.0 to 147.7 ps   301.2 to 348.5 ps   194.8 ps
fast      231.4 to 289.2 ps      258.5 ps  96.6 to 126.2 ps    251.2 to 289.3 ps   161.8 ps
========  =====================  ========  ==================  ==================  ================

The last column is the way's own mean latency from its ``clk`` pin to its
registers (the way's sign-off in ``clean_fc7ef51``, on the layout that
``clean_07c28aa`` and ``clean_d7a4217`` rebuilt byte for byte), which adds
to the arrival at the pin. The means agree with the clock arrival that
sign-off reports in ``clean_d7a4217`` (406.5, 311.7 and 258.5 ps). The way's timing model
that sign-off and the hand-off use is written at a 50 ps edge on its ``clk``
pin, the slowest edge the top brings there being 46 ps at the slow corner;
at an ideal edge it would leave out about 10 ps of the way's own latency,
which flat timing counts (runs/way_model_clock_slew.rst, doc/handoff.rst).

The port budgets assume exactly this latency. Sign-off counted them from
``u_event.head_data[80]_reg/CLK`` at the slow corner (375.5 to 437.4 ps),
``u_config.g_secret[3].high[7]_reg/CLK`` at the typical corner (287.3 to
336.0 ps) and ``u_nat.free_low_reg/CLK`` at the fast corner (240.0 to
276.9 ps), each midway at the mean. The chip's clock tree should therefore
treat ``clk`` as a sink with an insertion delay of 406.5 ps (slow),
311.7 ps (typical) and 258.5 ps (fast), so that the registers on the chip's
side of each channel see the same edge as the engine's. Skew between those
registers and the engine's mean comes out of the chip's share of the
budget. Inside the engine, the port registers lie within 24.4 ps of the
mean at the slow corner and 25.0 ps at the fast corner (limit 44.45 ps), and
the clock slew is at most 40.8 ps (typical, limit 60 ps), in
``clean_d7a4217``. The ways' ``clk`` pins see edges of at most 46.2 ps at the
slow corner, against the 50 ps that their timing model allows
(``max_transition`` on ``clk``, doc/handoff.rst).

Reset
-----

``rst_n`` is synchronous and active low, so the clock must run while it is
low. It must be held low for at least 16 cycles, which covers the two reset
registers (one in the spine, then one per way), the way pipeline and the
deepest internal pipeline. ``test_mbist_mode`` may change only while
``rst_n`` is low. Reset empties the table, frees every NAT port, sets
``NOW`` to 0 and returns every config register to its reset value
(doc/interface.rst, Reset).

==============================  ====================================  ===============================
Port                            While ``rst_n`` is low                During the clear sweep
==============================  ====================================  ===============================
``req_ready``                   low after the edge that first         low
                                samples ``rst_n`` low; a request
                                taken at that edge is dropped
                                unanswered
``rsp_valid``, ``evt_valid``    low; responses and events not yet     low
                                transferred are dropped
``rsp_data``, ``evt_data``      not specified (valid is low)          not specified
other inputs                    ignored                               ignored
``test_scan_out``               not specified                         not specified
==============================  ====================================  ===============================

When ``rst_n`` rises the engine clears every key SRAM row in all four ways
and the NAT bitmap, one of the 256 rows a cycle, so the sweep takes 256
cycles.
``req_ready`` first rises at most 260 cycles after ``rst_n`` is sampled
high. In the netlist runs of ``clean_fc7ef51`` it rose 258 edges after
release (``check-fourstate-ste`` and ``check-mbist``). Note that in the first
three edges after power-up the SRAMs can see accesses at random addresses
even with ``rst_n`` low. No SRAM content survives a reset.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the top's M9 straps: 24 straps per
net, 2.0 um wide, vertical, from y = 2.151 to 308.349 um, ``VDD`` at
x = 8.452 + 20k um and ``VSS`` at x = 6.052 + 20k um (k = 0 to 23). Below
them the top's own grid is in the GDS:

=====  ==========  ============  ====================  ==========================================
Layer  Direction   Width (um)    Pitch per net (um)    Extent
=====  ==========  ============  ====================  ==========================================
M9     vertical    2.0           20.0                  whole block, the supply pins
M8     horizontal  2.0           10.0                  whole block
M7     vertical    0.544         10.8                  whole block, joins the ways' M6 pins
M6     horizontal  0.288         5.4                   spine and edge strips, outside the bands
M5     vertical    0.216         5.4                   spine and edge strips, SRAM pins
M1-M2  rails       0.018         0.54                  standard-cell rows
=====  ==========  ============  ====================  ==========================================

Inside each way the grid is M1 and M2 rails, M5 straps and 19 M6 straps per
net between the bands, which are the way's supply pins.

The chip must feed the M9 straps from bumps 40 um apart per rail in x and
y, with the ``VSS`` bumps offset by 20 um in both from the ``VDD`` bumps. The
drop analysis (``[power]`` sources in ``signoff/ste.toml``, written by
``flow/bumps.tcl``) takes each bump as three ideal feed points 6 um apart on
the M9 strap of its net nearest the bump centre: ``VDD`` at x = 8.452 + 40i
and y = 10 + 40j (plus and minus 6) um, 96 bumps and 288 points, and ``VSS``
at x = 26.052 + 40i and y = 30 + 40j (plus and minus 6) um, 84 bumps and 252
points. The drop figures below hold for this feed pattern only, and the
chip's own drop above M9 is not part of them. M8 and M9 over the block
are the engine's, so no chip wiring may cross it on those layers.

The engine draws 274.4 mW at the typical corner on the bench's workload in
``clean_d7a4217``, about 392 mA per rail at 0.7 V. Each way counts there
with the 60.84 mW of its own run, so 243.3 mW of the total is in the ways.

The static drop limit is 2.5% per rail, shared as 0.5% inside a way (from
its M6 straps) and 2.0% at the top (from the feed points to the ways'
pins). The drops of the two levels add:

======  ======================  ===================  ==========  =======  ==========
Rail    Way (0.5%)              Top (2.0%)           Sum         Limit    Margin
======  ======================  ===================  ==========  =======  ==========
VDD     0.436% (3.05 mV)        1.528% (10.7 mV)     1.964%      2.5%     +0.536%
VSS     0.411% (2.88 mV)        1.620% (11.3 mV)     2.031%      2.5%     +0.469%
======  ======================  ===================  ==========  =======  ==========

Both levels' figures are from their sign-off runs in ``clean_d7a4217``. On
the top of run ``rebuild_0456cd9`` sign-off read 1.93% on VDD and 2.44% on
VSS, from the rows beside the NAT SRAM, whose rails the SRAM grid's 2 um
halo had left without vias along its width. With the halo inside the row
cut, the top of run ``top_r17`` reads 1.08% on VDD (7.55 mV) and 1.00% on
VSS (7.01 mV), which with the way's figures come to 1.52% and 1.41% of the
2.5%; that layout is not signed off (runs/top_r17.rst).

Reserved M6 bands
-----------------

A third of M6 is kept for the chip's buses: horizontal bands 9.6 um high on
a 28.8 um pitch, the first 4.8 um above each way's south edge
(``M6_BAND_PITCH``, ``M6_BAND_HEIGHT`` and ``M6_BAND_OFFSET`` in
``flow/flow.mk``). Because the north ways stand a whole number of band
pitches above the south ways, the bands of all four ways lie on one grid,
and each band runs across the whole die, over the west ways, the spine, the
east ways and the die margins, from x = 0 to 470.664 um. Neither the way nor
the top puts any M6 shape in them, signal or supply. The top's floorplan
blocks M6 over each band across the die, and its power grid leaves its M6
straps out of the blockages. ``check-m6-bands-ste`` computes the bands from
the placed ways and the way's abstract and reads every signal and supply
shape of the top's final DEF on M6 against them:

=====  =========================  =========================
Band   South ways, y (um)         North ways, y (um)
=====  =========================  =========================
0      19.008 to 28.608           163.008 to 172.608
1      47.808 to 57.408           191.808 to 201.408
2      76.608 to 86.208           220.608 to 230.208
3      105.408 to 115.008         249.408 to 259.008
4      134.208 to 143.808         278.208 to 287.808
=====  =========================  =========================

A chip bus can therefore cross the engine from edge to edge on these tracks.
The way's own DEF keeps the same five bands free inside each way. On the
final DEF of run ``top_r17`` the check reads 15,776 signal and 5,292 supply
M6 shapes of the top and finds none of them in a band, and every band
blocked across the die. Over the spine a top net cannot change between M5
and M7 at a band's height, since that takes an M6 pad; the detailed route
of ``top_r17`` left two such via stacks inside bands, and the route stage's
fault round routed their nets again outside them (runs/top_r17.rst). The
top's route now starts from guides that give each such change of layers room
outside the bands (``flow/band_guides.tcl``), and its fault rounds are off.
On the final DEF of run ``top_r19``, routed so with no fault, the check reads
15,487 signal and 5,292 supply M6 shapes and finds none of them in a band.

Note that the way's abstract (``build/flow/ste_way/views/ste_way.lef``) is
written with its occupied layers bloated, so its M6 obstruction covers the
whole way. The top's hand-off abstract, which the chip reads, has its M6
obstruction cut open over the ten bands (doc/handoff.rst).

Scan
----

The engine has 40 scan chains, chain n from ``test_scan_in[n]`` to
``test_scan_out[n]``. Lengths are from the flush run ``check-scan-ste`` on
the final netlists of ``clean_d7a4217``:

===================  ==============  ==============  ==========
Chains (port bits)   Level           Flops           Headroom
===================  ==============  ==============  ==========
0 to 7               top             761 to 762      38
8 + 8k to 15 + 8k    way k           447 to 448      352
===================  ==============  ==============  ==========

Shift needs ``test_scan_en`` = 1, ``test_mbist_mode`` = 0 and ``clk`` at
100 MHz or less (the shift mode's 10 ns period). The scan ports keep their
445 ps budgets in shift. A load of the longest chain takes 762 shifts,
7.62 us at 100 MHz. The ASAP7 scan flop has only an inverting output, so a
chain inverts at every flop and a chain of odd length (761 or 447 flops)
inverts overall. The chain order and polarity are written by the layout
flow (``build/flow/ste/reports/scan_chains.txt`` and the way's copy).

Memory BIST
-----------

Five March C- engines test every macro at speed, one per way over its 12
macros and one for the NAT SRAM, all at once. A run is started and read back
by configuration packet on the request channel:

1. Hold ``rst_n`` low for at least 16 cycles with ``test_scan_en`` = 0 and
   set ``test_mbist_mode`` = 1 while it is low.
2. Release ``rst_n`` and wait for ``req_ready`` (the clear sweep).
3. Send ``CONFIG_WRITE`` of 1 to ``MBIST_CONTROL`` (0x40). In the request
   word that is opcode 5 in bits 191:188, the address in bits 7:0 and the data
   in key bits 63:0, so ``req_data[60]`` = 1. It is answered ``OK``.
4. Read ``MBIST_STATUS`` (0x41, opcode 4) until bits 4:0 are all 1. Bits
   12:8 give fail per engine.
5. Read ``MBIST_RESULT`` e (0x42 + e) for each engine e: bit 0 done, bit 1
   fail, bits 11:8 the first failing macro and bits 23:16 its first failing
   address.
6. Reset with ``test_mbist_mode`` = 0 before table use, since the test
   overwrites every word.

Engines 0 to 3 are the ways and engine 4 is the NAT SRAM. In a way, macro b
is the key SRAM of bank b and macro 6 + b its result SRAM. While
``test_mbist_mode`` is 1 every table opcode is answered ``ERROR``. For
example, ``check-mbist-fault`` in ``clean_fc7ef51`` planted a stuck bit at
address 90 of bank 3's result SRAM in ``u_way2`` and one at address 195 of
the NAT SRAM, and read engine 2 failing at macro 9, address 90, and engine 4
at macro 0, address 195.

A run takes 10 x 256 = 2,560 cycles plus the compare pipeline. In the
netlist run ``check-mbist`` of ``clean_fc7ef51`` every engine read done at
the status read 2,562 cycles after the start was answered.

What rests on estimates
-----------------------

The kit's fakeram macros have one Liberty view each (``fakeram_256x128.lib``
and ``fakeram_256x64.lib`` in ``$FLOW_HOME/platforms/asap7/lib/NLDM``),
characterized at a typical corner (0.7 V, 25 C), and no slow or fast view.
The flow (``flow/kit.tcl``) and sign-off read that view into every corner,
and the SDCs give the macros' arcs 10% derates instead of 5% to cover it.
Every slack on a path through an SRAM is therefore an estimate at the slow
and fast corners, and so are the ways' timing models, which are written from
the way with the same views. The macros' power is what their Liberty states
(2.69 pJ a cycle and 0.13 mW of leakage, 3.16 mW at 1.125 GHz), above the
full-load estimates of 3.0 mW (256 x 128) and 2.0 mW (256 x 64), so the
power and static drop figures are estimates too. The top's sign-off times
the ways by their Liberty models, and only flat timing (slow and fast
corners) times them as netlists.

MBIST at speed rests on two things: sign-off's timing of mbist mode at
889 ps, and a netlist simulation without delays. The simulation
(``checks/mbist.mk``, Verilator on the final netlists, the kit's cell models
with their delays ignored and a behavioural SRAM model) shows that every
engine runs and reports its faults. It cannot show that the BIST paths
work at 889 ps, which only the timing covers. No simulation with back-annotated
delays was run.

Number of banks
---------------

``BANKS`` is 6, chosen at the first synthesis to bring the engine nearest
the planned 101,000 cells (doc/plan.rst, Choice of BANKS). The engine holds
6,144 sessions (256 rows x 4 ways x 6 banks) in 49 macros (48 in the ways
and the NAT SRAM), where the planned four banks gave 4,096 sessions and 33
macros. For the chip this means a larger block (a way is 209.088 um wide for
six bank columns), more macro power, ``OCCUPANCY`` up to 6,144, bank numbers
0 to 5 in responses, way macro numbers 0 to 11 in ``MBIST_RESULT``, and 6 in
``ID`` bits 31:24.

Margins and open items
----------------------

Slack by mode and corner, in ps, from the clean-checkout run
``clean_d7a4217`` (both levels built and signed off from a fresh clone of
commit ``d7a4217``, runs/clean_d7a4217.rst; both SIGNOFF PASS):

=====  ======  ===================  ====================
Mode   Corner  Top, setup / hold    Way, setup / hold
=====  ======  ===================  ====================
func   slow    +5.0 / +29.5         +5.7 / +19.1
func   typ.    +107.5 / +18.9       +115.0 / +11.7
func   fast    +156.1 / +1.5        +157.1 / +5.3
shift  slow    +9057.8 / +29.5      +9116.7 / +19.1
shift  typ.    +9173.6 / +18.9      +9226.0 / +11.7
shift  fast    +9244.8 / +1.5       +9268.1 / +5.3
mbist  slow    +5.0 / +29.5         +5.7 / +19.1
mbist  typ.    +107.5 / +18.9       +115.0 / +11.7
mbist  fast    +156.1 / +1.5        +157.1 / +5.3
=====  ======  ===================  ====================

The top's fast-corner hold of +1.5 ps is on ``req_data[3]`` into the skid
word, a port path whose budget counts from the mean clock arrival. The
top's worst setup path at the slow corner, +5.0 ps, is
``u_ingress.head_entry[142]`` into ``u_hash.rows[28]``; the ECO stage's 290
Vt swaps brought the paths out of the ways, which the 50 ps model reads
about 10 ps later than the ideal-edge model that placement and routing
read, up to that level.

Flat timing across both levels on the final netlists of ``clean_d7a4217``
passes all six runs: setup +5.0 ps at the slow corner in func and mbist (the
same path), ``u_way3/ret_valid`` into ``u_collect.col_bank[0]`` at +20.7 ps,
hold +1.1 ps at the fast corner (``req_data[3]`` into the skid word) and
+7.4 ps in shift, and the clock balance between the ways and the spine
-7.1 to 24.9 ps (at most 100).

The other targets:

=============================  ====================  ==========================  =================  ====================================
Target                         Limit                 Measured                    Margin             Run or source
=============================  ====================  ==========================  =================  ====================================
Static drop, VDD, way + top    2.5%                  0.436% + 1.53% = 1.97%      +0.53%             ``clean_d7a4217``
Static drop, VSS, way + top    2.5%                  0.411% + 1.62% = 2.03%      +0.47%             ``clean_d7a4217``
Static drop, top alone         2.0%                  1.62% (VSS)                 +0.38%             ``clean_d7a4217``
Slew, top                      320 ps                312.8 ps (``_50230_/A2``,   +7.2 ps            ``clean_d7a4217``
                                                     fast corner)
Slew, way                      320 ps                273.4 ps                    +46.6 ps           ``clean_d7a4217``
Slew at ways' ``clk`` pins     50 ps                 46.2 ps (slow corner)       +3.8 ps            ``clean_d7a4217``
Clock slew, top / way          60 ps                 40.8 / 22.9 ps              +19.2 / +37.1 ps   ``clean_d7a4217``
Port register skew, top        44.45 ps              25.0 ps                     +19.5 ps           ``clean_d7a4217``
Way utilization, placed        53%, within 3 points  53.1%                       2.9 points         ``check-floorplan-ste_way``,
                                                                                                    ``clean_d7a4217``
Channel between ways           10 um                 5.76 um                     4.24 um            ``check-floorplan-ste``,
                                                                                                    ``clean_d7a4217``
Scan chain length, top / way   800 flops             762 / 448                   38 / 352           ``check-sim`` in ``clean_d7a4217``
SLVT share, top / way          25% of cells          12.9% / 6.4%                12.1 / 18.6        final stage reports of
                                                                                 points             ``clean_d7a4217``
Sustained rate                 750 per 1,000 cycles  805                         +55                bench ``test=workload``
Peak rate                      1,000 per 1,000       1000                        0                  bench ``test=basic``
                               cycles                                                               (``FIGURE peak_permille``)
Lookup latency                 13 edges              12 edges                    1 edge             bench ``test=workload``
Outline, top / way             146,500 / 29,000 um2  146,215 / 28,904 um2        285 / 96 um2       ``clean_d7a4217``
=============================  ====================  ==========================  =================  ====================================

The rates and the latency are the bench's on the RTL of ``e161499`` (its
runs in the sign-off of run ``rebuild_0456cd9``). The peak rate has no
margin by its nature: one request is accepted on every
cycle while the conditions of doc/interface.rst (Request rate) hold.

No item is open in ``signoff/pending``. What rests on the way's timing
model, found by reading the runs rather than by a failing check:

- The model holds at one clock edge, 50 ps. At any edge up to that it is
  conservative for the way's clock-to-output arcs and for hold at its
  inputs, but the setup checks at its inputs read a few ps better than at
  the faster edges the top brings (34 to 46 ps at the slow corner). Flat
  timing, which reads the way's netlist, covers that direction and passes.
- The top's placement, tree and routing read the ideal-edge model, about
  10 ps short on each clock-to-output arc of a way, and the ECO stage's Vt
  swaps make up the difference; the paths out of the ways are therefore
  among the tightest (outputs +22.1 ps, flat ``ret_valid`` +20.7 ps).

Both rails are inside the engine's 2.5%: VDD by 0.536 points and VSS by
0.469 points.
