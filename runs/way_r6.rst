Way run r6: the way rebuilt from its tree stage by the current scripts
=====================================================================

The top's bump list was regenerated with ``make bumps-ste``, whose target
reads the top's grid, which reads the way's views. The way's stage keys no
longer matched the committed scripts (``ROUTE_TOP_LAYER`` had joined the
stage settings after run ``way_r4_route``, and ``flow/eco.tcl`` had changed),
so make rebuilt the way from its tree stage to its views, at 8 threads, with
the scripts of commit ``7bfff14``. This was not a planned run; it is the way
that every result of the top in this pass uses (``top_eco_swaps``,
``top_checks_final``, ``top_signoff``).

Figures from the stage reports (``build/flow/ste_way/reports``):

==============  ===========  ===========  =======  =====
Stage           Setup (ps)   Hold (ps)    Cells    SLVT
==============  ===========  ===========  =======  =====
tree            +7.9         +8.8         17,066   6.4%
global route    +1.1         +8.6         18,804   6.3%
ECO             +6.0         +5.9         18,808   6.3%
==============  ===========  ===========  =======  =====

The detailed route took 36 minutes and ended with 4 faults after 21 passes
(6,533 at the first). The ECO stage, by the script of that commit, swapped
the Vt of 3 cells, added 4 hold buffers, routed 11 nets again and ended with
2 faults after 20 passes (``eco_drc.rpt``)::

  violation type: Metal Spacing
    srcs: inst:g_bank\[3\].u_bank.u_key_sram.u_macro net:net4182
    bbox = (110.4640, 62.1600) - (110.5330, 62.1840) on Layer M4
  violation type: Short
    srcs: net:VDD net:net7467
    bbox = (113.8470, 62.6230) - (113.8500, 62.6570) on Layer M3

The M4 spacing fault at bank 3's key SRAM is the one that run
``way_r4_signoff`` found; the M3 short to VDD is new. Setup and hold end
where r4's did (+6.0 and +5.9 ps). The way's own sign-off run on this
database is run ``way_r6_signoff`` (below).

``flow/eco.tcl`` has changed again since ``7bfff14`` (only unchanged
footprints held, pin swaps counted, nets without a wire routed again, and
the ``ECO_REROUTE`` setting), so a clean make runs the way's ECO stage once
more with that script, which has not run on the way.

Run ``way_r6_signoff``
----------------------

``signoff run signoff/ste_way.toml -j 12 --record`` on that database. The
items of a check that signoff/pending lists are counted open. Each check's
line as printed::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 26 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed, 30 s
  PASS  placement    4 of 4 items passed, 37 s
  PASS  design       14 of 14 items passed, 45 s
  PASS  equiv        6 of 6 items passed, 65 s
  PASS  parasitics   3 of 3 items passed, 68 s
  OPEN  electrical   16 of 19 items passed, 69 s
  PASS  slack        54 of 54 items passed, 70 s
  PASS  corners      14 of 14 items passed, 70 s
  PASS  crossings    4 of 4 items passed, 80 s
  PASS  grid         7 of 7 items passed, 86 s
  FAIL  lvs          6 of 7 items passed, 113 s
  PASS  exceptions   3 of 3 items passed, 146 s
  OPEN  clocks       12 of 15 items passed, 146 s
  PASS  constrained  26 of 26 items passed, 146 s
  PASS  sdc          29 of 29 items passed, 149 s
  OPEN  routing      4 of 7 items passed, 273 s
  PASS  macros       11 of 11 items passed, 317 s
  PASS  rtl          6 of 6 items passed, 332 s
  PASS  coverage     3 of 3 items passed, 339 s
  PASS  bench        15 of 15 items passed, 344 s
  PASS  gatesim      24 of 24 items passed, 393 s
  PASS  power        3 of 3 items passed, 454 s
  PASS  drc          3 of 3 items passed, 483 s
  PASS  mutants      2 of 2 items passed, 557 s
  OPEN  ir           0 of 2 items passed, 579 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ste_way (not signed off): 22 passed; failed: lvs; open: routing, ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The misses are r4's (drop 0.93% and 0.90%, slew on 70 pins, clock slew on 59
pins, the M4 spacing fault), with the same figures, and one more: the M3
short of ``net7467`` to VDD beside bank 3's key SRAM, which fails lvs as
well. Setup and hold pass in every mode at every corner (54 of 54 items).
On this run's power, ``check-macro-power-ste_way`` passes (12 macros, lowest
1.06 times its estimate).

The own checks on the rebuilt way's netlist pass: memory paths (0
violations), four-state (104 of 104 edges), scan flush (8 chains of 447 to
448 flops). The floorplan check run by hand on ``6_final.odb`` fails its
utilization line only (87.9%, since fill cells count there); its make target
reads the placed database, which this rebuild did not change.
