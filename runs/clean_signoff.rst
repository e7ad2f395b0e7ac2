Clean-checkout make signoff
===========================

Run ``clean_signoff`` is ``make -j2 signoff`` in a fresh clone of the
repository with an empty build folder of its own, at 8 threads. It started at
commit ``b2ebb73`` and was stopped once, between the way's route and ECO
stages, to take in the lock-table change (``82c0966``) and the ECO stage's
rounds for faults (``151692b``); no stage was running then. The checkout was
brought to later commits twice more before the top's floorplan (the flat
check's port reference, ``4568c06``) and after the way's sign-off run (the
pending rows, ``4255b0c``, and the tally, ``c85eb12``). Every stage keys on
the content of its inputs, and no input of a stage that had already run
changed afterwards, so each stage's result is the one that a clean build of
the last commit gives. The ways' stages key on the way's files alone.

Stage times (end of each stage, elapsed):

==========  ==========================  ======================================
Level       Stage                       Time
==========  ==========================  ======================================
ste_way     synthesis to global route   16:51 to 17:14 (23 min)
ste_way     detailed route              52 min, 4 faults as in ``way_r6``
ste_way     ECO                         72 min: first route, two rounds
ste_way     fill, GDS, four views       3 min
ste_way     sign-off run                26 min at 3 cores (first run at 6: 16 min)
ste         synthesis                   2 min
ste         floorplan to placement      13 min
ste         clock tree                  21 min
ste         global route                17 min, no overflow, -23.6 ps setup
ste         detailed route              64 min, 7 passes, no fault left
ste         ECO (531 Vt swaps)          4 min
ste         fill and GDS                6 min, GDS at 21:42
ste         sign-off run                started 21:43
==========  ==========================  ======================================

The way
-------

The way's ECO stage and its faults are in runs/way_eco_script.rst. Its
sign-off run (``runs/excerpts/clean_way_signoff.txt``)::

  SIGNOFF OPEN ste_way (not signed off): 24 passed; open: routing, ir, clocks, electrical

Setup is +8.2 ps and hold +5.9 ps in every mode at both corners (54 of 54
items), and LVS and DRC pass. The open items are the one M4 spacing fault
at bank 3's key SRAM, the static drop (0.932% VDD, 0.900% VSS), the clock
slew at the typical corner (194 ps on 59 pins) and the slew at the slow
corner (0.381 ns on 70 pins), each under its row in signoff/pending. Its
first run in the build failed on LVS only because signoff/pending still
held the LVS row of ``way_r6``, whose short this layout no longer has; the
row was taken out and the run repeated by ``make signoff-run-ste_way``.

An OPEN run exits with 0, so the tally of ``make signoff`` now reads each
run's verdict line and counts only SIGNOFF PASS as passed. The make that
was already running keeps the old recipe for the top's run.

The top
-------

The top's global route ends with no overflow, setup -23.6 ps (TNS -1.26
ns) and hold +10.0 ps in the flow's own timing. The detailed route ended
clean after 7 passes (faults by pass: 12,119, 2,300, 1,703, 38, 1, 1, 0),
where the previous top's kept two M6 shorts. The ECO swapped the Vt of 531
cells and nothing else, in place:

==============  ===========  ============  ==========  =====
Stage           Setup (ps)   TNS (ns)      Hold (ps)   SLVT
==============  ===========  ============  ==========  =====
global route    -23.6        -1.26         +10.0       15.7%
detailed route  -56.7        -5.76         +3.3        15.7%
ECO, final      -52.5        -1.11         +3.3        16.7%
==============  ===========  ============  ==========  =====

The hazard tracker's row registers, which missed by 36.4 ps in
``top_signoff``, no longer appear among the worst paths. The worst are the
clock-gate enables of the configuration's secret registers, from the ingress
head through the config write decode (``u_ingress.head_entry[69]_reg`` to
``u_config.g_secret[0].u_low_gate.u_icg_part1``, -52.5 ps). An enable must
settle before the gate's own clock edge, which comes ahead of its registers'.
The detailed route lost 33 ps on them against the global route. The top's
sign-off run, and the own checks on the final netlists, had not finished
when this record was written.

Own checks on the clean build
-----------------------------

Beside the top's sign-off run, the own checks that need only the final
netlists and layouts ran by hand in the clean checkout, one after another
(``make -j3 CHECK``; ``runs/excerpts/flat_timing_clean/``):

==========================  =====================================================
Check                       Result
==========================  =====================================================
check-memory-paths-ste_way  pass
check-memory-paths-ste      pass
check-m6-bands-ste          pass
check-floorplan-ste_way     pass
check-floorplan-ste         pass
check-sim                   pass: four-state at both levels, scan flush of 40
                            chains of 447 to 750 flops
check-flat-timing           fail (below); the mbist run at the fast corner did
                            not run, since make stopped at the first failure
==========================  =====================================================

Flat timing now passes hold in every run, with 14.2 to 28.4 ps across the
ways' edges at the fast corner, where the previous top missed by 6.7 ps; the
top's flow repaired those paths with 20 ps more margin. Setup fails at the
slow corner in func and mbist:

=================================================  ========  ======================
Path                                               Slack     Also in
=================================================  ========  ======================
``u_ingress.head_entry[69]_reg`` to the config     -53.3 ps  the flow (-52.5 ps)
secret clock gate's enable (func)
``test_scan_in[11]`` into ``u_way0``               -48.0 ps
``u_way2``'s scan output to ``test_scan_out[24]``  -41.9 ps
``u_way1/ret_valid_reg`` to ``u_collect``          -7.3 ps
=================================================  ========  ======================

The clock balance fails at one way: the registers of ``u_way1`` are clocked
102.8 ps after the spine's at the slow corner (at most 100), and those of
the other ways 21.9 to 86.8 ps after. Shift passes at both corners.

The top's sign-off run
----------------------

The top's run ended at 22:32 (``runs/excerpts/clean_top_signoff.txt``)::

  SIGNOFF FAIL ste (not signed off): 22 passed; failed: gatesim, routing, lvs, record; open: ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

DRC passes. The record check fails because runs/signoff.csv still holds the
previous top's figures (cell area, power, wire length); the run was not made
with ``--record``. levels is open on the way's OPEN verdict. The rest:

* routing and LVS fail only on signoff/pending: "nothing fails under the
  pending row ste:routing" and "ste:lvs". The clean route has no fault and
  LVS finds no short, so those rows were taken out after the run.
* slack: setup -52.5 ps in func on the configuration's clock-gate enables
  (80 endpoints), -30.3 ps in mbist from the hash rows into the ingress head
  (57 endpoints), and -34.2 ps from the south-east way's scan output to its
  port. Hold passes.
* ir: 5.91% on VDD and 5.57% on VSS, worst at ``u_way1`` and ``u_way3``. This
  run counts 272 mW in all, the ways' power included, where ``top_signoff``
  counted the top's own 29.9 mW. The top's grid carries the ways' current to
  their M6 pins with much more drop than its 2.0% share allows, and that is
  now the largest miss of the top.
* gatesim: the mbist_fault test fails on the synthesized netlists from the
  random start state seed1 alone. Way 0's first fault reads as result SRAM 5
  at address 219 (``0xdb0b03``), the planted coupling fault, where key SRAM 4
  at address 36 (``0x240403``), the planted intermittent stuck-at, is
  expected. The other start states, the final netlists and the RTL pass. The
  cause was not found in this pass.
* electrical: one pin over the slew limit at the slow corner (0.3301 ns).
* Every other check that had finished passed: lock, size, structure,
  design, crossings, equiv, bench, grid, placement, coverage, macros,
  parasitics, corners, power, exceptions, constrained, clocks, sdc and rtl.

The MBIST checks on the final netlists (``check-mbist``, ``check-mbist-fault``,
``check-mbist-macros``) passed by hand in the clean checkout.
Within ``make signoff`` itself, after both runs, every own check passed again
up to ``check-m6-bands-ste``, including ``check-macro-power-ste_way`` (lowest
macro at 1.06 times its full-load estimate) and ``check-macro-power-ste``
(1.59 times). The make was stopped in its flat-timing step at the end of the
session, so its own tally line was not printed.
