Clean-checkout build and sign-off at commit d7a4217 (run clean_d7a4217)
=======================================================================

A fresh clone of commit ``d7a4217`` beside the working checkout, with an
empty build folder of its own, ran ``make -j2 signoff`` from 15:33 to
19:57 (4 h 24 min): both levels from synthesis to GDS and views at 8
threads, both sign-off runs (``--record``), the project's own checks on the
final netlists and the hand-off views. The lock check ran in both sign-off
runs. The commit differs from ``clean_07c28aa``'s in the way's timing
models: ``flow/views.tcl`` writes each corner's model twice, at an ideal
clock edge for the top's placement, tree and routing, and at a 50 ps edge
for the top's ECO and final stages, sign-off, the flat check's port
reference and the hand-off (runs/way_model_clock_slew.rst). Stage ends::

  ste_way  views written        16:54
  ste      global placement     17:00
           tree stage           17:15
           global route         17:37
           detailed route       18:58   (81 min, clean after 7 passes)
           ECO and GDS          19:06

Its tally (the command's own lines)::

  SIGNOFF PASS ste_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS check-flat-timing: 6 runs
  signoff: 0 steps failed

``signoff run --release`` ran on the same build at each level, each with an
output folder of its own; the way's after its record run, the top's beside
the top's record run::

  SIGNOFF PASS ste_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ste: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` the record check ran and passed at both levels (20 of
20 items each), and nothing was found open. The top's release run started at
19:11, while the record run was going, and ended at 19:59. The hand-off
manifests name run and commit ``d7a4217`` with the tree "dirty, 2 paths
changed or untracked": the record runs had written their figures to
``runs/signoff.csv`` in the clone, and ``make routed-image-ste`` had drawn
``doc/images/ste_routed.png`` there while the own checks ran; those two
files are the ones committed with this record, and no input of the build
was changed.

The way
-------

The way rebuilt as before: its final DEF, its netlist and its ideal-edge
timing views are byte-identical to ``clean_07c28aa``'s (its database, GDS
and SPEF differ only in their dates), and its sign-off figures are the same
(setup +5.7 ps, hold +5.3 ps, drop 0.436% VDD and 0.411% VSS). The
50 ps-edge views are byte-identical to those of run ``clk50_eco_preview``.

The top
-------

Placement and the tree stage came out byte-identical to ``clean_07c28aa``'s.
Global route's database is 92 bytes longer than ``clean_07c28aa``'s, with
lists inside it grouped differently from the first difference on, while its
log and stage figures are the same,
and the detailed router's log is the same but for its times (the same fault
count after each of its seven passes). The ECO stage, which now reads the
50 ps models, started from -74.7 ps (flow constraints, all modes merged,
outputs under the flow's 40 ps margin; ``clean_07c28aa``: -61.7 ps) and made
290 setup Vt swaps (``clean_07c28aa``: 249), one slew swap and four hold
swaps, 295 cells in all, no net routed again; it ended at -15.9 ps on
``test_scan_out[24]`` under the flow's margin and left
``u_way1/test_scan_in[7]`` at -3.9 ps of the flow's hold, a figure of the
merged flow constraints that sign-off's modes do not share (shift hold at
the fast corner reads +1.53 ps there). The final DEF, netlist and SPEF are
byte-identical to run ``clk50_eco_preview``'s, and every sign-off figure
but the bench's run time equals that run's. The SLVT share of the top's
cells is 12.9% (12.8% in ``clean_07c28aa``).

Sign-off, slow corner for setup and fast corner for hold:

==========================  ==========================  ==========================
Item                        clean_07c28aa               clean_d7a4217
==========================  ==========================  ==========================
way model read              ideal clock edge            50 ps clock edge
setup, func and mbist, SS   +4.52 ps                    +5.04 ps
                            (``u_way3/ret_valid`` into  (``u_ingress.head_entry``
                            ``u_collect.col_bank[0]``)  into ``u_hash.rows[28]``)
setup, typical / fast       +116.1 / +161.3 ps          +107.5 / +156.1 ps
hold, fast / slow           +1.5 / +29.4 ps             +1.5 / +29.5 ps
output setup, SS            +35.1 ps                    +22.1 ps
                            (``test_scan_out[24]``)     (``test_scan_out[24]``)
slew at the ways' ``clk``   no limit in the model       46.2 ps (limit 50)
slew, fast corner           306 ps                      312.8 ps (limit 320)
port skew (limit 44.45 ps)  25.0 ps                     25.0 ps
clock slew (limit 60 ps)    40.8 ps                     40.8 ps
static drop VDD / VSS       1.53% / 1.62%               1.53% / 1.62%
routing, LVS, DRC           pass                        pass
==========================  ==========================  ==========================

The clock insertion delay from ``clk``, measured again with
``runs/clean_07c28aa/clock_insertion.tcl`` (``WAY_MODEL=_clk50``) on this
run's final netlist and sign-off SPEF, is the same as ``clean_07c28aa``'s to
0.1 ps: means 406.5, 311.7 and 258.5 ps, with the same reference registers
(``runs/excerpts/clean_d7a4217_clock.txt``).

Own checks
----------

Every own check passed: the memory-path rules at both levels, MBIST at
speed (every engine done within 2,562 cycles, 49 of 49 macros at their
address, an injected fault in each of two engines found), the four-state
reset runs (104 of 104 edges in the way, 318 of 318 at the top), the scan
flush (40 chains of 447 to 762 flops), both floorplan checks, the SRAMs'
power against their estimates, and the reserved M6 bands (0 shapes in 20
bands).

Flat timing passed all six runs, where ``clean_07c28aa`` missed by 6.7 ps:
setup +5.0 ps at the slow corner in func and mbist (``u_ingress.head_entry``
into ``u_hash.rows[28]``, the path that sign-off reads at +5.04 ps),
``u_way3/ret_valid`` into ``u_collect.col_bank[0]`` at +20.7 ps (-6.7 ps
before), hold +1.1 ps at the fast corner (``req_data[3]`` into the skid
word), shift hold +7.4 ps at the fast corner, the scan-input proof, and the
clock balance between the ways and the spine at -7.1 to 24.9 ps (at most
100). The hand-off views were built at both levels, 13 each.

``make model`` (both ordering models, ``rumur``, not part of
``make signoff``) ran on the working checkout, whose ``model/`` is
``d7a4217``'s: ``No error found`` in both.

Design review coverage: each row of doc/design_review.rst names a bench
run, an ordering model or a layout check. In this run the top's bench runs
``aging``, ``basic``, ``bulk``, ``config``, ``displace``, ``epoch``,
``reset`` and ``workload`` each ended ``BENCH PASS`` (sign-off's bench
check, 15 of 15 items), the scan flush of ``check-sim`` and both floorplan
checks passed, and sign-off's ir check gave the drops the review names.
``ste_pipeline.m`` ran under ``make model`` as above, outside this run.

The excerpts are in ``runs/excerpts/clean_d7a4217_signoff.txt``. The
repository's CI (``.ci/run``) passed on commit ``395704c``, whose flow and
sources are this run's, in a fresh clone with an empty HOME: 6 passed,
0 failed, 18 minutes with ``SIGNOFF_CORES=4``, beside this run.

