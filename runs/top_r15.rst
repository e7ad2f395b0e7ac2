Top run top_r15: the eleven response places, and its sign-off
=============================================================

Run ``top_r15`` built the top from synthesis on the RTL of commit
``b97fc6c`` (eleven response places, runs/peak_rate.rst) in a build folder
of its own, with the way's results copied in, by ``make final-ste`` at 8
threads from 23:39. After detailed routing the make was restarted on commit
``709b7ba``, whose flow differs only in the ECO stage (hold swaps,
runs/top_eco_hold.rst), so that the ECO ran once with them; the first ECO
try on ``4891a0d`` had stopped in ``eco_swaps.tcl`` on an escaped register
name that the hold step wrote as plain text. The way's stages were unchanged
and kept their databases.

Flow figures (slow corner for setup, fast for hold, outputs with the flow's
40 ps margin):

==============  ==========================  ==========================
Stage           top_r14                     top_r15
==============  ==========================  ==========================
tree            -3.5 / +4.6 ps              -8.1 / +4.7 ps (124 registers
                                            clocked later, 30 buffers
                                            spread)
global route    -10.0 / +10.0 ps            -26.4 / +9.6 ps
detailed route  clean, 65 min               4 markers after 20 passes,
                                            84 min
ECO             407 setup swaps             386 setup, 1 slew and 67 hold
                                            swaps; 35 endpoints under 0 ps
final           -4.2 / -12.2 ps             -24.5 / -15.0 ps
SLVT share      14.5%                       15.5%
==============  ==========================  ==========================

Sign-off of the way on commit ``b97fc6c`` (``signoff run --record``, its
layout that of ``way_r11``) is SIGNOFF PASS with 28 checks, the lock check
now run beside the limits. Sign-off of the top on ``709b7ba`` (``top_r15_signoff``, whole run with
``--record``) ended::

  SIGNOFF FAIL ste (not signed off): 24 passed; failed: routing, ir, lvs, slack, clocks;
    not applicable: frozen, antenna, rebuilt, faults, record

with these items::

  fail setup/func/SS: -0.02445 ns, u_hash.rows[20]_reg/QN to u_ingress.head_entry[71]_reg/D; 63 of 13210 endpoints miss
  fail hold/func/SS: -0.007564 ns, u_response.head_data[29]_reg/QN to u_response.g_entry[7].entry[23]_reg/SI
  fail hold/func/FF: -0.005416 ns, u_hazard.g_rows[1].rows[22]_reg/QN to u_response.g_entry[8].entry[41]_reg/SI; 20 endpoints
  fail port_skew/func/SS/clk: 0.050913 ns (at most 0.04445), u_ingress.head_entry[71]_reg/CLK at 0.447, mean 0.3961
  fail shorts: 2 shorts: net10893 to ret_old_vec[9] on M6 at 211.356 87.952 um, net10551 to ret_key[215] on M6 at 211.198 248.080 um
  fail pending/*: nothing fails under the pending row ste:ir: remove the row

The same misses show in shift and mbist. The drop passes (1.48% VDD and
1.59% VSS, from 2.39% and 2.20% in ``clean_a867d00``), and so do DRC,
electrical (no slew pin over), the bench with the peak rate (1000 per
1,000 cycles), mutants (within both bars, with one new survivor, 104,
doc/checks.rst), coverage, gatesim, equivalence, crossings and the goals.
The run failed rather than stood open because the pending rows had been set
from ``top_r14``'s preview; they now hold this run's misses.

Reading the misses
------------------

The setup miss is the path that ``top_r12`` missed by 19.8 ps: the hash
rows into the ingress head's advance, through the lock compare. ``top_r14``
met it, so placement moves it by about 30 ps, and the flow's own reading
(-24.5 ps at global route on the flow SDC) already showed it. The tree
stage's later clock took ``u_ingress.head_entry[71]`` to 51 ps past the
mean arrival, which is what breaks the port-skew limit: that register
captures a port too, and ``flow/cts_skew.tcl`` does not yet hold port
registers within the 44.45 ps of the port budgets.

The hold misses are scan paths into the response FIFO's entries, which
come out of detailed routing worse than global route estimated (the flow
read +9.6 ps at global route and -23.1 ps after routing). After the ECO's
67 Vt swaps, 35 of the 154 endpoints under 5 ps were still under 0 ps in the
flow's reading: their cells have no slower Vt left, or the cell's setup
slack is under the 20 ps floor. Which of the two stopped each was not read.

The two shorts are a way output's top-side wire on M6 running into the
next pin of the way's abstract, an input on M6, at the way's east edge;
``top_r14`` had none. The ECO stage of the top keeps every wire. A study
that freed the four nets' wires in the routed database and ran the router
again (outside the flow) began with a pass over the whole block that found
271 markers at 60% and 465 at its end, as the spread study of
runs/top_ir_spread.rst had, and was stopped.

Own checks on ``top_r15``'s final netlists: memory paths at both levels,
floorplan at both levels, the M6 bands (0 shapes in 20 bands), the scan
flush and four-state runs (``check-sim``), MBIST with faults and on all 49
macros pass; flat timing fails on the paths above in func and mbist,
passes shift at both corners, the scan-input proof and the clock balance
(ways -1.7 to 38.5 ps against the spine registers). The macro-power check
passes at both levels (lowest way macro 1.05 times its estimate, the NAT
SRAM 1.59 times). ``make handoff HANDOFF_RUN=top_r15`` then wrote the 13 views
of each level with their manifests, from this build and its sign-off's
parasitics.

What comes next
---------------

* ``flow/cts_skew.tcl`` holds port registers to the port-skew limit, and the
  tree stage's setup repair aims 20 ps above zero on the ingress head's
  advance, or the lock compare is cut by a logged RTL change.
* Hold repair at global route keeps 25 ps on scan paths, since detailed
  routing took up to 33 ps from them.
* A route stage that ends with markers frees the marked nets and routes
  them again before the ECO, with the router kept to their region.
