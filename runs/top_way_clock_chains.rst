Dedicated clock chains for the ways (tree stage, not taken)
===========================================================

Flat timing on the routed top (``flat_timing_route``) found every way's
registers clocked 20 to 99 ps after the spine registers they talk to. The
tree stage hangs each way's clock pin on the register tree's trunk, on the
buffer whose arrival is nearest the pin's target (the registers' mean arrival
less the way's own insertion delay). Run ``top_cts`` wrote
(``cts_block_clocks.txt``)::

  registers' mean arrival 408.1 ps
  u_way0 on clkbuf_0_clk_input: insertion 307.4 ps, target 100.6 ps, off by 15.8 ps
  u_way1 on clkbuf_1_1_0_clk_input: insertion 307.4 ps, target 100.6 ps, off by 45.0 ps
  u_way2 on clkbuf_1_0_0_clk_input: insertion 307.4 ps, target 100.6 ps, off by 97.4 ps
  u_way3 on clkbuf_2_3_0_clk_input: insertion 307.4 ps, target 100.6 ps, off by 75.9 ps

The target is early because the way's own tree (307 ps) is three quarters
of the top's (408 ps), and the clock port sits on the south edge
(235.3, 0.0 um). The clock input buffer's output arrives at 41 ps; the south
ways' clock pins lie 85 um north of it and the north ways' 229 um.

Run ``top_cts_way_chains`` (tree stage only, slow corner, placement
parasitics with the clock wire on M5) gave each way's clock pin a chain of its
own from the clock input buffer: BUFx12f stages every 80 um up the spine and
across to the pin, with delay buffers at the start of a chain that arrived
early. No chain arrived early, and every pin came later than on the trunk::

  u_way0: 2 chain buffers and 0 delay buffers, insertion 307.4 ps, target 100.6 ps, arrival 136.8 ps, off by +36.1 ps
  u_way1: 4 chain buffers and 0 delay buffers, insertion 307.4 ps, target 100.6 ps, arrival 215.8 ps, off by +115.2 ps
  u_way2: 2 chain buffers and 0 delay buffers, insertion 307.4 ps, target 100.6 ps, arrival 138.5 ps, off by +37.8 ps
  u_way3: 4 chain buffers and 0 delay buffers, insertion 307.4 ps, target 100.6 ps, arrival 217.2 ps, off by +116.6 ps

A probe on that database then tied the south ways' pins straight to the
clock input buffer's net and the north ways' to one BUFx16f at the spine's
middle: 142 and 145 ps for the south ways, 262 ps for the north ways, and the
extra wire on the input net slowed the register and gate trees' roots too
(the gate tree's first buffer from 120 to 214 ps).

The top's own timing at that stage read -2.4 ps setup and +8.2 ps hold,
against -38.9 and +4.4 on the trunk (``top_cts``): later way clocks help the
paths out of the ways, which the top times against the way's model, and hurt
the hold into them, which only flat timing sees.

Diagnosis: from a clock port on the south edge, no buffer chain reaches the
north ways' pins (229 um away) near 100 ps; the register tree's own trunk
reaches its middle buffer at 120 ps only through one unbuffered wire from a
BUFx16f. The trunk hanging stays (cts.tcl unchanged), and the stage was not
routed. What would close the balance: a later register mean at the top
(delay at the register tree's root, paid in OCV on every top path), or a
shorter tree inside the way. Neither was run; the miss stays in
signoff/pending (way_clock_balance).
