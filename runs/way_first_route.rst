Way first detailed route
========================

The way of ``way_global_route`` (-0.6 ps at global route) was routed in
detail, filled, extracted and streamed to GDS. The router left six M4 spacing
faults after 20 iterations, the same six after every iteration from the 13th
on, one in each bank column::

  violation type: Metal Spacing
    srcs: inst:g_bank\[0\].u_bank.u_result_sram.u_macro net:g_bank\[0\].u_bank.key_rdata\[0\]
    bbox = (16.6960, 48.4800) - (16.7200, 48.5280) on Layer M4

The key SRAM stood directly on the result SRAM. Its ``rd_out[0]`` pin lies
48 nm above the key macro's foot, so any wire leaving it on M4 is closer than
the spacing rule to the result macro's M4 obstruction below. The floorplan
now leaves 1.08 um (four rows) between the two macros of a column. The
outline does not change, because its height is rounded up to whole M6 band
pitches.

Setup came out 30 ps worse on extracted parasitics than at global route. The
worst paths ran from ``e5_bank`` through the bank decode of a ``READ`` into the
112-bit key return mux (``e6_key``), with one select net of 37 loads::

  e5_bank[0]_reg/QN (SDFHx1_ASAP7_75t_L)       346.8
  place3113/Y (BUFx6f_ASAP7_75t_L)              617.6
  ...
  e6_key[52]_reg/D (SDFHx1_ASAP7_75t_L)       1122.4   slack -30.6

The next run registers the one-hot read select at E5 instead of decoding
``e5_bank`` in the compare stage, repairs setup at global route with a 20 ps
margin, and adds a scripted ECO stage (``flow/eco.tcl``) that repairs timing on
the extracted parasitics and routes again only the nets of changed cells.

=======================  ==============
Figure                   Routed way
=======================  ==============
Router faults            6 (M4 spacing)
Antenna faults           0
WNS, slow                -30.6 ps
TNS, slow                -182.6 ps
Worst hold, fast         -0.4 ps
Cells (no fill, taps)    17,996
SLVT share               7.9%
Filler cells             340,856
Routing time, 8 threads  about 33 minutes
=======================  ==============

The own checks passed on this netlist: memory-path rules, scan flush (8 chains
of 446 to 447 flops) and the four-state reset run. Timing here is the flow's
own, on one extraction corner; the sign-off run on this layout is recorded
separately.
