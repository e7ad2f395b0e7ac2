Flat timing with the top's own port reference
=============================================

Port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). In the top's sign-off the ways are timing models, so
that mean covers the top's registers alone. The flat check loads the ways'
netlists too, and their 21,000 registers moved the mean: in the functional
mode at the slow corner it picked ``u_way1/match_value[6]_reg`` at 461.1 ps,
48 ps after the top's own choice, and every input budget came 48 ps late.
That made ``test_scan_in[9]`` into ``u_way0`` read -89.6 ps.

``checks/port_reference.tcl`` now finds the top's register first, in a
session of the top with the ways' Liberty views of the corner, and
``constraints/ste.sdc`` takes it from ``::port_reference`` when the flat
check sets that variable. Sign-off and the flow never set it.

The functional mode run again on the same final netlists (``top_eco_swaps``
with the way of ``way_r6``), run ``flat_timing_reference``:

==================================  =============  =============
Worst path, func                    Before         After
==================================  =============  =============
setup, slow, overall                -89.6 ps       -47.0 ps
setup, slow, into ``u_way0``        -89.6 ps       -41.7 ps
setup, slow, ``u_way2`` to its      not reported   -47.0 ps
scan output port
hold, fast, overall                 -6.7 ps        -6.7 ps
==================================  =============  =============

The reference registers were ``u_collect.col_echo[14]_reg`` (slow) and
``u_ingress.head_entry[42]_reg`` (fast). Sign-off picked
``u_displace.insert_word[43]_reg`` and ``u_collect.col_echo[50]_reg``: the
check's session counts the four way instances and the NAT SRAM among the
registers, which sign-off leaves out, and that moves the choice between
registers within a few picoseconds of the mean. The scan output of
``u_way2`` reads 14 ps worse flat than in the top's sign-off (-33.0 ps),
about what the 5% late derate adds on the way's own clock tree of some
300 ps. The shift and BIST
modes were not run again. The verdict lines are in
``runs/excerpts/flat_timing_reference/``.
