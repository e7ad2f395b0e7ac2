The way's timing model and the clock edge at its pin
====================================================

Flat timing on run ``clean_d79d5ab``'s final netlists missed setup by
6.7 ps at the slow corner in func and mbist, ``u_way3/ret_valid`` into
``u_collect.col_bank[0]``, where the top's sign-off, which reads the way
as its timing model, had +4.5 ps on the same path (runs/clean_d79d5ab.rst).
This study reads where the 11 ps come from and tries a fix. The scripts
are in ``runs/way_model_clock_slew/``, the lines cited here in
``runs/excerpts/way_model_clock_slew.txt``.

Cause
-----

Read against the model, the path leaves the way's ``clk`` pin at 188.4 ps
and its ``ret_valid`` pin at 613.3 ps: the model's clock-to-output arc is
424.8 ps at the pin's 20.5 fF. Read flat, the same stretch, from the pin to
the way's output buffer, takes 434.3 ps. The rest of the path agrees to
within 2 ps.

The model is written by ``flow/views.tcl`` with no driver and no slew on
``clk``, so its arcs count the way's clock tree from an ideal edge. In the
top the clock chains bring 33.8 to 46.2 ps edges to the four ``clk`` pins
at the slow corner and 28.6 to 41.0 ps at the fast corner. The way read
alone, at the same 20.5 fF, gives the clock-to-output of ``ret_valid`` as
447.3 ps at a 0 ps edge and 457.9 ps at a 37 ps edge: the clock input
buffer takes 19.3 ps and 29.8 ps. That is the 10.6 ps that the model
leaves out on every clock-to-output arc of ``u_way3``, and the same edge
delays the way's capture clock, so the model's hold arcs at the way's
inputs are short by about as much. Hold across the edges reads 23.8 ps at
the least, flat at the fast corner, so no hold fails for it.

Trial
-----

``flow/views.tcl`` changed to write the model at a 50 ps edge on ``clk``,
the slowest the top now brings with some room, and to give ``clk`` that
figure as its ``max_transition``. The arcs of ``ret_valid`` grow by
12.4 ps at every load. On ``clean_d79d5ab``'s final netlist, read against
this model in func at the slow corner, setup falls from -2.7 ps
(5 endpoints, -9.2 ps in all) to -7.6 ps (12 endpoints, -28.5 ps),
``u_collect.col_bank[0]`` now the worst: the model now reads this path
0.9 ps worse than flat, which is the price of the 50 ps edge over the
37 ps that reaches ``u_way3``.

The top's ECO stage, as committed at the clean-checkout run's commit (scan
flops freed for the setup Vt swap), then ran by hand on a copy of
``clean_d79d5ab``'s routed database with the new model, at 4 threads where
the flow pins 8. Under the flow's constraints it started at -74.7 ps
(546 endpoints) and ended at -15.9 ps on ``test_scan_out[24]`` with 290 Vt
swaps, where ``clean_d79d5ab``'s own ECO ended at -2.9 ps on the same port;
the flow's constraints hold that port's path tighter than sign-off. Its
hold step left ``u_way1/test_scan_in[7]`` at -3.9 ps under the flow's
hold target, and the swap step wrote 295 cells, no net changed.

Read with sign-off's constraints on the same parasitics (a Vt swap keeps the
footprint and every wire), the result meets setup by 5.0 ps at the slow
corner in func and mbist (``u_hash.rows[28]``) and hold by 1.5 ps at the
fast corner (``u_ingress.skid_entry[3]``); shift meets both. The project's
flat check, run on the trial's netlist for func at both corners and mbist
at the slow corner, passed every line: setup +5.0 ps overall, the
``u_way3/ret_valid`` path +20.7 ps, hold +1.1 ps at the fast corner.

What was not run: sign-off itself on the trial (its final stage, extraction,
DRC and the other checks), the typical corner, shift and the fast corner of
mbist in the flat check, and the flow from placement with the new model,
which changes every timing-driven stage of the top. The trial is therefore a
judgement of the fix, not a result.

Decision
--------

The clean-checkout run that was going when the cause was found
(``clean_07c28aa``) kept the ideal-edge model, so that it completed within
the session; its flat-timing miss stays open with this cause. The change to
``flow/views.tcl``, and the same edge in the hand-off models
(``flow/handoff_views.tcl``), was committed after that run.

The top from placement with the new model
-----------------------------------------

With the change in place, the top was built again from global placement
through global route (run ``way_model_clock_slew_gr``), at the flow's 8
threads, in a build folder of its own that held ``clean_07c28aa``'s way and
the top's synthesis and floorplan (the floorplan came out byte-identical).
The placement and tree stages then differ from ``clean_07c28aa``'s, since
they time the ways' outputs 12 ps later. Flow figures, slow corner for
setup, outputs under the flow's 40 ps margin:

==============  ==========================  ==========================
Stage           clean_07c28aa               new model
==============  ==========================  ==========================
placement       -3.5 ps, SLVT 11.1%         +0.5 ps, SLVT 9.5%
tree            -15.0 ps (TNS -30.3)        -35.4 ps (TNS -1371)
global route    +1.7 ps after repair        -33.1 ps after repair
                                            (544 endpoints left)
==============  ==========================  ==========================

The worst path after the tree and after global route is no longer a way's
output: it is ``evt_ready`` into ``u_event.body_count[1]``, a port path
whose budget counts from the register nearest the mean clock arrival, and
at the tree stage that register (``u_response.g_entry[0].entry[57]``) took
its clock at 471 ps through a gated branch. The run was stopped in global
route, after its repair and before its reports were written, since it had
shown that the new model sends the top's placement and tree a different
way and that global route ends far from closure; the log lines are in
``runs/excerpts/way_model_clock_slew.txt``.

So the fix itself stands (the trial on the routed top closes the flat check
and sign-off's constraints), but a top rebuilt against it from placement
needs the event port path and the tree's port reference read first, before
a clean-checkout run.

Two models: the layout on the ideal edge, the ECO on the 50 ps edge
-------------------------------------------------------------------

Since the top rebuilt from placement on the 50 ps model missed by 33 ps at
global route, while the ECO trial on the routed top closed, the flow now
writes both models (commit ``d7a4217``): ``ste_way_CORNER.lib`` at an ideal
edge, which the top's stages up to detailed routing read, and
``ste_way_CORNER_clk50.lib`` at the 50 ps edge, which the top's ECO and
final stages, mode timing, sign-off, the flat check's port reference and
the hand-off read. The ideal-edge models came out byte-identical to
``clean_07c28aa``'s, so a top built from them places, clocks and routes as
that run did.

Run ``clk50_eco_preview`` checked the change ahead of the clean-checkout
run: a copy of ``clean_07c28aa``'s way and routed top, the way's views
written again by the new ``flow/views.tcl`` (three corners, each compared
with the run's model), the top's ECO, final and stream stages run by hand
with the commands that ``make -n final-ste`` prints (8 threads, the flow's
count), then ``signoff run signoff/ste.toml -j 6`` (no ``--record``) and
``make check-flat-timing``, in a worktree of ``d7a4217``:

- ECO: 290 Vt swaps for setup, 1 slew swap, 4 hold swaps; the flow's
  merged-mode figures after it are -15.9 ps setup (``test_scan_out[24]``,
  an output counted against the flow SDC's func budget) and -3.9 ps hold
  (``u_way1/test_scan_in[7]``, the 50 ps model's hold check at that input).
- Sign-off: ``SIGNOFF PASS ste: 30 passed``; setup +5.04 ps at SS in func
  and mbist (``u_ingress.head_entry[142]`` into ``u_hash.rows[28]``), hold
  +1.53 ps at FF, shift setup +9,058 ps and hold +1.53 ps; port skew
  25.0 ps, clock slew 40.8 ps, drop 1.62%.
- Flat check: all six runs pass. Setup +5.0 ps (SS func and mbist), the
  ``u_way3/ret_valid`` path +20.7 ps, hold +1.1 ps at FF
  (``req_data[3]`` into ``u_ingress.skid_entry[3]``), shift hold +7.4 ps at
  FF; clock balance -7.1 to +24.9 ps.

This is a preview on copied databases, not a sign-off; the clean-checkout
run of ``d7a4217`` is the one that counts. Excerpts:
``runs/excerpts/clk50_eco_preview.txt``.

The clean-checkout run of ``d7a4217`` (runs/clean_d7a4217.rst) built the
same final netlist, DEF and SPEF as ``clk50_eco_preview``, with the same
sign-off figures, and ``make signoff`` passed as a whole: SIGNOFF PASS at
both levels and every own check, flat timing included.
