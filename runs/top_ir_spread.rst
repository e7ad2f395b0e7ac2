Top drop repair: clock buffers away from crowded rail crossings
===============================================================

Sign-off of ``top_r12`` left the static drop open (sign-off's own lines)::

  fail drop/VDD: 2.3756 % (at most 2), 16.6 mV at place10845 (234.846, 206.01)
  fail drop/VSS: 2.2206 % (at most 2), 15.5 mV at delaybuf_13_clk (231.606, 206.28)

Diagnosis
---------

The cells within 15 um and 4 um of the peak were read from the sign-off
layout, each with the power that sign-off's run gave it. The largest are
clock buffers: ``delaybuf_13_clk`` (27.6 uW), ``clkbuf_2_3_0_clk_input``
(15.9), ``clkbuf_2_2_0_clk_input`` (13.9) and ``clkbuf_leaf_10_clk_input``
(11.0), within 5 um of each other in three rows, against 1 to 3 uW for the
data cells around them. The peak sits at x = 234.84 um, on a VDD M5 strap:
each row's current reaches the grid through the M1 and M2 followpins
(0.018 um wide) and the via stack where an M5 strap crosses them, every
5.4 um, and this stack collects the four buffers' current.

A study repeated the drop analysis with the same layout, power and feed
points (OpenROAD's ``analyze_power_grid``, outside sign-off), first as it
stood and then with cells moved, to size the fix before any routing. Its
baseline gave sign-off's figure exactly (2.3756% VDD on the final layout;
2.4483% VDD and 2.0476% VSS on the ECO stage's database, before fill):

=========================================================  =============  ==========
Placement of the clock buffers (no routing)                VDD            VSS
=========================================================  =============  ==========
as routed (ECO database)                                   2.4483%        2.0476%
the four buffers moved 4 to 16 um apart by hand            1.5789%        not run
12 um windows, 3 rows, 40 uW (14 buffers moved)            1.9819%        not run
12 um windows, 9 rows, 40 uW (117 buffers moved)           2.4146%        not run
rail crossings, 20 uW (9 buffers moved)                    1.9836%        2.3443%
rail crossings, 15 uW (29 buffers moved)                   1.6397%        1.6639%
=========================================================  =============  ==========

Windows of clock-buffer power around each buffer did not follow the drop:
with a tall window, buffers moved into the peak row while others left the
window (9 rows). Counting each clock cell's power at the via stacks of the
rails it draws from did: a cell counts in full at a strap and in proportion
down to nothing one strap pitch away. With at most 15 uW of clock power at
any crossing (the flow's slow-corner power; sign-off's typical-corner
figures for these buffers are about 1.25 times larger), 29 buffers moved by
a median of about 1.5 um and the peak fell to 1.64% VDD and 1.66% VSS.
Data cells are left out of the sums: without simulated activity, the flow's
propagated estimates gave some hash cells 0.1 to 1 mW.

Routing the moved buffers (run top_r13_spread)
----------------------------------------------

The step was written as the last session of the top's ECO stage
(``runs/top_ir_spread.tcl``, with ``SPREAD_LIMIT_UW`` = 15 and
``SPREAD_REACH`` = 20 um), after the Vt swaps. It finds rails, straps and
rows by query, moves only clock buffers, to free sites, keeps every other
cell in place, frees the moved buffers' nets and routes them again, and
fails on any router fault that is left. Run ``top_r13_spread`` ran it by
``make final-ste`` at 8 threads on ``top_r12``'s ECO database. Its own
lines::

  eco_spread: 1051 cells drive clock nets, 927 of them buffers; 2657 rail crossings
  eco_spread: crossing VSS rail at 129.060 um, strap 43 at 234.552 um: 29.9 uW
  eco_spread: crossing VDD rail at 206.010 um, strap 43 at 234.840 um: 25.4 uW
  eco_spread: 29 clock buffers moved; the most loaded rail crossing carries 15.0 uW
  eco_spread: 54 nets to route again
  eco_spread: DRT-1231 on u_config.g_secret\[2\].low\[51\]_reg/SE, attempt 1: routing the nets of u_config.g_secret\[2\].low\[51\]_reg again
  Error: eco_spread.tcl, 407 eco_spread: 669 router faults left

The first detailed route stopped with DRT-1231 after 14 minutes, at 90% of
its first pass (653 markers then), on the SE pin of a config register that
none of the moved buffers stands near; an earlier try at 6 threads stopped
at the same pin. The second route, after that register's nets were freed,
routed the whole top again from its guides: 17,025 markers after the first
pass (the route stage's own first pass had 16,403), 709 after the fourth,
and 669 after the twentieth, 65 minutes in all (423 metal spacing, 136
shorts, 72 end-of-line keep-out, 25 cut spacing, 7 end-of-line spacing and
6 cut shorts). The route stage had come down to none in 8 passes from its
own global route.

Outcome
-------

The step was not taken. ``flow/flow.mk`` is as before, the script is kept
as ``runs/top_ir_spread.tcl``, and the working build's top was restored to
``top_r12``'s from a copy of its ECO database (``make final-ste`` then had
nothing to do), before the clean-checkout build replaced the working build
(runs/clean_fc7ef51.rst). The clean build's drop sits at the same buffers
(2.39% VDD, 2.20% VSS). The placement study stands: the drop falls under its limit
when the clock buffers at the crowded crossings move 1 to 13 um. What is
left is a way to route them: a router that keeps every other wire (the
route stage's guides are not kept once a detailed route stops), or the same
rule applied before routing, at the tree stage, where the placement is
still free. The tree stage is shared with the way, whose tree output would
have to stay byte-identical.

The rule at the tree stage (run top_r14)
----------------------------------------

The tree stage now applies the rule before routing (``flow/clock_spread.tcl``
from ``flow/cts_finish.tcl``, top only, 15 uW, 20 um), where the placement
is still free, and the route came through clean. It moved 25 buffers in run
``top_r14`` and 30 in ``top_r15``. A preview of sign-off on ``top_r14``'s
final layout (``--only slack,electrical,clocks,ir``) read::

  fail drop/VDD: 2.0466 % (at most 2), 14.3 mV at clkbuf_4_10_0_clk_input_regs (236.466, 206.01)
  fail drop/VSS: 2.1407 % (at most 2), 15 mV at clkbuf_2_2_0_clk_input (237.708, 205.74)

down from 2.39% and 2.20%, but still over. The peak sits where it was, in
the middle of the spine beside the NAT SRAM, where the two trees' upper
buffers meet (within 12 um of the peak, sign-off's power gives
``clkbuf_2_3_0_clk_input`` 17.4 uW, ``clkbuf_leaf_10_clk_input`` 15.1,
``clkbuf_2_2_0_clk_input`` 14.9, ``clkbuf_2_3_0_clk_input_regs`` 13.6 and
``clkbuf_4_10_0_clk_input_regs`` 12.4, and eight leaf buffers 8 to 9 uW
each). The tree stage sees less power than sign-off does: it estimates the
clock wires at placement and reads the slow corner, while sign-off reads
routed wires at its power corner.

The study harness (sign-off's own power and feed points, OpenROAD's drop
analysis outside sign-off) was run on ``top_r14``'s ECO database, before
fill, where the drop reads 1.94% VDD and 1.90% VSS against the final
layout's 2.05% and 2.14% (the final peak falls on filler cells between the
buffers). With the rule at 10 uW on that database, 90 buffers moved and
the drop fell to 1.56% and 1.69%; a buffer that alone draws more than the
limit cannot move anywhere under it and stays. On the final layout that
would read about 1.66% and 1.93%, which leaves VSS too little headroom. The
next run takes the rule to 10 uW at the tree stage and adds M5 straps in
the middle of the spine, between the NAT SRAM and the ways, and is judged
by this harness at global route before it is routed.
