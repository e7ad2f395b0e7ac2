Whole sign-off run of the top
=============================

Run ``top_signoff``: ``signoff run signoff/ste.toml -j 11 --record`` on the
top's final database of run ``top_eco_swaps`` (GDS with the way of run
``way_r6`` in all four instances, runs/way_r6.rst), every mode (func, shift, mbist) at
the slow, typical and fast corners. Its figures went into
``runs/signoff.csv``. The verdict is FAIL. Each check's line as printed::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 30 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 74 s
  PASS  structure    7 of 7 items passed, 77 s
  PASS  crossings    4 of 4 items passed, 80 s
  PASS  equiv        6 of 6 items passed, 92 s
  PASS  bench        15 of 15 items passed, 98 s
  PASS  coverage     3 of 3 items passed, 126 s
  PASS  grid         7 of 7 items passed, 445 s
  PASS  parasitics   3 of 3 items passed, 475 s
  FAIL  electrical   10 of 19 items passed, 486 s
  PASS  placement    4 of 4 items passed, 488 s
  FAIL  slack        50 of 54 items passed, 490 s
  PASS  corners      14 of 14 items passed, 491 s
  PASS  gatesim      24 of 24 items passed, 493 s
  PASS  macros       11 of 11 items passed, 564 s
  PASS  power        3 of 3 items passed, 637 s
  PASS  mutants      2 of 2 items passed, 776 s
  PASS  exceptions   3 of 3 items passed, 818 s
  PASS  clocks       15 of 15 items passed, 818 s
  PASS  constrained  26 of 26 items passed, 818 s
  PASS  sdc          29 of 29 items passed, 819 s
  FAIL  ir           1 of 2 items passed, 825 s
  FAIL  lvs          6 of 7 items passed, 880 s
  PASS  rtl          7 of 7 items passed, 956 s
  FAIL  routing      4 of 6 items passed, 1377 s
  PASS  drc          3 of 3 items passed, 2307 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ste (not signed off): 23 passed; failed: routing, ir, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

What fails, and why as far as it was read:

* slack: setup at the slow corner in func and mbist, -36.4 ps over 565
  endpoints (TNS -6.4 ns), worst from ``u_hash.rows[8]_reg`` to
  ``u_hazard.g_rows[5].rows[4]_reg/D``: the hazard tracker's compare of a
  request's candidate rows against every in-flight row, 19 cells deep and
  nearly all SLVT already (``runs/excerpts/top_signoff_setup.txt``). This is
  the risk the specification names; the ECO swapped Vt only and could not
  resize. Output setup -33.0 ps from ``u_way2``'s scan output to
  ``test_scan_out[24]``, whose budget (445 ps) holds in every mode. Hold
  passes in every mode at every corner.
* routing and lvs: one M6 short, ``cmd_key[71]`` to ``net624`` at
  (211.2, 88.0) um by ``u_way0``'s pin, which the route stage left and the
  ECO kept (runs/top_route.rst, runs/top_eco.rst). The ECO with new wires
  cleared it in run ``top_eco_held``.
* ir: static drop 2.0149% on VDD against 2.0%, 14.1 mV at a register-tree
  clock buffer in the north of the spine (231.8, 206.0 um), with the bumps
  40 um apart (flow/bumps.tcl). VSS passes.
* levels: the way's own run had not judged the way's GDS that the top
  merges: the way was rebuilt after ``way_r4_signoff`` (runs/way_r6.rst), and
  its own run on the rebuilt way (``way_r6_signoff``) came after this one.
* electrical: slew over 0.32 ns on 3 pins at the slow corner (worst
  ``place9699/Y``, 0.3315 ns), 5 at the typical and 16 at the fast (worst
  0.3407 ns on ``_48056_/B``), in every mode.

drc passes: the deck ran on 308 of the die's 1,536 windows, and 143,894
markers in 17 rules that stock blocks break too are not judged. It took 38
minutes of the run's 40.

The structure check failed in a first run, stopped when the layout below it
proved to have lost wires (runs/top_eco.rst), on five constant event bits
and eleven unread request bits. The interface leaves them without use
(doc/interface.rst, Request word and Event word), and they are now listed
under ``[[allow]]`` in ``signoff/ste.toml`` with that reason.

The own checks on the same netlists are in runs/top_checks_final.rst, and
``check-macro-power-ste`` on this run's power passes (the NAT SRAM at 1.59
times its 2.0 mW estimate).
