Top clock-gate enables moved off the late issue decision
========================================================

The top's first clock tree (``top_cts_split``) ended at -228.8 ps after
repair, on the enables of the ingress head and E1 clock gates. A gate's
enable must settle before the gate's own clock edge, and the tree clocked the
gate copies about 190 ps ahead of their registers (286 ps against 479 ps in
the worst path), while ``head_move`` carries the whole issue decision
(``stage_pop``): 770 ps of logic from ``u_nat.pop_q`` through the response,
lock and walk terms. The tool's own lines for the worst path::

   478.9 ^ u_nat.pop_q_reg/CLK (SDFHx1_ASAP7_75t_L)
  1316.8 ^ u_ingress.u_head_gate.u_icg_part7/ENA (ICGx1_ASAP7_75t_R)
  1175.5 ^ u_ingress.u_head_gate.u_icg_part7/CLK (ICGx1_ASAP7_75t_R)
   -71.7 library setup time
  -229.4 slack (VIOLATED)

RTL change, in two steps, each run from synthesis to the tree stage on the
routed way's views of run ``way_r4_route``:

1. The head word, the E1 register, the hash rows and the lock-table rows load
   on data enables instead of gated clocks. The skid gate's enable is the
   early ``accept`` alone: a request is accepted only while the skid is empty,
   so writing it on every accept covers no word in use.
   Placement: -32.4 ps (hash rows, whose D now has the enable mux); tree stage
   -131.5 ps after repair, now on the response FIFO's entry gates, whose
   enable held ``rsp_ready`` (input delay 445 ps).
2. The response and event FIFOs write the entry at the write pointer on every
   push, also when the push goes straight to the head, so their gate enables
   leave out ``rsp_ready`` and ``evt_ready``. That entry is free then (the
   head takes a push only while the body is empty, and places are counted).
   With the spine widened to 48 um (``runs/top_route_congestion.rst``), the
   placement ends at +1.9 ps and the tree stage at -38.9 ps setup and +4.4 ps
   hold after repair, with 1,889 endpoints failing before repair and 12 after.

==========================  ==============  ==============  ==============
Figure (slow corner)        Gates as built  Step 1          Step 2, 48 um
==========================  ==============  ==============  ==============
Placement WNS               -2.1 ps         -32.4 ps        +1.9 ps
Tree stage WNS, repaired    -228.8 ps       -131.5 ps       -38.9 ps
Tree stage TNS, repaired    -63,599.7 ps    -18,883.8 ps    -149.2 ps
Cells after the tree        not recorded    52,051          50,971
==========================  ==============  ==============  ==============

The bench passes all twelve runs on seeds 1 to 5 with the changed RTL
(lookup latency 12 edges, sustained 790 to 792 per mille, the same figures as
before), and the FIFO unit test passes.

The worst paths after the tree are now the south-east way's scan outputs to
the top's ``test_scan_out`` ports (-38.9 ps). The way's clock pin was hung on
a trunk buffer 97 ps later than its target, so its registers launch late
(``cts_block_clocks.txt``)::

  registers' mean arrival 408.1 ps
  u_way0 on clkbuf_0_clk_input: insertion 307.4 ps, target 100.6 ps, off by 15.8 ps
  u_way2 on clkbuf_1_0_0_clk_input: insertion 307.4 ps, target 100.6 ps, off by 97.4 ps

Each trunk buffer served one way only, and the one nearest the target was
taken by the first way. A run with the ways allowed to share a buffer and the
clock input buffer offered too (``top_cts_hang_root``, same placement) hung
three ways on the clock input buffer (58 ps early before the wire) and the
fourth on ``clkbuf_0_clk_input``. Its setup after repair was -54.8 ps, and
before hold repair it had 5,450 hold endpoints down to -190.1 ps, against
2,624 down to -75.0 ps here::

  [INFO RSZ-0046] Found 5450 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -190.133 | -217029.141 | u_event.g_entry[4].entry[52]_reg/SI

Three long wires on the root net of the whole tree are the likely cause; the
run was stopped during hold repair and not read further. The change was
taken back, and the route continues from this run's global route. A
dedicated buffer for each way, driven from the trunk, is the fix left open.

The global route of this run cleared its overflow after three extra
iterations (0 on every layer), against the stopped runs on the 40 um spine.
The tree stage inserted 4,816 hold buffers.
