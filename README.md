# Neepawa-STE

Neepawa-STE is the session table engine of a stateful router chip. One engine
holds 6,144 IPv4 sessions in a four-way cuckoo hash table and answers one
lookup, insert or delete per cycle at 1.125 GHz in ASAP7. It is built as a
top level `ste` (ingress, keyed hash, lock table, displacement walk, aging and
bulk-delete scanner, NAT port allocator with its bitmap SRAM) around four
copies of one hardened partition `ste_way`, one per cuckoo way, each with six
banks of a 256 x 128 key SRAM and a 256 x 64 result SRAM. The engine has 49
SRAM macros, memory BIST at speed on every macro, and 40 scan chains.

![ste_way routed](doc/images/ste_way_routed.png)

![ste routed](doc/images/ste_routed.png)

The first picture is the routed way of the clean build (`clean_signoff`,
`ste_way`, 209.1 x 138.2 um, six bank columns with the pins on the east
edge), drawn before fill by `make routed-image-ste_way`; the second is the
top of the same build after its detailed route (470.7 x 310.7 um), with the
four ways drawn as their abstracts (red) around the 48 um spine and the
top's routing in tan, by `make routed-image-ste`.

The design is described in [doc/plan.rst](doc/plan.rst) (units, pipeline,
ordering, floorplan, clocking) and its ports and registers in
[doc/interface.rst](doc/interface.rst). The design review and the test or run
that covers each finding are in [doc/design_review.rst](doc/design_review.rst),
the ordering models in [doc/ordering_model.rst](doc/ordering_model.rst) and the
timing constraints in [doc/constraints.rst](doc/constraints.rst).

## Status

**The design is not signed off.** `make signoff` is running from a clean
checkout (run `clean_signoff`, runs/clean_signoff.rst). In it the way has
gone from its RTL to GDS and through a whole sign-off run, whose verdict is
OPEN: setup and hold pass in every mode at both corners, LVS and DRC pass,
and the static drop, the slew and clock slew and one router fault are open.
The top routed without a fault and reached GDS (-52.5 ps setup and +3.3 ps
hold in the flow's own timing, the worst on the configuration's clock-gate
enables). Its sign-off run is FAIL: DRC, routing and LVS pass (the last
two failed only on stale rows of signoff/pending, since removed), and setup,
the static drop (5.9%, now with the ways' power counted), one slew, the
gate-level MBIST fault test from one start state, the levels check on the
way's OPEN verdict and the record of figures fail. The own checks on that build pass except flat timing's setup and the
clock balance of one way (runs/clean_signoff.rst).

**The RTL is frozen at commit `f50b8c8`** (doc/plan.rst, RTL freeze), with
one change since, recorded there with its reason: the lock table's rows load
off the late allocation strobe, which took the hazard compare out of the
top's worst paths (-36.4 ps in `top_signoff`; the clean build's global route
shows the configuration's clock-gate enables as its worst, -23.6 ps).

The figures in the table below come from the clean build where it has
them, and otherwise from the previous pass (`top_eco_swaps`, `top_signoff`,
`top_checks_final`, on the RTL before that change). Every miss is also
listed in `signoff/pending`.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Lookup latency | at most 13 edges | 12 edges | bench `test=workload` | yes |
| Sustained rate, 85% lookups, aging on | at least 750 per 1,000 cycles | 790 (seed 1) on the RTL of `82c0966`; 790 to 792 (seeds 1 to 5) on the frozen RTL | bench `test=workload` | yes |
| Mutants caught | 85% of 30, 70% of 20 | top 27/30 and 16/20 (RTL of `82c0966`), way 27/30 and 20/20 | `signoff-function` | yes |
| Coverage, lines and branches | 90% | top 99.6% and 99.4% (RTL of `82c0966`), way 100% | `signoff-function` | yes |
| Setup and hold, way, routed | 0 ps in every mode at both corners | +8.2 ps and +5.9 ps (54 of 54 items) | `clean_way_signoff` | yes |
| Setup, top, placed | -45 ps goal at placement | +1.9 ps | `top_gate_enables_step2` | yes |
| Setup, top, clock tree built | 0 ps | -38.9 ps (south-east way's scan outputs; its clock is hung 97 ps late) | `top_gate_enables_step2` | no |
| Top global route | no overflow | 0 after 3 extra iterations, -16.8 ps | `top_route_spine48` | yes |
| Top detailed route | no router faults | none after 7 passes; -56.7 ps setup, +3.3 ps hold on extracted wires | `clean_top_route` | yes |
| Setup and hold, top, routed | 0 ps in every mode at both corners | setup -52.5 ps (config clock-gate enables, func), -30.3 ps (hash rows into the ingress head, mbist) and -34.2 ps (a way's scan output to its port) at the slow corner; hold passes everywhere | `clean_signoff` (top's run) | no |
| Top layout, sign-off | no fault beyond a stock block's | DRC, routing and LVS pass | `clean_signoff` (top's run) | yes |
| Static IR drop, top | 2.0% | 5.91% VDD, 5.57% VSS at the north ways, with the ways' power counted (2.01% in `top_signoff`, which counted the top's cells alone) | `clean_signoff` (top's run) | no |
| Slew, top | 0.32 ns | 0.3301 ns on 1 pin (slow) | `clean_signoff` (top's run) | no |
| Flat timing, both levels, every mode and corner | 0 ps | hold passes in every run (14.2 to 28.4 ps across the ways' edges); setup -53.3 ps (config clock-gate enables), -48.0 ps (a scan input into a way), -41.9 ps (a way's scan output to its port), slow corner, func and mbist; mbist at the fast corner not run | `clean_signoff` | no |
| Clock balance, ways against spine | within 100 ps | ways 21.9 to 102.8 ps later (slow corner) | `clean_signoff` | no |
| Scan flush, whole engine | 40 chains of at most 800 | 40 chains of 447 to 750, flushed | `check-scan-ste` on the clean build's final netlists | yes |
| Four-state reset, top | no control output unknown | known at 318 of 318 edges | `check-fourstate-ste` on the clean build's final netlists | yes |
| MBIST at speed, every macro, netlist | failing macro and address by config read | 49 of 49 macros found at their macro and address on the final netlists; sign-off's gate-level run of the fault test fails on the synthesized netlists from one random start state | `check-mbist-macros` on the clean build, `clean_signoff` gatesim | no |
| Scan flops per level | 8 chains of at most 800 | way 8 chains of 447 to 448 (flushed), top 5,994 flops | `check-scan-ste_way`, `top_rtl_timing` | yes; see the scan row of the top |
| Way utilization, placed | 53% | 53% | `way_r4_route` | yes |
| Channels between ways | at most 10 um | 5.76 um | floorplan | yes |
| SLVT share | at most 25% of cells | way 6.3%, top 16.7% | `clean_way_eco`, `clean_top_final` | yes |
| Reserved M6 bands over the ways | none of the top's signal routing | 0 shapes in 20 bands | `check-m6-bands-ste` on the clean build | yes |
| Static IR drop, way | 0.5% (its share of 2.5%) | 0.932% VDD, 0.900% VSS; 0.439% and 0.383% by analysis of a grid variant, not yet built | `clean_way_signoff`, `way_ir_grid` | no |
| Slew, way, slow corner | 0.32 ns | 0.381 ns on 70 pins | `clean_way_signoff` | no |
| Clock slew, way, typical corner | 60 ps | 194 ps on 59 pins | `clean_way_signoff` | no |
| Router faults, way | none | 1 M4 spacing at bank 3's key SRAM (the router's own report lists 3) | `clean_way_signoff` | no |
| DRC and LVS, way | kit deck | both pass | `clean_way_signoff` | yes |
| Memory-path rules, way | no gate after read data, one 2:1 mux ahead of inputs | pass on the routed netlist | `check-memory-paths-ste_way` | yes |
| Memory-path rules, top | the same | pass on the final netlist | `check-memory-paths-ste` on the clean build | yes |
| SRAM power against the full-load estimate | at least 3.0 and 2.0 mW | way: 12 macros, lowest 1.06 times; top: the NAT SRAM at 1.59 times | `check-macro-power-ste_way` on `way_r6_signoff`, `check-macro-power-ste` on `top_signoff` | yes |

`BANKS` is 6, chosen at the first synthesis to bring the engine nearest the
planned 101,000 cells (doc/plan.rst, Choice of BANKS). The engine therefore
holds 6,144 sessions in 49 macros rather than the 4,096 sessions and 33 macros
of the planned four banks.

Open items, in the order we expect to work them:

- The rest of `clean_signoff`: the mbist run of flat timing at the fast
  corner (make was stopped in its flat-timing step at this landing), and the
  top's run again with `--record` and the pending rows brought up to date.
- The top's grid with the ways' power counted (5.9% against 2.0%).
- The gate-level MBIST fault test on the synthesized netlists from start
  state seed1, which reads way 0's faults in the other order.
- The top's setup on the configuration's clock-gate enables (-52.5 ps in
  the flow after the ECO), which the detailed route made 33 ps worse than
  the global route.
- The way's static drop (0.932% against its 0.5% share). The M2 rails run
  unfed for up to 4.9 um at the SRAM halo edges, where the nearest M5 strap
  falls inside the halo; wider M5 straps with one pair at each such edge
  read 0.439% by analysis on a copy of the layout (runs/way_ir_grid_study.rst)
  and have not yet been built and routed.
- The way's slow-corner slew (70 pins), typical-corner clock slew (59 pins)
  and the M4 spacing fault at bank 3's key SRAM, which the ECO stage's rounds
  for faults cleared in a 4-thread test but not at 8 threads
  (runs/way_eco_script.rst).
- The top's ECO with new wires (`ECO_REROUTE` = 1 in `flow/flow.mk`), which
  also repairs hold and slew; at present the top's ECO swaps Vt only and
  reports hold. Its Vt swaps must then be made outside the incremental
  global route, which takes the wires off every net of a swapped cell
  (runs/top_eco.rst).
- The scan output of the south-east way to its port on the north edge
  (-34.2 ps in the clean build's run, -41.9 ps flat) and a scan input into
  the south-west way (-48.0 ps flat): the way's clock-to-output is about
  420 ps and the route across the top about 210 ps, against a 445 ps budget.
- The clock balance, with `u_way1` clocked 102.8 ps after the spine (at
  most 100); a shorter way tree is the next thing to try
  (runs/top_way_clock_chains.rst). Flat timing's hold now passes, with the
  20 ps more margin that the top's flow keeps into the ways
  (doc/constraints.rst).
- Slew on one pin of the top (0.3301 ns).
- The peak rate of one request per cycle is not measured by the bench.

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
    make signoff            # every level to GDS, both sign-off runs and the own checks

`make ci` runs the reference-model tests, the unit tests, signoff's function
checks at both levels (with mutants and coverage), the way's flow through global placement with its
constraint, macro and supply checks, the floorplan and scan check on the placed
way, and `signoff run --early` at both levels. It ends with a line
`N passed, N failed`.
