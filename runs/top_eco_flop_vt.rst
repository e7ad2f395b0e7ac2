Top ECO trial: the hash-row registers at SLVT
=============================================

Sign-off of ``clean_d79d5ab`` missed setup by 2.66 ps on five ingress head
registers, all launched by ``u_hash.rows[11]``, an LVT scan flop at the head
of a data path that is SLVT throughout (runs/clean_d79d5ab.rst). The ECO
stage never swaps a scan flop, since ``SDF*`` is on the flow's do-not-use
list for synthesis and repair honours it.

This trial, outside the flow, took a copy of that run's build, added the 32
``u_hash.rows`` registers (``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_SL``,
same footprint) to the ECO stage's swap list, and made the ECO's swaps
(``flow/eco_swaps.tcl``) and the final stage again::

  eco_swaps: 600 cells swapped, 0 nets without a wire before and after

Sign-off then ran with ``--only slack,clocks,electrical`` on the result.
Every timing item passed; the only failure was the pending row ``ste:slack``
of this checkout, under which nothing failed any more:

=====  ======  ==========================  ==========================
Mode   Corner  clean_d79d5ab               trial
=====  ======  ==========================  ==========================
func   slow    -2.66 / +29.4 ps            +4.5 / +29.4 ps
func   typ.    +116.6 / +19.1 ps           +116.1 / +18.9 ps
func   fast    +161.2 / +1.4 ps            +161.2 / +1.4 ps
mbist  slow    -2.66 / +29.4 ps            +4.5 / +29.4 ps
shift  slow    +9045.5 / +29.4 ps          +9045.5 / +29.4 ps
=====  ======  ==========================  ==========================

``u_ingress.head_entry[89]`` reads +13.5 ps (from -2.66 ps), and the worst
setup path at the slow corner is now ``u_way3/ret_valid`` into
``u_collect.col_bank[0]`` at +4.5 ps, the path that flat timing reads at
-6.7 ps. Electrical and clocks passed (port skew 24.4 ps at the slow corner).

The trial is not a sign-off: it ran three checks on a build that no
committed flow makes. The swap belongs in the ECO stage (scan flops freed
for the setup Vt swap, with hold read at both corners), followed by a
clean-checkout run. It also leaves the flat-timing miss on the way's output
path, which sign-off does not see.

In the ECO stage
----------------

``flow/eco.tcl`` now frees the scan flops for the top's setup Vt swap
(``ECO_REROUTE`` = 0) and restores the do-not-use list after it. The
changed stage ran by hand on another copy of the same build, with the ECO's
slew, hold and swap steps and the final stage after it (the GDS was not
streamed again). Repair then chose 249 swaps instead of 566, 87 of them
scan flops to SLVT, and read +4.5 ps at worst inside the top (the outputs
under the flow's 40 ps margin at -2.9 ps as before), hold +3.7 ps, SLVT
share 12.8%. Sign-off with ``--only slack,clocks,electrical`` on that
database:

=====  ======  ==========================
Mode   Corner  setup / hold
=====  ======  ==========================
func   slow    +4.5 / +29.5 ps
func   typ.    +116.1 / +18.9 ps
func   fast    +161.3 / +1.5 ps
shift  slow    +9045.4 / +29.5 ps
mbist  slow    +4.5 / +29.5 ps
=====  ======  ==========================

Every timing item passed and electrical passed; the only failure was the
stale pending row again. Clocks passed too (port skew 24.4 ps). This is the change that the next
clean-checkout run carries. Neither run here is a sign-off, and the
flat-timing miss on ``u_way3/ret_valid`` (-6.7 ps) is untouched by it.
