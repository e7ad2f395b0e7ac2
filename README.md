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

The first picture is the routed way of run `way_r9` (`ste_way`, 209.1 x
138.2 um, six bank columns with the pins on the east edge, M6 in tan between
the chip bus bands), drawn before fill by the commands of
`make routed-image-ste_way`; the second is the
top of run `top_grid_ways` after its ECO (470.7 x 310.7 um), with the four
ways drawn as their abstracts (red, the supply pins in 10.8 um pieces) around
the 48 um spine and the top's routing in tan, by `make routed-image-ste`.

The design is described in [doc/plan.rst](doc/plan.rst) (units, pipeline,
ordering, floorplan, clocking) and its ports and registers in
[doc/interface.rst](doc/interface.rst). The design review and the test or run
that covers each finding are in [doc/design_review.rst](doc/design_review.rst),
the ordering models in [doc/ordering_model.rst](doc/ordering_model.rst) and the
timing constraints in [doc/constraints.rst](doc/constraints.rst).

## Status

**The design is not signed off.** This pass rebuilt the way, and the top
waits for its rebuild on that way.

- Way (runs/way_r7.rst). The M5 grid is laid per column, the SRAM pin edges
  have routing keep-outs, each SRAM clock pin has a buffer of its own, slew
  is repaired before hold at global route, and clock gates are split at the
  gaps between bank strips. Run `way_r8`'s sign-off run passed routing, the
  static drop (0.438% VDD, 0.409% VSS against 0.5%) and slew (0.311 ns
  worst), where the clean build's run had failed them. It missed setup by
  2.5 ps on 2 endpoints and clock slew on 60 pins of the mask and value
  gates' leaves. Run `way_r9`, with those gates split at the gaps between
  bank strips, passed setup (+5.9 ps), hold (+5.3 ps), slew (0.273 ns
  worst), the drop (0.437% VDD, 0.411% VSS), the clocks (22.9 ps worst
  clock slew), gatesim and DRC, 24 checks in all. Its sign-off run is FAIL on one net that shorts bank 3's
  result SRAM supply row from a via inside the macro (routing and LVS), and
  on the stale pending row of the clocks, which now pass. A last run,
  `way_r10`, repeated only the ECO stage with M5 closed around that fault;
  its first round left the fault in place, and it was stopped unfinished.
  The build keeps `way_r9`'s layout.
- Top. Its last layout is still run `top_grid_ways` on the clean build's way
  (runs/top_grid_ways.rst), whose sign-off run was OPEN with 25 checks
  passing (open: slack, clocks, electrical, levels). The top's RTL and flow
  have changed since: the config registers' load enables
  (runs/config_load_enables.rst), a walk bug fixed (runs/walk_scan_race.rst),
  one reset register per way, and way views that state the 80 ps edge their
  arcs assume (runs/way_input_slew.rst). Study `top_pin_slew`, judged at
  global route on the clean build's way, had the config registers at
  +15.6 ps and every way pin within 80 ps (runs/top_pin_slew.rst).
- The own checks were last run on `top_grid_ways`: they pass except flat
  timing's setup at the slow corner and the clock balance of three ways.
- `make ci` passes locally on commit `8558366` (6 passed, 0 failed).

**The RTL is frozen at commit `f50b8c8`** (doc/plan.rst, RTL freeze), with
four changes since, each recorded there with its reason: the lock table's
rows load off the late allocation strobe, the config clock gates and the
config registers take the write status reduced for their addresses (both
proven equivalent, runs/config_gate_enables.rst and
runs/config_load_enables.rst), and a displacement walk takes its victim's
SCAN return while the victim's READ still waits for a grant
(runs/walk_scan_race.rst), which fixes a session that could survive a bulk
delete.

The figures in the table below come from `top_grid_ways` for the top and
from the way's runs of this pass for the way, and otherwise from the runs
named. Every miss is also listed in `signoff/pending`.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Lookup latency | at most 13 edges | 12 edges | bench `test=workload` | yes |
| Sustained rate, 85% lookups, aging on | at least 750 per 1,000 cycles | 790 (seed 1) on the RTL of `82c0966`; 790 to 792 (seeds 1 to 5) on the frozen RTL | bench `test=workload` | yes |
| Mutants caught | 85% of 30, 70% of 20 | top 28/30 and 17/20, way 28/30 and 20/20; the five survivors are listed with reasons in doc/checks.rst | top's sign-off on the sources at `5eeac36`, `way_r8_signoff` | yes |
| Coverage, lines and branches | 90% | top 99.6% and 99.4%, way 100% | `top_grid_ways_signoff2`, `clean_way_signoff2` | yes |
| Setup and hold, way, routed | 0 ps in every mode at both corners | +5.9 ps and +5.3 ps (54 of 54 items) | `way_r9_signoff` | yes |
| Setup, top, placed | -45 ps goal at placement | +1.9 ps | `top_gate_enables_step2` | yes |
| Setup, top, clock tree built | 0 ps | -38.9 ps (south-east way's scan outputs; its clock is hung 97 ps late) | `top_gate_enables_step2` | no |
| Top global route | no overflow | 0 after 3 extra iterations, -16.8 ps | `top_route_spine48` | yes |
| Top detailed route | no router faults | none after 7 passes (95 min); -66.1 ps and +4.3 ps in the flow, outputs with 40 ps of flow margin | `top_grid_ways` | yes |
| Setup and hold, top, routed | 0 ps in every mode at both corners | setup -33.6 ps (config registers' load enables, func), -22.6 ps (`u_way2`'s scan output to its port) and -20.1 ps (hash rows into the ingress head, mbist) at the slow corner; hold +1.9 ps | `top_grid_ways_signoff2` | no |
| Top layout, sign-off | no fault beyond a stock block's | DRC, routing and LVS pass | `top_grid_ways_signoff2` | yes |
| Static IR drop, top | 2.0% | 1.56% VDD, 1.57% VSS, with the ways' power counted (5.91% in `clean_signoff`) | `top_grid_ways_signoff2` | yes |
| Slew, top | 0.32 ns | 0.344 ns on 3 pins (slow) | `top_grid_ways_signoff2` | no |
| Clock tree, top | port skew within 44.45 ps, clock slew 60 ps | 52.3 ps on 2 secret registers; 64.3 ps on 3 secret register clock pins (typical) | `top_grid_ways_signoff2` | no |
| Flat timing, both levels, every mode and corner | 0 ps | hold passes in all six runs (1.8 ps the least); setup -51.1 ps (a scan input into `u_way0`), -32.2 ps (`u_way2` to its scan port), -12.6 ps (`ret_valid` into the collect stage), slow corner, func and mbist | `top_grid_ways` | no |
| Clock balance, ways against spine | within 100 ps | `u_way1` to `u_way3` 105.3 to 113.3 ps later (slow corner) | `top_grid_ways` | no |
| Scan flush, whole engine | 40 chains of at most 800 | 40 chains of 447 to 750, flushed | `check-scan-ste` on `top_grid_ways` | yes |
| Four-state reset, top | no control output unknown | known at 318 of 318 edges | `check-fourstate-ste` on `top_grid_ways` | yes |
| MBIST at speed, every macro, netlist | failing macro and address by config read | 49 of 49 macros found at their macro and address on the final netlists; sign-off's gate-level runs pass from every start state | `check-mbist-macros` on `top_grid_ways`, `top_grid_ways_signoff2` gatesim | yes |
| Scan flops per level | 8 chains of at most 800 | way 8 chains of 447 to 448 (flushed), top 5,994 flops | `check-scan-ste_way`, `top_rtl_timing` | yes; see the scan row of the top |
| Way utilization, placed | 53% | 53% | `way_r4_route` | yes |
| Channels between ways | at most 10 um | 5.76 um | floorplan | yes |
| SLVT share | at most 25% of cells | way 6.3%, top 15.3% | `clean_way_eco`, `top_grid_ways` | yes |
| Reserved M6 bands over the ways | none of the top's signal routing | 0 shapes in 20 bands | `check-m6-bands-ste` on `top_grid_ways` | yes |
| Static IR drop, way | 0.5% (its share of 2.5%) | 0.438% VDD, 0.409% VSS (0.932% and 0.900% in `clean_way_signoff`); passes in `way_r9_signoff` too | `way_r8_signoff` | yes |
| Slew, way, slow corner | 0.32 ns | 0 pins over, 0.311 ns worst (70 pins over in `clean_way_signoff`) | `way_r8_signoff` | yes |
| Clock slew, way, typical corner | 60 ps | 22.9 ps worst (172 ps on 60 pins in `way_r8_signoff`) | `way_r9_signoff` | yes |
| Router faults, way | none | one M4 short to bank 3's result SRAM supply row (sign-off's routing and LVS checks); `way_r8` had none in sign-off | `way_r9_signoff` | no |
| DRC and LVS, way | kit deck | DRC passes; LVS fails on that short (both passed in `way_r8_signoff`) | `way_r9_signoff` | no |
| Memory-path rules, way | no gate after read data, one 2:1 mux ahead of inputs | pass on the routed netlist | `check-memory-paths-ste_way` | yes |
| Memory-path rules, top | the same | pass on the final netlist | `check-memory-paths-ste` on `top_grid_ways` | yes |
| SRAM power against the full-load estimate | at least 3.0 and 2.0 mW | way: 12 macros, lowest 1.06 times; top: the NAT SRAM at 1.59 times | `check-macro-power-ste_way` and `check-macro-power-ste` on the runs of `top_grid_ways` | yes |

`BANKS` is 6, chosen at the first synthesis to bring the engine nearest the
planned 101,000 cells (doc/plan.rst, Choice of BANKS). The engine therefore
holds 6,144 sessions in 49 macros rather than the 4,096 sessions and 33 macros
of the planned four banks.

Open items, in the order we expect to work them:

- The top's rebuild on the new way, with `make signoff`. It carries every
  top change since `top_grid_ways` (Status above), and the flat timing and
  clock balance follow from it.
- The way's last fault: the broadcast result write data reaches bank 3's
  result SRAM pins in an M6 band from a via on M5 inside the macro. Neither
  the 0.3 um keep-out at global route nor the ECO's closure of M5 around the
  fault moved it (runs/way_r7.rst). The pin's access from the strip side, on
  M4 in a band where the strip has no other horizontal layer, is the next
  thing to read.
- The clock balance and the scan ports: the tree hangs each way's clock on
  the trunk buffer nearest its target, and none is early enough
  (runs/top_way_clock_chains.rst). From a clock port on the south edge, no
  buffer chain on M4 to M6 reaches the north ways' pins near the 93 ps that
  they need. A later register tree at the top, a clock trunk on M7, or the
  way's clock pin moved to the south end of its pin edge are the candidates.
  Any change to `flow/cts.tcl` also rebuilds the way from its tree stage.
- The secret registers' port skew (52.3 ps) and clock slew (64.3 ps), all
  behind their clock gates.
- The way's test-port budgets: the top brings scan inputs to the two west
  ways up to 64 ps after the way's 600 ps, and to the ways as early as
  28 ps before the way's reference at the fast corner
  (runs/way_input_slew.rst). Only flat timing covers both, and its hold runs
  pass.
- The ECO stage has no slew repair: `repair_design` stopped there with
  RSZ-0074 (runs/way_r7.rst), so slew is repaired at global route only.
- `make signoff` runs sign-off with `--record`, under which the record check
  reads N/A. A plain run of each level is needed to compare the figures
  against `runs/signoff.csv`.
- The top's ECO with new wires (`ECO_REROUTE` = 1 in `flow/flow.mk`), which
  also repairs hold and slew (3 pins over the limit now).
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
