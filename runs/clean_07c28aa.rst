Clean-checkout build and sign-off at commit 07c28aa (run clean_07c28aa)
=======================================================================

A fresh clone of commit ``07c28aa`` beside the working checkout, with an
empty build folder of its own, ran ``make -j2 signoff`` from 09:42 to 14:03
(4 h 21 min): both levels from synthesis to GDS and views at 8 threads, both
sign-off runs (``--record``), the project's own checks on the final netlists
and the hand-off views. The lock check ran in both sign-off runs. The commit
differs from ``clean_d79d5ab``'s in the top's ECO stage, which now frees the
scan flops for its setup Vt swap (runs/top_eco_flop_vt.rst), and in the
pending list, from which the top's setup row was taken out. Stage ends::

  ste_way  views written        10:55
  ste      global placement     11:00
           tree stage           11:15
           global route         11:38
           detailed route       13:02   (84 min, clean after 7 passes)
           ECO and GDS          13:10

Its tally (the command's own lines)::

  SIGNOFF PASS ste_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  check-flat-timing FAILED
  signoff: 1 steps failed

``signoff run --release`` ran on the same build at each level, each with an
output folder of its own; the way's after its record run, the top's beside
the top's record run::

  SIGNOFF PASS ste_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ste: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` the record check ran and passed at both levels, and
nothing was found open. The hand-off manifests name run and commit
``07c28aa`` with the tree "dirty, 1 paths changed": the record run had
written its figures to ``runs/signoff.csv`` in the clone, the only change,
and those figures are the ones committed with this record.

The way
-------

The way rebuilt as before: its final DEF and its timing views are
byte-identical to ``clean_d79d5ab``'s, and its sign-off figures are the same
(setup +5.7 ps, hold +5.3 ps, drop 0.436% VDD and 0.411% VSS).

The top
-------

Placement and the tree stage came out byte-identical to ``clean_d79d5ab``'s,
and the detailed router's log is the same but for its times, as
runs/top_repeatability.rst found for the stages before. The ECO stage
started from the same -61.7 ps (flow constraints, outputs under the flow's
40 ps margin) and made 249 setup Vt swaps where ``clean_d79d5ab``'s made
566, since the launching hash-row registers could now change Vt; it ended at
-2.9 ps on ``test_scan_out[24]`` under the flow's margin, hold +3.7 ps. The
SLVT share of the top's cells is 12.8% (13.3% in ``clean_d79d5ab``).

Sign-off, slow corner for setup and fast corner for hold:

==========================  ==========================  ==========================
Item                        clean_d79d5ab               clean_07c28aa
==========================  ==========================  ==========================
setup, func and mbist, SS   -2.66 ps, 5 endpoints       +4.52 ps
                            (``u_hash.rows[11]`` into   (``u_way3/ret_valid`` into
                            ``u_ingress.head_entry``)   ``u_collect.col_bank[0]``)
setup, typical / fast       +116.6 / +161.2 ps          +116.1 / +161.3 ps
hold, fast / slow           +1.4 / +29.4 ps             +1.5 / +29.4 ps
output setup, SS            not read                    +35.1 ps (``test_scan_out[24]``)
port skew (limit 44.45 ps)  25.0 ps                     25.0 ps (fast), 24.4 ps (slow)
clock slew (limit 60 ps)    40.8 ps                     40.8 ps
static drop VSS             1.62%                       1.62%
routing, LVS, DRC           pass                        pass
==========================  ==========================  ==========================

Own checks
----------

Every own check passed but flat timing: the memory-path rules at both
levels, MBIST at speed (every engine done within 2,562 cycles, 49 of 49
macros at their address, an injected fault in each of two engines found),
the four-state reset runs (318 of 318 edges at the top), the scan flush
(40 chains of 447 to 762 flops), both floorplan checks, the SRAMs' power
against their estimates, and the reserved M6 bands (0 shapes in 20 bands).

Flat timing misses setup by 6.7 ps at the slow corner in func and mbist on
``u_way3/ret_valid`` into ``u_collect.col_bank[0]``, the path that
sign-off reads at +4.52 ps against the way's model. The ECO's swaps did not
touch it, since the model showed it met. Shift passes, the fast corner
passes (hold +1.1 ps on ``req_data[3]`` into the skid word), and the clock
balance between the ways and the spine reads -7.1 to 24.9 ps (at most 100).
The cause is read in runs/way_model_clock_slew.rst: the way's model is
written at an ideal clock edge and leaves about 10.6 ps of the way's clock
input buffer out of its clock-to-output arcs. That record's trial, a model
written at a 50 ps edge followed by the same ECO stage on a copy of the
routed top, passed the flat check and sign-off's constraints in the
project's own timing session; no clean-checkout run has used it.

The excerpts are in ``runs/excerpts/clean_07c28aa_signoff.txt``. The
repository's CI (``.ci/run``) passed on commit ``3dfa5a4``, whose flow and
sources are this run's, in a fresh clone with an empty HOME: 6 passed,
0 failed, 18 minutes with ``SIGNOFF_CORES=4`` beside this run.
