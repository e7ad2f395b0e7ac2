Clean-checkout build and sign-off at commit fc7ef51 (run clean_fc7ef51)
=======================================================================

A fresh clone of commit ``fc7ef51`` with an empty build folder of its own
ran ``make -j2 signoff`` from 16:53 to 20:59 (4 h 06 min): both levels from
synthesis to GDS and views at 8 threads, both sign-off runs
(``--record``), then the project's own checks on the final netlists. Its
tally (the command's own lines)::

  SIGNOFF PASS ste_way: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL ste (not signed off): 24 passed; failed: crossings, electrical; open: ir, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
  signoff run of ste FAILED (status 1)
  check-flat-timing FAILED
  signoff: 2 steps failed

The lock check read N/A in the clone, which has no limits folder beside it
to compare with; the record check is N/A under ``--record``.

The way
-------

The way came out as in the working build: its netlist, abstract and timing
views are byte-identical to ``way_r11``'s, and so is its SPEF but for the
date line. Its sign-off figures equal ``way_r11_signoff2``'s (setup
+5.7 ps, hold +5.3 ps).

The top
-------

The top did not. Synthesis, floorplan, grid and global placement are
byte-identical to the working build's, with the same keys, but the
placement stage is not: from the same inputs its detailed placement
mirrored one cell more (the log's only difference)::

  [INFO DPL-0020] Mirrored 17167 instances      (clean checkout)
  [INFO DPL-0020] Mirrored 17166 instances      (working build, top_r12)

Every later stage differs from there. Flow figures, slow corner for setup
and fast corner for hold, the outputs with the flow's 40 ps margin:

==============  =========================  ==========================
Stage           top_r12                    clean_fc7ef51
==============  =========================  ==========================
tree            -13.4 / +5.1 ps            -13.4 / +5.1 ps
global route    -33.2 / +9.5 ps            -45.3 / +9.2 ps
detailed route  clean, 70 min              clean, 70 min
ECO             599 Vt swaps               826 Vt swaps
final           -25.0 / -3.3 ps            -52.8 / +1.3 ps
==============  =========================  ==========================

Sign-off of the top, against ``top_r12`` with the scan inputs' false path
(``top_r12_signoff`` and ``top_r12_scan_false_path``):

=======================  =================================  ==================================
Check                    top_r12                            clean_fc7ef51
=======================  =================================  ==================================
setup, slow, func/mbist  -19.8 ps, hash rows into the       -8.7 ps, ``evt_ready`` into
                         ingress head, 11 endpoints         ``u_event.head_data[7]``, 10
                                                            endpoints, 39.9 ps in all
hold                     +1.2 ps                            -2.8 ps in shift at the slow
                                                            corner, ``test_scan_in[5]`` into
                                                            ``u_mbist_ctrl.fail_addr[2]``'s SI
static drop, VDD / VSS   2.38% / 2.22%                      2.39% / 2.20%
slew                     no pin over                        ``_42108_/B`` at 0.326 ns
                                                            (0.32 ns) in every mode
crossings                passed before the false path       32 unlisted: scan inputs into
                                                            the ways, func and mbist
=======================  =================================  ==================================

Everything else passed in the clean run: DRC, LVS, routing, clocks, gatesim,
mutants, coverage, equivalence, levels and the rest (24 checks).

The crossings miss came from commit ``fc7ef51`` itself: its false path from
the scan inputs in func and mbist makes them asynchronous inputs to the
crossing search, which then found the ways' 32 scan inputs with no entry.
Sign-off's timing checks on ``top_r12`` had been run without the crossing
check before that commit. Commit ``a867d00`` lists them as one
``[[crossing]]`` of scheme ``other`` for func and mbist, with the proof of
``checks/scan_input_proof.tcl`` as its reason, and brings
``signoff/pending`` to the misses above.

Own checks on the clean build's final netlists: memory paths (both levels),
four-state reset (104 of 104 and 318 of 318 edges), scan flush (8 chains in
the way, 40 at the top, 447 to 750 flops), MBIST with the injected faults
and on all 49 macros, floorplan (both levels), macro power (lowest 1.06
and 1.59 times the estimate) and the M6 bands all pass. Flat timing fails:
setup -8.8 ps in func and mbist at the slow corner on ``evt_ready`` into
``u_event.head_data[7]``, and hold in shift at the slow corner by less than
0.1 ps on ``test_scan_in[5]`` into ``u_mbist_ctrl.fail_addr[2]``'s SI;
hold passes elsewhere (+1.9 ps at the fast corner), the scan-input proof
passes in func and mbist at both corners, and the clock balance passes (the
ways -0.6 to 18.5 ps against the spine registers, at most 100).

Reading
-------

The flow does not rebuild the top bit for bit: a one-cell difference in the
detailed placer's mirroring gave a top whose misses moved by a few
picoseconds and between paths. Both builds routed clean, and their sign-off
misses are of one size (setup within 20 ps, hold within 3 ps, one slew pin
2% over in one of them); two builds are too few to bound the spread. The
misses listed in ``signoff/pending`` are those of the clean build, and the
working build was replaced by it (``build/`` now holds the clean build).

Sign-off at commit a867d00 (run clean_a867d00)
----------------------------------------------

``signoff run signoff/ste.toml`` on the clean build's top, unchanged, after
the clone took commit ``a867d00`` (no flow input changed, so no stage ran
again)::

  PASS  crossings    5 of 5 items passed, 64 s
  OPEN  electrical   16 of 19 items passed, 353 s
  OPEN  slack        51 of 54 items passed, 354 s
  OPEN  ir           0 of 2 items passed, 585 s
  SIGNOFF OPEN ste (not signed off): 26 passed; open: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The excerpts are ``runs/excerpts/clean_fc7ef51_signoff.txt``,
``runs/excerpts/clean_fc7ef51_flat_timing.txt`` and
``runs/excerpts/clean_a867d00_ste_signoff.txt``.

