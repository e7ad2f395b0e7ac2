Way closed at the slow and fast corners, and its first whole sign-off run
=========================================================================

The last two ECO-stage faults of ``way_eco_route`` (the key return mux and the
mask compare crossing all six columns in one stage) were fixed in the RTL:
each bank registers its own mask compare result at E6 and its own one-hot
read select at E5, so only one bit per bank, or a key word that is zero in
every other bank, crosses the columns. The ECO stage now changes cells only
by Vt swap and sizing and routes again only the nets of changed cells and the
nets that the router left with a fault. Scan chains end on the side of their
scan-out port, after the first full run of this version showed a chain whose
last flop sat in bank 0, 200 um from its port (-48.1 ps at global route).

==========================  ==============  ==============
Figure (flow's own timing)  Routed          After ECO
==========================  ==============  ==============
WNS, slow                   0.0 ps          +6.0 ps
Worst hold, fast            +1.8 ps         +5.9 ps
Router faults               4               1 (M4 spacing)
Nets routed again           n/a             31
Cells (no fill, taps)       18,804          18,808
Cell area                   2,925 um2       2,925 um2
SLVT share                  6.3%            6.3%
==========================  ==============  ==============

The whole sign-off run (``signoff run signoff/ste_way.toml -j 7 --record``)
gave 22 checks passed and 5 failed. Setup and hold pass in every mode at
every corner (54 of 54 items, setup +6.0 ps, hold +5.9 ps), as do equivalence,
the RTL match, crossings, LVS, DRC, the bench, coverage and mutants::

  PASS  slack        54 of 54 items passed
  FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 70 pins over; worst _20335_/B 0.3818 ns (at most 0.32)
  FAIL  clocks       12 of 15 items passed
          fail slew/func/TT: 194.33 ps (at most 60), g_bank[2].u_bank.probe_key[103]_reg/CLK; 59 of 3582 pins over
  FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M4: 1 ... inst:g_bank[3].u_bank.u_key_sram.u_macro and net4182 at 110.499 64.860 um
  FAIL  gatesim      0 of 24 items passed
          fail synth/test=basic: fails from seed2, seed3, ones: %Error: ste_hazard.sv:211: Assertion failed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 0.93186 % (at most 0.5), 6.52 mV at clkbuf_5_24__f_clk_input_regs (175.284, 66.42)

Causes, as far as they were read:

* gatesim: the lock table's and the issue stage's simulation assertions were
  enabled by ``rst_n`` alone, so from a random start they fired at time 0,
  before the bench had driven reset. They now wait for a reset to have been
  seen. The check alone was run again on the same layout and passed, 24 of
  24 items (``way_gatesim``).
* ir: the drop is at clock buffers between the M5 straps. With the supply
  pins now along the whole M6 straps (``way_eco_route``), the drop moved from
  1.01% to 0.93% only, so most of it lies in the 0.018 um M2 rails between
  M5 straps 5.4 um apart. Halving the M5 pitch and adding M3 straps was not
  tried.
* electrical: slew above 0.32 ns on 70 pins of long detailed routes that the
  global-route estimate judged shorter, after repair with a 30 ps margin.
* clocks: clock slew at the typical corner only, on bank 2's probe-key
  registers. Not read further.
* routing: one M4 spacing fault at a key SRAM pin that the ECO's second
  routing did not clear.

The sign-off figures went into ``runs/signoff.csv``.

The own checks on the routed way netlist passed: memory-path rules (0
violations), scan flush (8 chains of 447 to 448 flops), the four-state reset
run, the floorplan check, and MBIST with the top's synthesized netlist
(``check-mbist``, ``check-mbist-fault``, and ``check-mbist-macros``: 49 of 49
macros, each with an injected fault, reported at its macro number and
address).
