Top run top_r16: the new top flow, through global route
=======================================================

Run ``top_r16`` built the top on commit ``d79d5ab`` from global placement,
in a build folder of its own that held ``top_r15``'s earlier stages and the
way of ``way_r11``, at 8 threads from 04:27. It carries four changes aimed
at ``top_r15``'s misses:

* the ingress head's registers kept together after global placement
  (``flow/place_groups.tcl``, runs/top_place_groups.rst);
* the tree stage's later clock only for registers under 25 ps of setup slack
  (5 before), and for a register on a port path only while its clock stays
  no later than the mean arrival (``SKEW_PORT_PS`` = 0 in
  ``flow/cts_skew.tcl``);
* one HB1 delay cell in front of each SI pin under 20 ps of hold at global
  route (``flow/scan_hold.tcl``);
* M7 closed in a 0.5 um strip inside each way's west and east edges
  (``flow/global_route.tcl``).

The port rule comes from a reading of ``top_r15``'s own databases with the
latencies that the port budgets use: the tree stage put
``u_ingress.head_entry[71]`` 14 ps past the mean arrival, and the final
parasitics 51 ps past, as sign-off did. Estimates at the tree stage cannot
keep such a register within the 44.45 ps limit, so the rule keeps it at the
mean or before.

Flow figures (slow corner for setup, fast for hold, outputs under the
flow's 40 ps margin):

==============  ==========================  ==========================
Stage           top_r15                     top_r16
==============  ==========================  ==========================
placement       -4.9 ps                     -3.5 ps
tree            -8.1 / +4.7 ps (124         -15.0 / +4.7 ps (652
                registers clocked later)    registers clocked later, 110
                                            port registers refused)
global route    -26.4 / +9.6 ps             +1.5 / +6.4 ps, no overflow,
                                            3,182 scan delay cells
==============  ==========================  ==========================

At the tree stage the worst paths are now the ways' scan outputs under the
flow's output margin (``test_scan_out[8]``, 411 ps of the way's own
clock-to-output), which sign-off times 40 ps easier. At global route the
worst setup endpoints are head registers that stayed in place
(``u_ingress.head_entry[13]`` at +1.5 ps), where ``top_r15`` had the two
that the placer had drawn north at -26.4 and -23.1 ps.

The run was stopped in detailed routing at 05:47, 42 minutes in, after the
router's first pass (17,896 faults), so that the clean-checkout run of the
same commit (runs/clean_d79d5ab.rst) had the machine. Its global placement
and placement came out byte-identical with that run's.
