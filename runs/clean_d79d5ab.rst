Clean-checkout build and sign-off at commit d79d5ab (run clean_d79d5ab)
=======================================================================

A fresh clone of commit ``d79d5ab`` beside the working checkout, with an
empty build folder of its own, ran ``make -j2 signoff`` from 04:27 to 08:49 (4 h 22 min): both
levels from synthesis to GDS and views at 8 threads, both sign-off runs
(``--record``), the project's own checks on the final netlists and the
hand-off views. The lock check ran in both sign-off runs. Stage ends::

  ste_way  views written        05:46
  ste      global placement     05:50
           tree stage           06:05
           global route         06:27
           detailed route       07:50   (83 min, clean after 7 passes)
           ECO and final        07:57

Its tally (the command's own lines)::

  SIGNOFF PASS ste_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL ste (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
  signoff run of ste FAILED (status 1)
  check-flat-timing FAILED
  signoff: 2 steps failed

``signoff run --release`` then ran on the same build at each level, with an
output folder of its own::

  SIGNOFF PASS ste_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL ste (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` the record check ran and passed at both levels; it found
nothing else open. The Murphi ordering models, which ``make signoff`` does
not run, passed on the same sources with ``make model`` (``ste_messages``
4,900,066 states, ``ste_pipeline`` 1,631,103 states, no error).

The way
-------

The way rebuilt as before: its final DEF, netlist, abstract and timing
views are byte-identical to ``way_r11``'s. Its sign-off is SIGNOFF PASS with
28 checks and the figures of ``r15_way_signoff`` (setup +5.7 ps, hold
+5.3 ps, drop 0.436% VDD and 0.411% VSS).

The top
-------

The top is the layout of ``top_r16``'s flow (runs/top_r16.rst), whose
placement, tree and global route this run repeated exactly
(runs/top_repeatability.rst). Flow figures, slow corner for setup and fast
corner for hold, the outputs under the flow's 40 ps margin:

==============  ==========================  ==========================
Stage           top_r15                     clean_d79d5ab
==============  ==========================  ==========================
placement       -4.9 ps                     -3.5 ps
tree            -8.1 / +4.7 ps              -15.0 / +4.7 ps
global route    -26.4 / +9.6 ps             +1.5 / +6.4 ps
detailed route  4 markers after 20 passes,  clean after 7 passes,
                84 min                      83 min
route timing    not read                    -61.7 / +2.4 ps
ECO             386 setup, 1 slew and 67    566 setup, 1 slew and 1
                hold Vt swaps               hold Vt swaps
final           -24.5 / -15.0 ps            -2.9 / +3.7 ps
SLVT share      15.5%                       13.3%
==============  ==========================  ==========================

Sign-off of the top against ``top_r15_signoff``:

=========================  ==================================  ==================================
Check                      top_r15_signoff                     clean_d79d5ab
=========================  ==================================  ==================================
setup, slow, func/mbist    -24.5 ps, 63 endpoints              -2.66 ps, 5 endpoints, 9.2 ps in
                                                               all
hold                       -7.6 ps (slow), -5.4 ps (fast)      +29.4 ps (slow), +1.4 ps (fast,
                                                               ``req_data[3]`` into the skid
                                                               word)
port skew                  50.9 ps (44.45 ps)                  25.0 ps
routing and LVS            two M6 shorts                       clean
static drop, VDD / VSS     1.48% / 1.59%                       1.53% / 1.62%
slew, worst pin            311 ps                              306 ps (fast corner)
clock slew                 37.6 ps                             40.8 ps
mutants                    within the bars, survivor 104 new   all 100%, control 80%; survivors
                                                               90, 92, 102, 104
=========================  ==================================  ==================================

Everything else passed: DRC, gatesim, equivalence, crossings, bench (peak
1000, sustained 814 per 1,000 cycles), coverage, goals and the lock check.

The own checks all passed but flat timing: memory paths at both levels,
four-state reset (318 of 318 edges), the scan flush of all 40 chains (447
to 762 flops), MBIST on all 49 macros with two planted faults read back by
config packet, floorplan at both levels, macro power (lowest way macro 1.05
times its estimate, the NAT SRAM 1.59 times) and the M6 bands (0 shapes in
20 bands). Flat timing passes shift and the fast corner, the scan-input
proof and the clock balance (ways -7.1 to 24.9 ps against the spine), and
misses setup at the slow corner in func and mbist by 6.7 ps, from
``u_way3/ret_valid`` into ``u_collect.col_bank[0]``. Sign-off, which times the
ways by their timing model, reads that path at +4.5 ps, so the model is
about 11 ps optimistic there. The hand-off views were built, 13 at each
level, with their manifests.

The setup miss
--------------

The five failing endpoints are ingress head registers that the lock compare
reaches through the head's advance, all launched by one hash-row register::

  u_hash.rows[11]_reg/CLK        0.4449
  u_hash.rows[11]_reg/QN         0.5138   SDFHx1_ASAP7_75t_L, 68.9 ps
  ...                                      22 cells, every one SLVT
  u_ingress.head_entry[89]_reg/D 1.2680
  required                       1.2654
  slack                         -0.0027

Every cell of the data path is already SLVT, and the ECO's Vt swaps cannot
reach the launching register, because the scan flops are on the flow's
do-not-use list and repair therefore never swaps them. A reading of the
final database with its parasitics (slow and fast corners, OpenROAD) with
``u_hash.rows[11]`` swapped to ``SDFHx1_ASAP7_75t_SL`` gave::

  u_ingress.head_entry[89]_reg/D   -2.66 ps  ->  +0.49 ps
  u_ingress.head_entry[91]_reg/D   -2.57 ps  ->  +0.59 ps
  u_ingress.head_entry[90]_reg/D   -2.33 ps  ->  +0.83 ps
  u_ingress.head_entry[85]_reg/D   -0.97 ps  ->  +2.19 ps
  u_ingress.head_entry[84]_reg/D   -0.71 ps  ->  +2.44 ps
  u_hash.rows[11]_reg/QN hold      +30.8 ps  ->  +25.8 ps

So a Vt swap of the hash-row registers, which a footprint-keeping ECO can
make without new wires, closes the class with little margin; the remaining
paths then start at the other hash rows. That swap is the next step for the
ECO stage, with the flops' hold rechecked at both corners. It was not made
in this run, and the reading above is the flow's own, not sign-off's. A
later trial on a copy of this build swapped all 32 hash-row registers and
passed sign-off's slack, clocks and electrical checks
(runs/top_eco_flop_vt.rst).
