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

The picture is the routed top of run `top_r15` (470.7 x 310.7 um) after its
ECO, drawn by `make routed-image-ste`: the four ways as their abstracts (red,
with their supply pins) around the 48 um spine, and the top's routing in tan.

## Status

**The way is signed off. The top is not, and so the engine is not.** The
figures below come from commit `709b7ba` (flow and RTL) and the runs named in
the table; each run has a record in `runs/`.

- `ste_way` is SIGNOFF PASS with 28 checks (run `r15_way_signoff` on commit
  `b97fc6c`, beside the limits, so the lock check ran; the later commits
  change only the top's ECO steps and the documents). Its layout is that of `way_r11`, rebuilt
  byte-identical from a clean checkout in `clean_fc7ef51`.
- `ste` in run `top_r15` (runs/top_r15.rst) is SIGNOFF FAIL: setup misses by
  24.5 ps and hold by 7.6 ps, two port registers are 6.5 ps over the port-skew
  limit, and detailed routing left two M6 shorts at the ways' east edge
  (routing and LVS); 24 checks passed, among them the static drop (1.59%),
  slew, DRC, the bench with the peak rate, mutants, coverage and the goals.
  The run failed rather than stood open because `signoff/pending` did not
  yet list these misses, and still listed the drop, which now passes; the
  rows now match the run.
- The previous run `top_r14` (the same flow on the RTL before the eleventh
  response place) met setup by 4.4 ps with no slew pin over in a sign-off
  preview, with hold -8.8 ps and a drop of 2.05%; between the two runs the
  setup verdict moved by about 30 ps with the placement.
- The RTL has had five changes since its freeze at commit `f50b8c8`, each
  logged with its reason in doc/plan.rst (RTL freeze); the latest gives the
  response FIFO 11 places for the peak rate (runs/peak_rate.rst).
- `make ci` passes on commit `1ca9047` in a fresh clone with an empty HOME
  (6 passed, 0 failed, 12.5 minutes).
- No clean-checkout `make signoff` has been run on this commit; the last one
  was `clean_fc7ef51` (runs/clean_fc7ef51.rst). Release 1.0 has not been
  made.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Peak rate, lookup burst | 1000 per 1,000 cycles | 1000 | bench `test=basic` in `top_r15_signoff` | yes |
| Sustained rate, 85% lookups, aging on | at least 750 per 1,000 cycles | 814 | bench `test=workload` in `top_r15_signoff` | yes |
| Lookup latency | at most 13 edges | 12 edges | bench `test=workload` | yes |
| Mutants caught | 85% of 30, 70% of 20 | both levels within the bars; top survivors 90, 92, 102 and 104, way 17 and 21 (doc/checks.rst) | `top_r15_signoff`, `r15_way_signoff` | yes |
| Coverage, lines and branches | 90% | passed at both levels | `top_r15_signoff`, `r15_way_signoff` | yes |
| Setup and hold, way | 0 ps in every mode at both corners | +5.7 ps and +5.3 ps | `r15_way_signoff` | yes |
| Static drop, way | 0.5% | 0.436% | `r15_way_signoff` | yes |
| Slew, clock slew, routing, DRC and LVS, way | kit and Liberty limits, 60 ps clock slew | all pass | `r15_way_signoff` | yes |
| Setup, top | 0 ps in every mode at both corners | -24.5 ps at the slow corner in func and mbist, 63 endpoints (`u_hash.rows` into `u_ingress.head_entry`); +4.4 ps in `top_r14` | `top_r15_signoff` | no |
| Hold, top | 0 ps | -7.6 ps (slow) and -5.4 ps (fast) in every mode, scan paths into the response FIFO's entries | `top_r15_signoff` | no |
| Port skew, top | 44.45 ps | 50.9 ps on two port registers that the tree stage clocks later | `top_r15_signoff` | no |
| Slew, top | 0.32 ns | none over (worst net 311 ps) | `top_r15_signoff` | yes |
| Static drop, top | 2.0% | 1.48% VDD, 1.59% VSS (2.39% and 2.20% in `clean_a867d00`) | `top_r15_signoff` | yes |
| Static drop, engine (way + top) | 2.5% per rail | VDD 0.437% + 1.48% = 1.92%, VSS 0.411% + 1.59% = 2.00% | `r15_way_signoff`, `top_r15_signoff` | yes |
| Routing and LVS, top | no fault | two M6 shorts at the east edge of `u_way0` and `u_way1` | `top_r15_signoff` | no |
| DRC, top | kit deck | passes | `top_r15_signoff` | yes |
| Flat timing, both levels | 0 ps in every mode and corner | shift passes (+17.5 and +4.2 ps hold); func and mbist miss on the paths above | `check-flat-timing` on `top_r15` | no |
| Clock balance, ways against spine | within 100 ps | -1.7 to 38.5 ps | `check-flat-timing` on `top_r15` | yes |
| Scan chains | 40 chains of at most 800 | 40 chains of 447 to 762, flushed | `check-sim` on `top_r15` | yes |
| Four-state reset, top | no control output unknown | known at 318 of 318 edges | `check-sim` on `top_r15` | yes |
| MBIST at speed, every macro | failing macro and address by config read | 49 of 49 macros, and an injected fault in each of two engines found | `check-mbist-macros`, `check-mbist-fault` on `top_r15` | yes |
| Memory-path rules | no gate after read data, one 2:1 mux ahead of inputs | pass at both levels | `check-memory-paths-*` on `top_r15` | yes |
| Reserved M6 bands over the ways | none of the top's signal routing | 0 shapes in 20 bands | `check-m6-bands-ste` on `top_r15` | yes |
| Outline | way at most 29,000 um2, top at most 146,500 um2 | 28,904 and 146,215 um2 | `r15_way_signoff`, `top_r15_signoff` | yes |
| Way utilization, placed | 53% | 53% | `check-floorplan-ste_way` | yes |
| Channels between ways | at most 10 um | 5.76 um | `check-floorplan-ste` | yes |
| SLVT share | at most 25% of cells | way 6.4%, top 15.5% | final stage reports of `top_r15` | yes |
| Top placement, rebuilt | identical from one commit | three placements byte-identical | `top_repeat_place` (runs/top_repeatability.rst) | yes |

## Open items

Each is a row of `signoff/pending` unless said otherwise; run records give
the paths and causes.

- Setup at the top, -24.5 ps in func and mbist at the slow corner, on the
  hash rows into the ingress head's advance through the lock compare. The
  same path missed by 19.8 ps in `top_r12` and met in `top_r14`, so
  placement moves it by about 30 ps and the flow needs that much margin on
  it, or a logged RTL change that cuts the compare from the advance
  (runs/top_r15.rst).
- Port skew at the top, 50.9 ps against 44.45 ps: the tree stage's later
  clock for registers that miss setup (`flow/cts_skew.tcl`) took an ingress
  head register 51 ps past the mean arrival. It must hold port registers to
  the port-skew limit.
- Hold at the top, -7.6 ps (slow) and -5.4 ps (fast), on scan paths into the
  response FIFO's entries. Detailed routing took up to 33 ps from hold paths
  that global route had left 10 ps clear, and the ECO's Vt swaps for hold
  (runs/top_eco_hold.rst) left 35 endpoints; the global-route margin on scan
  paths has to grow.
- Two M6 shorts at the ways' east edge in `top_r15` (routing and LVS). The
  top's ECO keeps every wire, and rerouting four nets in the routed top
  started a pass over the whole block (465 markers) and was stopped. The
  route stage must clear its own markers before the ECO.
- Flat timing fails on the same setup and hold paths (own check, row
  `flat_timing`); shift, the scan-input proof and the clock balance pass.
- Mutant 104 of the top survives in `top_r15_signoff`, within the bars, and
  has no test yet (doc/checks.rst).
- The way's ECO stage still strips the escapes from net names that a fault
  names before looking them up; the nets near a fault are routed again by
  their position, so no fault has been missed for it, but the lookup itself
  is wrong (not a `signoff/pending` row). Looking the name up as written
  first changed the way's routed database in a trial run of the stage on
  `way_r11`'s route, so the fix waits for the next way run
  (runs/eco_pin_names.tcl).
- The closing run, one `make signoff` from a fresh clone with an empty build,
  has not been made on this commit, and neither has release 1.0
  (`signoff run --release`).
- `make signoff` runs sign-off with `--record`, under which the record check
  reads N/A.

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
from `top_r15` and its sign-off run (runs/top_r15.rst).
