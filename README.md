# Neepawa-STE

Neepawa-STE is the session table engine of a stateful router chip. One engine
holds 6,144 IPv4 sessions in a four-way cuckoo hash table and accepts one
lookup, insert or delete per cycle at 1.125 GHz in ASAP7. It is built as a
top level `ste` (ingress, keyed hash, lock table, displacement walk, aging and
bulk-delete scanner, NAT port allocator with its bitmap SRAM) around four
copies of one hardened partition `ste_way`, one per cuckoo way, each with six
banks of a 256 x 128 key SRAM and a 256 x 64 result SRAM. The engine has 49
SRAM macros, memory BIST at speed on every macro, and 40 scan chains.

![ste routed](doc/images/ste_routed.png)

The picture is the routed top of run `clean_d7a4217` (470.7 x 310.7 um),
whose final DEF `clean_41ab63f` rebuilt byte for byte,
drawn by `make routed-image-ste`: the four ways as their abstracts (red,
with their supply pins) around the 48 um spine, and the top's routing in tan.

## Status

**This is release 1.1 (git tag `v1.1`). Both levels are SIGNOFF PASS from
a clean checkout and again under `signoff run --release`, every own check
passes, and the hand-off views are built.** The figures below come from the
clean-checkout run `clean_41ab63f`: one `make -j2 signoff` from a fresh
clone of commit `41ab63f` with an empty build folder, which ended with
`signoff: 0 steps failed` (runs/clean_41ab63f.rst). The release commit
differs from `41ab63f` only in this README, `doc/` and `runs/`; of these the
build and sign-off read only `runs/signoff.csv`, whose figures the record
check compares, and which that run left as it was.

Release 1.1 differs from release 1.0 (tag `v1.0`, run `clean_d7a4217`) in
the way's ECO stage alone: the nets that a router fault report names are
now looked up as the report writes them, escapes included
(`flow/eco_names.tcl`, runs/eco_net_names.txt). In `clean_41ab63f` that
changed no layout: the one faulted net was already among the nets that the
stage routes again round each fault, and both levels' final DEF, netlists
and timing views are byte-identical to `clean_d7a4217`'s, with every
sign-off figure the same.

- `ste_way` is SIGNOFF PASS with 28 checks in that run, the lock check
  included, and SIGNOFF PASS with 29 under `signoff run --release`.
- `ste` is SIGNOFF PASS with 29 checks in that run, and SIGNOFF PASS with 30
  under `signoff run --release`: setup +5.04 ps at the slow corner in func
  and mbist, hold +1.53 ps at the fast corner, port skew 25.0 ps.
- Flat timing across both levels passes all six runs (setup +5.0 ps, hold
  +1.1 ps). Sign-off reads the way as a model written at a 50 ps clock
  edge, and the top's ECO stage closes against that model with 290 Vt
  swaps (runs/way_model_clock_slew.rst). The top's placement, tree and
  routing read the model written at an ideal edge; a top rebuilt from
  placement on the 50 ps model missed by 33 ps at global route.
- The hand-off views are built at both levels (13 views each).
- `make ci` passes on commit `c6288b0`, which differs from the release
  commit only in this README and `runs/runs.csv`, in a fresh clone with an
  empty HOME (6 passed, 0 failed, 19 minutes with `SIGNOFF_CORES=4`); it
  passed on `41ab63f` beside the clean run too.
- The top's placement and tree stage repeat exactly between builds of one
  commit, and across `clean_07c28aa`, `clean_d7a4217` and `clean_41ab63f`,
  whose flows differ only after routing (runs/top_repeatability.rst,
  runs/clean_41ab63f.rst).
- `make signoff` runs sign-off with `--record`, under which the record check
  reads N/A; under `--release` it ran and passed.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Peak rate, lookup burst | 1000 per 1,000 cycles | 1000 | bench `test=basic` in `clean_41ab63f` | yes |
| Sustained rate, 85% lookups, aging on | at least 750 per 1,000 cycles | 814 | bench `test=workload` in `clean_41ab63f` | yes |
| Lookup latency | at most 13 edges | 12 edges | bench `test=workload` in `clean_41ab63f` | yes |
| Mutants caught | 85% of 30, 70% of 20 | top 100% and 80%, way 93% and 100%; survivors top 90, 92, 102 and 104, way 17 and 21, each with its reason (doc/checks.rst) | `clean_41ab63f` | yes |
| Coverage, lines and branches | 90% | top 99.6% and 99.4%, way 100% | `clean_41ab63f` | yes |
| Setup and hold, way | 0 ps in every mode at all three corners | +5.7 ps and +5.3 ps | `clean_41ab63f` | yes |
| Static drop, way | 0.5% | 0.436% VDD, 0.411% VSS | `clean_41ab63f` | yes |
| Slew, clock slew, routing, DRC and LVS, way | kit and Liberty limits, 60 ps clock slew | all pass | `clean_41ab63f` | yes |
| Setup, top | 0 ps in every mode at all three corners | +5.04 ps at the slow corner in func and mbist (`u_ingress.head_entry[142]` into `u_hash.rows[28]`); +107.5 ps typical, +156.1 ps fast; outputs +22.1 ps (`test_scan_out[24]`) | `clean_41ab63f` | yes |
| Hold, top | 0 ps | +1.53 ps (fast, `req_data[3]` into the skid word), +29.5 ps (slow) | `clean_41ab63f` | yes |
| Port skew, top | 44.45 ps | 25.0 ps | `clean_41ab63f` | yes |
| Slew and clock slew, top | 0.32 ns, 60 ps; 50 ps at the ways' `clk` pins | 312.8 ps (fast), 40.8 ps; 46.2 ps at the ways' `clk` pins (slow) | `clean_41ab63f` | yes |
| Static drop, top | 2.0% | 1.53% VDD, 1.62% VSS | `clean_41ab63f` | yes |
| Static drop, engine (way + top) | 2.5% per rail | VDD 0.436% + 1.53% = 1.97%, VSS 0.411% + 1.62% = 2.03% | `clean_41ab63f` | yes |
| Routing and LVS, top | no fault | clean after 7 router passes; LVS passes | `clean_41ab63f` | yes |
| DRC, top | kit deck | passes | `clean_41ab63f` | yes |
| Flat timing, both levels | 0 ps in every mode and corner | all six runs pass: setup +5.0 ps (slow, func and mbist), `u_way3/ret_valid` into `u_collect.col_bank[0]` +20.7 ps, hold +1.1 ps (fast), shift hold +7.4 ps | `check-flat-timing` in `clean_41ab63f` | yes |
| Clock balance, ways against spine | within 100 ps | -7.1 to 24.9 ps | `check-flat-timing` in `clean_41ab63f` | yes |
| Scan chains | 40 chains of at most 800 | 40 chains of 447 to 762, flushed | `check-sim` in `clean_41ab63f` | yes |
| Four-state reset, top | no control output unknown | known at 318 of 318 edges | `check-sim` in `clean_41ab63f` | yes |
| MBIST at speed, every macro | failing macro and address by config read | 49 of 49 macros, and an injected fault in each of two engines found | `check-mbist-macros`, `check-mbist-fault` in `clean_41ab63f` | yes |
| Memory-path rules | no gate after read data, one 2:1 mux ahead of inputs | pass at both levels | `check-memory-paths-*` in `clean_41ab63f` | yes |
| Reserved M6 bands over the ways | none of the top's signal routing | 0 shapes in 20 bands | `check-m6-bands-ste` in `clean_41ab63f` | yes |
| Outline | way at most 29,000 um2, top at most 146,500 um2 | 28,904 and 146,215 um2 | `clean_41ab63f` | yes |
| Channels between ways | at most 10 um | 5.76 um | `check-floorplan-ste` in `clean_41ab63f` | yes |
| SLVT share | at most 25% of cells | way 6.4%, top 12.9% | final stage reports of `clean_41ab63f` | yes |
| Rebuilt top | identical from one commit | placement, tree and global route identical in two builds | `top_r16` and `clean_d79d5ab` (runs/top_repeatability.rst); placement and tree again in `clean_07c28aa`, `clean_d7a4217` and `clean_41ab63f` | yes |

## Open items

Nothing is in `signoff/pending`. Weaknesses found by reading the design and
its runs, which no check fails:

- The way's timing model holds at one clock edge, 50 ps. It is conservative
  for the clock-to-output arcs and the hold checks at the way's inputs at any
  edge up to 50 ps, but by reasoning the setup checks at the way's inputs
  read better than at the faster edges the top really brings (34 to 46 ps at
  the slow corner), by an amount not measured; flat timing, which reads the
  way's netlist, covers that direction and passes (doc/handoff.rst).
- The top's placement, tree and routing read the way's model at an ideal
  edge, about 10 ps short on each of the way's clock-to-output arcs, and the
  ECO stage makes up the difference with Vt swaps (290 in this run). A top
  built from placement on the 50 ps model missed by 33 ps at global route
  on a port path (run `way_model_clock_slew_gr`); that path was not worked
  further.
- The margins are thin: setup +5.0 ps and hold +1.5 ps at the top, hold
  +1.1 ps in flat timing, and 3.8 ps of slew at the ways' `clk` pins
  (doc/integration.rst, Margins and open items).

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
the floorplan and scan targets, the reserved M6 bands over the ways on the
top's routed DEF, each SRAM's power in the sign-off run against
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
