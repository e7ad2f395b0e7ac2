Top clock tree
==============

The top placed at -0.7 ps with ideal clocks on the cut RTL, against the
routed way's views. Its first clock tree, built by the tree builder alone,
missed by 407.7 ps before repair, on 1,422 endpoints, all at clock-gate
enables::

  Clock clk
   730.75 source latency u_nat.queue_count[0]_reg/CLK ^
  -230.62 target latency u_ingress.u_head_gate.u_icg/CLK ^

The builder had balanced the registers against the ways' own insertion delay
and against the subtrees of the 64 clock gates, each of which drives a whole
FIFO word or secret half spread over the spine. It did so with chains of up
to 30 delay buffers ahead of the register tree, so the registers sat at
682 ps (652 to 732 ps) and the gates between 85 and 370 ps ahead of their
own registers. A gate's enable, launched from a register at about 680 ps,
then had one period less that lead.

We changed the tree script in three ways, each judged on a tree built in a
scratch session (2.5 minutes a try):

* Every top clock gate with more than 24 registers is split into copies of
  at most 24 registers, each placed among its registers (118 copies).
* The ways' clock pins come off the net before the tree is built and are hung
  afterwards on the trunk buffer whose arrival, plus 0.5 ps/um of wire, comes
  nearest the registers' mean arrival less the way's insertion delay.
* The way itself keeps the builder's own tree (no gate is split there).

==================================  =============  ==============
Figure (slow corner, placement RC)  Builder alone  Gates split
==================================  =============  ==============
Register mean arrival               682 ps         513 ps
Register arrival spread             80 ps          80 ps
Gate to register step, median       not measured   91 ps
Gate to register step, largest      370 ps         164 ps
Way clock pins, target 225 ps       291 to 309     151 to 309
Worst slack before repair           -407.7 ps      -470.5 ps
==================================  =============  ==============

The worst slack did not improve. Its path now starts at a register behind
another gate (``u_hash.rows``, 617 ps) and runs 840 ps through the lock
compare into the enable of the ingress stage gate, which is clocked at 354 ps.
Its setup time is 117 ps because the split put nine gate copies on one
enable net (485 ps slew before repair). With ideal clocks the path fitted,
which is why placement did not show it. The cure is in the RTL: an enable
that is decided from the lock compare in the same cycle cannot also gate a
clock. The flow now repairs only the worst 5% of the top's failing endpoints
after placement, so that the top reaches its layout in bounded time, and the
miss is listed.

With repair of the worst 5%, the tree stage ended at -228.8 ps setup and
+7.9 ps hold (3,199 hold endpoints repaired). The port registers' arrivals
(``cts_port_insertion.txt``) spread over 277.7 ps at the slow corner, and the
ways' clock pins landed 48 to 106 ps off their targets
(``cts_block_clocks.txt``), so the top's spine registers and the ways' port
registers are not yet balanced to within the 100 ps the budgets allow for.

Global route then ran on M2 to M6, the layers the flow gave every level. It
had not cleared its overflow after 23 of its 50 extra iterations (about 40
minutes) and was stopped. The top may route on M7 as well, which the flow
now allows for the top alone. That run, on the same placement and tree
rebuilt with the chains ending on their scan-out side (-229.4 ps, +7.9 ps
after the tree), had not cleared its overflow either after 21 extra
iterations (about 11 minutes) and was stopped unfinished. The overflow
figures of neither run were printed before they were stopped, so the
congestion map was not read; the next step is to read it at a short run with
congestion allowed, as was done for the way (``runs/way_route_m6.rst``).
