# Neepawa-STE

Neepawa-STE is the session table engine of a stateful router chip. One engine
holds 6,144 IPv4 sessions in a four-way cuckoo hash table and accepts one
lookup, insert or delete per cycle at 1.125 GHz in ASAP7. It is built as a
top level `ste` (ingress, keyed hash, lock table, displacement walk, aging and
bulk-delete scanner, NAT port allocator with its bitmap SRAM) around four
copies of one hardened partition `ste_way`, one per cuckoo way, each with six
banks of a 256 x 128 key SRAM and a 256 x 64 result SRAM. The engine has 49
SRAM macros, memory BIST at speed on every macro, and 40 scan chains.

![ste routed](doc/images/ste_routed_top_r19.png)

The picture is the routed top of run `top_r19` (470.7 x 310.7 um, not
signed off, see Status), drawn by `make routed-image-ste`: the four ways as their abstracts (red, with their
supply pins) around the 48 um spine, the top's routing in tan, and the ten
M6 chip bus band blockages (grey) crossing the spine between the ways.
Release 1.1's routed top, in which the bands stopped at the spine, is
`doc/images/ste_routed.png` (run `clean_d7a4217`).

## Status

**The RTL now gives the displacement walk an event place of its own, and the
way is signed off on it, but the top is not signed off on it.** Release 1.1
(git tag `v1.1`, run `clean_41ab63f`) is the last release signed off at both
levels. The last finished top layout on today's RTL is run `top_r19`
(recorded in commit `17ee588`): it carries the bands across the spine with
no routing or DRC fault, but its sign-off misses setup by 2.1 ps on one
input path and has two record items open, all three in `signoff/pending`.
The top's ECO stage now swaps the cells of every path under 10 ps of setup
(30 ps from input ports) to SLVT, and run `top_r20` lays both levels out
again with it; the way is signed off in that run, and the top had not
reached sign-off when this was written (runs/top_r20.rst). Since release 1.1:

- The walk has its own event place (commits `6e711ca`, `3dc2729`). A walk
  that met a victim of a running sweep answered `FULL` whenever none of the 7
  shared event places was free in the one cycle the victim's `SCAN` came
  back, which the interface does not allow: 8 of 48 such inserts in the
  bench's new rounds at seed 1. The event FIFO now has 8 places, 7 shared by
  scan steps and deletes as before and one for the walk, whose event frees
  it on transfer. While a sweep runs the walk takes an insert only once that
  place is free, so it never waits for a place with locks held, and every
  matching victim is removed with a `BULK` event: 0 of 48 answer `FULL`. With
  `evt_ready` held low, an insert that needs a walk now waits for the
  consumer (doc/interface.rst, Displacement). The sustained rate (805 per
  1,000 cycles), the lookup latency (12 edges) and the delete-stream figures
  are unchanged, and sign-off's function checks pass on the sources
  (runs/walk_event_place.rst). Two older parts of the bench's `bulk` run,
  written for the `FULL` answer, now release the held events and require
  `OK`. The whole bench passes (12 runs in 17 s).
- Scan steps and deletes share the event places fairly (commit `e161499`).
  Steps come due on a fixed schedule, a due step holds back deletes that
  would take its places, and the first delete after each step takes the
  place the step leaves it. In release 1.1 a `DELETE` in every second
  request let 3 `AGED` events through in 10,000 cycles where 312 steps were
  due; now 312 steps start, each at most 10 cycles late, and every aged
  session leaves within one pass (runs/scan_delete_sharing.rst).
- The M6 chip bus bands cross the whole engine (commit `0456cd9`). The top
  blocks M6 over each band from die edge to die edge, its power grid leaves
  the bands free, and its hand-off abstract leaves them open.
  `check-m6-bands-ste` reads signal and supply shapes across the whole die
  and fails on release 1.1's grid with 560 supply shapes in the bands. On
  the final DEF of run `top_r17` it passes.
- Around the NAT SRAM the top's grid places its vias up to 0.5 um from the
  macro (commit `4feada5`), which took the top's static drop from 2.44% on
  VSS (run `rebuild_0456cd9`) to 1.08% on VDD and 1.00% on VSS (`top_r17`).
- Run `top_r17` (runs/top_r17.rst) passed sign-off's slack (setup +5.1 ps,
  hold +6.5 ps), LVS, drop, electrical, clock, power, simulation and mutant
  checks and failed routing (144 spacing faults) and DRC (111). Its detailed
  route had left two M6 pads of via stacks inside bands over the spine, and
  the route stage's fault round, which routed the nets around them again
  with the other wires held, traded them for those spacing faults.
- Third attempt at the bands (commit `69fe0d6`). The two band faults come
  from the global router's guides: 424 of its M6 guides lie wholly inside
  bands, each a change of layers from M5 or M4 to M7, and the detailed route
  moved all but two of those out within its guides. `flow/band_guides.tcl`
  now gives each such guide way to M5 and M7 guides over the band and M6
  guides just outside it, so that the change of layers has room outside
  the band. The fault rounds, now run and checked in processes of their
  own, are switched off: on `top_r17`'s routed top their check found 143
  of sign-off's 144 faults, but a round of only the faulting nets left 418,
  since the router does not keep corner-spacing and end-of-line rules
  against held wires (runs/route_faults.rst).
- Run `top_r18`, the top's first global route on the new RTL, read -30.3 ps
  (total -2,139.7 ps) on `evt_ready` into the event FIFO's head, all SLVT
  already; the head now loads one word chosen without `evt_ready`
  (`3dc2729`). Run `top_r19` laid the top out again: its global route has
  no overflow and no failing endpoint (+1.7 ps setup, +7.5 ps hold, against
  -21.3 ps in `top_r17`), and the band guides replaced 313 M6 guides inside
  the bands. Its detailed route ended with no fault after nine passes,
  where `top_r17`'s kept two band faults through 20, and `check-m6-bands-ste`
  passes on its final DEF. Sign-off (`SIGNOFF FAIL`, 25 passed) finds no
  routing or DRC fault and passes LVS, the static drop (1.12%), clocks and
  port skew (40.1 ps); it fails slack by 2.1 ps at the slow corner
  (`rsp_ready` into `u_response.read_pointer[1]`, a path with RVT cells
  left), `levels`, since the way's release report predates the top's new
  RTL, and `record`, since the run was made without `--record`
  (runs/top_r19.rst).
- The top's ECO stage gains a setup step (commits `b924a93`, `28d055a`,
  `flow/eco_setup.tcl`): each path from an input port under 30 ps of setup
  in the flow's timing, and each endpoint under 10 ps, gets the cells of its
  worst path moved to SLVT until it clears, and a swap that takes the cell's
  hold slack under 5 ps is undone. Input paths get more, since at global
  route the flow read the failing `rsp_ready` path 12.6 ps easier than
  sign-off did. The hold and setup steps now leave the launch clock's tree
  alone: the hold step had
  walked each path's pins from the clock port, so it could slow a leaf clock
  buffer, which moves the capture of every register on the leaf, checked
  only for setup at the buffer (runs/top_r20.rst).
- `ste_way` was laid out again from synthesis in run `top_r20`, with every
  layout figure of `rebuild_0456cd9`, and is SIGNOFF PASS with 28 checks
  under `--record` and with 29 under `signoff run --release` from a fresh
  clone of `15a7018` on the same build (record 26 of 26). The bench's figures
  in `runs/signoff.csv` moved with the top's RTL, which the way is tested
  inside.
- `make ci` passed in a fresh clone of `b924a93` with an empty HOME: 6
  passed, 0 failed, in 44 minutes with `SIGNOFF_CORES=4` beside the way's ECO
  stage (24 minutes beside the top's global route on `d26d32c`), over the
  20 minutes it aims at. The commits since change the top's ECO stage, the
  run records and the documents, none of which CI runs.

The table gives the figures of release 1.1 or of run `top_r17` for the top's
layout where run `top_r19` has not read them again, the figures of `top_r19`
where it has (its layout is not signed off), those of run
`walk_event_place` for the bench and the top's sources (RTL of `3dc2729`),
and those of the way's sign-off in run `top_r20` for the way.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Peak rate, lookup burst | 1000 per 1,000 cycles | 1000 | bench `test=basic` in `walk_event_place` | yes |
| Sustained rate, 85% lookups, aging on | at least 750 per 1,000 cycles | 805 with about 1,500 sessions stored; 807 to 811 with 4,096 stored (three seeds), below 750 from about 5,400 stored | bench `test=workload` in `walk_event_place`; `test=load` of run `scan_delete_sharing` | yes |
| Aging beside a delete stream | every aged session removed within one scan pass; no request kind starves the scan or the deletes | 0 of 5,000 left after the pass, 312 steps in 10,000 cycles each at most 10 cycles late; sweep at `SWEEP_INTERVAL` 16 done in 16,406 cycles; in every 300 cycles at least 24 deletes beside aging steps at `SCAN_INTERVAL` 1 and at least 13 beside a sweep at `SWEEP_INTERVAL` 4 that removes half the sessions (seed 1; the bench's floor is 10) | bench `test=aging` and `test=bulk` in `walk_event_place`; run `scan_delete_sharing` | yes |
| A walk meeting a sweep's victim | victim removed with a `BULK` event and its slot used, never `FULL` | 0 of 48 inserts `FULL` with `evt_ready` high (8 of 48 on `c28323b`); with events held, 0 of 6 rounds failing and 6 of 6 inserts `OK` after the release | bench `test=bulk` in `walk_event_place` | yes |
| Lookup latency | at most 13 edges | 12 edges | bench `test=workload` in `walk_event_place` | yes |
| Mutants caught | 85% of 30, 70% of 20 | top 100% and 80%, way 93% and 100%; survivors top 90, 92, 102 and 105, way 17 and 21, each with its reason (doc/checks.rst) | top: `walk_event_place`; way: `top_r20` | yes |
| Coverage, lines and branches | 90% | top 99.6% and 99.4%, way 100% | top: `walk_event_place`; way: `top_r20` | yes |
| Setup and hold, way | 0 ps in every mode at all three corners | +5.7 ps and +5.3 ps | `top_r20` (way) | yes |
| Static drop, way | 0.5% | 0.436% VDD, 0.411% VSS | `top_r20` (way) | yes |
| Slew, clock slew, routing, DRC and LVS, way | kit and Liberty limits, 60 ps clock slew | all pass | `top_r20` (way) | yes |
| Setup, top | 0 ps in every mode at all three corners | -2.1 ps at the slow corner in func and mbist (`rsp_ready` into `u_response.read_pointer[1]`); +91.8 ps typical, +136.8 ps fast, +9.0 ns in shift | sign-off of `top_r19` (not signed off) | no |
| Hold, top | 0 ps | +3.4 ps (fast), +27.3 ps (slow), +15.6 ps (typical) | sign-off of `top_r19` (not signed off) | yes |
| Port skew, top | 44.45 ps | 40.1 ps | sign-off of `top_r19` (not signed off) | yes |
| Slew and clock slew, top | 0.32 ns, 60 ps; 50 ps at the ways' `clk` pins | 312.8 ps (fast), 40.8 ps; 46.2 ps at the ways' `clk` pins (slow) | `clean_41ab63f` | yes |
| Static drop, top | 2.0% | 1.12% (7.9 mV) | sign-off of `top_r19` (not signed off) | yes |
| Static drop, engine (way + top) | 2.5% per rail | at most 0.436% + 1.12% = 1.56% | `top_r20` (way), `top_r19` (top) | yes |
| Routing and LVS, top | no fault | no routing fault and LVS passes; the check fails only on its stale row of `top_r17` in `signoff/pending`, now removed | sign-off of `top_r19` | yes |
| DRC, top | kit deck | no fault on the 308 windows that sign-off drew; fails only on its stale pending row, now removed | sign-off of `top_r19` | yes |
| Flat timing, both levels | 0 ps in every mode and corner | all six runs pass: setup +5.1 ps (slow, func and mbist), `u_way2/ret_valid` into `u_collect.col_echo[40]` +9.0 ps, hold +5.3 ps (fast), shift hold +6.5 ps | `check-flat-timing` on `top_r17` | yes |
| Clock balance, ways against spine | within 100 ps | -8.5 to 13.3 ps | `check-flat-timing` on `top_r17` | yes |
| Scan chains | 40 chains of at most 800 | 40 chains of 447 to 762, flushed | `check-sim` on `top_r17` | yes |
| Four-state reset, top | no control output unknown | known at 318 of 318 edges | `check-sim` on `top_r17` | yes |
| MBIST at speed, every macro | failing macro and address by config read | 49 of 49 macros, and an injected fault in each of two engines found | `check-mbist-macros`, `check-mbist-fault` on `top_r17` | yes |
| Memory-path rules | no gate after read data, one 2:1 mux ahead of inputs | pass at both levels | `check-memory-paths-*` in `clean_41ab63f` | yes |
| Reserved M6 bands, a third of M6 across the engine | no M6 shape of the top, signal or supply, in the ways' bands from die edge to die edge | 0 of 15,487 signal and 0 of 5,292 supply M6 shapes in the 10 bands, and every band blocked across the die; routed with no fault | `check-m6-bands-ste` on the final DEF of `top_r19` (not signed off) | yes |
| Outline | way at most 29,000 um2, top at most 146,500 um2 | 28,904 and 146,215 um2 | `clean_41ab63f` | yes |
| Channels between ways | at most 10 um | 5.76 um | `check-floorplan-ste` in `clean_41ab63f` | yes |
| SLVT share | at most 25% of cells | way 6.4%, top 13.3% | final stage reports of `top_r20` (way) and `top_r17` (top) | yes |
| Rebuilt top | identical from one commit | placement, tree and global route identical in two builds | `top_r16` and `clean_d79d5ab` (runs/top_repeatability.rst); placement and tree again in `clean_07c28aa`, `clean_d7a4217` and `clean_41ab63f` | yes |

## Open items

The top is not signed off on today's RTL (`3dc2729`) and flow (`b924a93`),
though its third layout routes clean.
Two layouts of it have carried the bands across the spine, both on the RTL
of `e161499`. In the first (`rebuild_0456cd9`) the detailed route left 5
faults, two of them M5 to M7 via stacks inside bands, and a power grid fault
beside the NAT SRAM missed the static drop; the grid is mended (`4feada5`).
In the second (`top_r17`) the route stage's fault round cleared the route's
two faults in the bands but left 144 spacing faults of its own, so its
routing and DRC checks fail while slack, LVS and the drop pass. The third
attempt is run `top_r19`: the new RTL, with route guides that keep the
detailed route's layer changes out of the bands and no fault round. It
routes with no fault and the band check passes, so the band target is met
by that layout. Its sign-off missed setup by 2.1 ps on one input path,
which the ECO stage's new setup step is for; run `top_r20` lays the top out
again with that step, from the same RTL, and had not reached sign-off when
this was written, so `top_r19` (commit `17ee588`) is the last finished top
layout. What is left: the rest of `top_r20`, a `--record` sign-off of the
top, the own checks on its layout (flat timing, scan chains, four-state
reset and MBIST, which the table still gives from `top_r17`), the
hand-off and a release. The way's `--record` and `--release` runs on
today's sources have passed (`top_r20`). `signoff/pending` holds the top's
three items with their figures. Release 1.1 stays the signed-off release.

The scripts of the fault rounds (`flow/route_faults_rounds.tcl`,
`flow/route_faults.tcl`, `flow/route_faults_check.tcl`) stay in the tree but
no level runs them (`ROUTE_FAULT_ROUNDS_ste = 0` since `69fe0d6`); run
`top_r17` ran the one-session version of commit `b5f9871`.

`signoff/pending` holds the top's slack, levels and record rows above. Weaknesses found by
reading the design and its runs, which no check fails:

- With `evt_ready` held low during a sweep, an insert that needs a walk
  waits until the consumer takes the walk's last `BULK` event, even when its
  own walk would meet no matching victim. Meanwhile it probes its rows again
  every nine cycles (about a tenth of the issue slots), and once four
  inserts are in flight every request behind them waits too. At most one
  walk per sweep can remove a victim while events stay held.
- The ECO's setup step reads the flow's own timing: the route stage's
  parasitics and the flow's port budgets, 40 ps tighter than sign-off's on
  outputs. It therefore also swaps cells on output paths that only the
  flow's budget fails, and a path that the flow reads clear by its margin
  can still read short in sign-off. The 30 ps for input paths rests on one
  path read at global route (12.6 ps easier than sign-off on the final
  layout); the flow's reading of it on routed parasitics was not measured,
  since `top_r19`'s database is gone. The register that the port budgets
  count from is the one nearest the mean clock arrival, so it follows the
  corners a session loads: the flow, with both corners, and sign-off, with
  one, count from different registers (runs/top_r20.rst).
- The fault rounds' check sets aside checker markers within 0.06 um of an
  edge of the checker's own tiles, in each of its two checks with the tiles
  moved between them; on `top_r17` the two together found 143 of the 144
  faults that sign-off's routing check found.

- While scan steps are due back to back (an interval below about 25, or a
  bulk sweep at its reset `SWEEP_INTERVAL`), deletes go at one per step: at
  least 13 in every 300 cycles beside a sweep at `SWEEP_INTERVAL` 4 that
  removes half the sessions (bench seed 1), against about 119 in release
  1.1, and the bench's floor is 10. Steps that remove every session they
  find hold their places longer, so fewer deletes can come through in such
  a window than in the bench's cases; the bench holds every case only to
  the floor. The sustained rate of `test=workload` fell
  from 814 to 805 per 1,000 cycles with the sharing rule
  (runs/scan_delete_sharing.rst).
- The interface's bound of 16 cycles on a step's start beside a delete
  stream is reasoned from the 12 cycles a delete holds its place; the probe
  of run `scan_delete_sharing` saw at most 10, and the bench reads it only
  through the aging pass's deadline, since it cannot see when a step starts.
- The way's timing model holds at one clock edge, 50 ps. It is conservative
  for the clock-to-output arcs and the hold checks at the way's inputs at any
  edge up to 50 ps, but by reasoning the setup checks at the way's inputs
  read better than at the faster edges the top really brings, by an amount
  not measured; flat timing, which reads the way's netlist, covers that
  direction and passes (doc/handoff.rst).
- The top's placement, tree and routing read the way's model at an ideal
  edge, about 10 ps short on each of the way's clock-to-output arcs, and the
  ECO stage makes up the difference with Vt swaps (290 in release 1.1). A
  top built from placement on the 50 ps model missed by 33 ps at global
  route on a port path (run `way_model_clock_slew_gr`); that path was not
  worked further.
- The margins of release 1.1 are thin: setup +5.0 ps and hold +1.5 ps at
  the top, hold +1.1 ps in flat timing, and 3.8 ps of slew at the ways'
  `clk` pins (doc/integration.rst, Margins and open items). The release that raises them is deferred, and the review findings
  for it (14 to 17 in doc/design_review.rst) are not covered.

## Documents

The design is described in [doc/plan.rst](doc/plan.rst) (units, pipeline,
ordering, floorplan, clocking, RTL freeze) and its ports, registers and
request rate in [doc/interface.rst](doc/interface.rst). The design review and
the test or run that covers each finding are in
[doc/design_review.rst](doc/design_review.rst), the ordering models in
[doc/ordering_model.rst](doc/ordering_model.rst), the timing constraints in
[doc/constraints.rst](doc/constraints.rst), the project's own checks in
[doc/checks.rst](doc/checks.rst), the views for chip integration in
[doc/handoff.rst](doc/handoff.rst), and the notes for the engineer who places
the engine on the chip, with each target's margin, in
[doc/integration.rst](doc/integration.rst). Every run that decided something
has a record in `runs/`, with the table of runs in `runs/runs.csv` and
sign-off's figures in `runs/signoff.csv`.

`BANKS` is 6, chosen at the first synthesis to bring the engine nearest the
planned 101,000 cells (doc/plan.rst, Choice of BANKS). The engine therefore
holds 6,144 sessions in 49 macros rather than the 4,096 sessions and 33 macros
of the planned four banks.

## Tools

The flow needs the tools of an ASIC workstation with the ASAP7 kit of
OpenROAD-flow-scripts under `$FLOW_HOME`: Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, Python 3 with pytest, and `rumur` for the ordering models.
Sign-off is the `signoff` command, configured in `signoff/` for each level;
only its verdict `SIGNOFF PASS` counts as signed off.

The project's own checks cover what sign-off does not measure, on the final
netlists and layouts (`checks/`, `flow/check_floorplan*.tcl`, listed in
[doc/checks.rst](doc/checks.rst) with the bad input each was seen to fail
on): the memory-path rules, MBIST at speed on every macro with injected
faults read back by config packet, a four-state Icarus run in which no
control output is unknown after reset, a scan flush through every chain,
the floorplan and scan targets, the reserved M6 bands across the engine on the
top's routed DEF, signal and supply shapes, each SRAM's power in the sign-off run against
its full-load estimate, and flat timing across both levels with the clock
balance between them (`make -j6 check-flat-timing`, with OpenSTA's `sta`).
`make signoff` runs them after both sign-off runs.

## Use

    make ci                 # what CI runs (the test command)
    make bench              # the testbench on the RTL, every run
    make model              # the Murphi ordering models (not in CI)
    make place-ste_way      # the way partition to placement
    make final-ste_way      # the way to GDS, then views-ste_way for its views
    make final-ste          # the top to GDS, on the way's views
    make signoff-function   # signoff on the sources: lock, design, bench, mutants, coverage
    make signoff            # every level to GDS, both sign-off runs, the own checks and the hand-off
    make mode-timing-ste    # each sign-off mode on the top's final database, as the flow reads it
    make handoff            # the views for chip integration (after a sign-off run)

`make ci` runs the reference-model tests, the unit tests, signoff's function
checks at both levels (with mutants and coverage), the way's flow through global placement with its
constraint, macro and supply checks, the floorplan and scan check on the placed
way, and `signoff run --early` at both levels. It ends with a line
`N passed, N failed`.

### Hand-off

`make handoff` writes the views for chip integration into
`build/handoff/ste` and `build/handoff/ste_way`: the GDS (the top's with the
ways merged), the LEF abstract, Liberty at the slow, fast and typical
corners, the final netlist with and without supplies, sign-off's SPEF at each
corner, one standalone SDC per mode, and a `MANIFEST.txt` with each file's
sha256, size, run (`HANDOFF_RUN`, the commit by default) and commit. It reads
the final databases and the parasitics of a sign-off run, so `make signoff`
runs it last and counts it in its tally, and it fails with the name of any
view it cannot write. The SRAMs are empty cells in the GDS, since the kit has
no layout for them. The views are described in
[doc/handoff.rst](doc/handoff.rst) and were read back from the
`clean_fc7ef51` layouts (runs/handoff_readback.rst). They were last built
by `make signoff` in `clean_41ab63f` (runs/clean_41ab63f.rst). The way's
Liberty views in the hand-off are its models at a 50 ps clock edge, which
the top was signed off on (doc/handoff.rst).
