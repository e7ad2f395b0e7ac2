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

The first picture is the routed way of run `way_r11` (`ste_way`, 209.1 x
138.2 um, six bank columns with the pins on the east edge, M6 in tan between
the chip bus bands), drawn before fill by the commands of
`make routed-image-ste_way`; the second is the
top of run `top_r11` after its ECO (470.7 x 310.7 um), with the four
ways drawn as their abstracts (red, the supply pins in 10.8 um pieces) around
the 48 um spine and the top's routing in tan, by the commands of
`make routed-image-ste`.

The design is described in [doc/plan.rst](doc/plan.rst) (units, pipeline,
ordering, floorplan, clocking) and its ports and registers in
[doc/interface.rst](doc/interface.rst). The design review and the test or run
that covers each finding are in [doc/design_review.rst](doc/design_review.rst),
the ordering models in [doc/ordering_model.rst](doc/ordering_model.rst) and the
timing constraints in [doc/constraints.rst](doc/constraints.rst).

## Status

**The way is signed off; the top is not.**

- Way: run `way_r11` is SIGNOFF PASS with 28 checks (`way_r11_signoff2`,
  runs/way_r11.rst): setup +5.7 ps, hold +5.3 ps, DRC, LVS, routing, the
  static drop (0.437% VDD, 0.411% VSS against 0.5%), clock slew, gatesim
  and mutants. It is `way_r9` with the ECO stage run again: each of its
  fault rounds now frees every signal net whose pins span a fault, which
  cleared the short at bank 3's result SRAM that `way_r9` kept
  (runs/way_r7.rst for r7 to r10). The ECO stage's own count of router
  faults still reads one short that the written database does not hold
  (signoff/pending, `way_eco_script`).
- Top: run `top_r11` (runs/top_r11.rst) is the first top with each way's
  clock on a chain of its own and the register tree delayed to the ways'
  registers (runs/top_clock_delay.rst). It was placed and routed on
  `way_r9`'s views and streamed with `way_r11`'s GDS and views, which
  differ from `way_r9`'s by about 0.003 ps on the clock arcs; `make`
  rebuilds the top on `way_r11`; that rebuild, `top_r12`, gave the same
  figures, and its sign-off run is SIGNOFF OPEN with 28 checks passing
  (open: ir, slack, both listed in signoff/pending). `top_r11`'s run was
  FAIL with 25 checks passing. The clocks (port skew and clock slew), slew and the levels
  check now pass, and failed only on their pending rows of the last run.
  What is left: the static drop at 2.38% VDD and 2.22% VSS against 2.0%,
  at a cluster of the register tree's buffers in one spine row, and setup
  on the hash rows into the ingress head (-19.8 ps, 11 endpoints), in func
  and mbist. The scan inputs are false paths in func and mbist, where
  `test_scan_en` is held at 0, with a proof in flat timing
  (runs/top_scan_false_path.rst); they had missed setup by 34.5 ps there.
  Flat timing on `top_r12` passes the clock balance (ways 6.5 to 22.3 ps
  after the spine registers, from 105 to 113 ps), hold everywhere, shift
  mode and the scan-input proof, and misses setup by the same 19.8 ps on
  the hash rows. Every other own check passes on `top_r11`'s final
  netlists.
- `make ci` passes locally on commit `8558366` (6 passed, 0 failed); CI
  last passed on an earlier commit.

**The RTL is frozen at commit `f50b8c8`** (doc/plan.rst, RTL freeze), with
four changes since, each recorded there with its reason: the lock table's
rows load off the late allocation strobe, the config clock gates and the
config registers take the write status reduced for their addresses (both
proven equivalent, runs/config_gate_enables.rst and
runs/config_load_enables.rst), and a displacement walk takes its victim's
SCAN return while the victim's READ still waits for a grant
(runs/walk_scan_race.rst), which fixes a session that could survive a bulk
delete.

The figures in the table below come from `top_r11` for the top and
`way_r11` for the way, and otherwise from the runs named. Every miss is also listed in `signoff/pending`.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Lookup latency | at most 13 edges | 12 edges | bench `test=workload` | yes |
| Sustained rate, 85% lookups, aging on | at least 750 per 1,000 cycles | 790 (seed 1) on the RTL of `82c0966`; 790 to 792 (seeds 1 to 5) on the frozen RTL | bench `test=workload` | yes |
| Mutants caught | 85% of 30, 70% of 20 | top 100% of all and 85% of control (17 of 20), way 93.3% (28 of 30) and 100% of control; the five survivors are listed with reasons in doc/checks.rst | `top_r11_signoff`, `way_r11_signoff2` | yes |
| Coverage, lines and branches | 90% | top 99.6% and 99.4%, way 100% | `top_r11_signoff`, `way_r11_signoff2` | yes |
| Setup and hold, way, routed | 0 ps in every mode at both corners | +5.7 ps and +5.3 ps (54 of 54 items) | `way_r11_signoff2` | yes |
| Setup, top, placed | -45 ps goal at placement | +1.9 ps | `top_gate_enables_step2` | yes |
| Setup, top, clock tree built | 0 ps | -13.4 ps (flow, placement parasitics), the ways within 16.1 ps of the registers' mean | `top_r11` | no |
| Top global route | no overflow | 0 overflow, -33.2 ps and +9.5 ps | `top_r11` | yes |
| Top detailed route | no router faults | none after 8 passes (70 min); -25.0 ps and -3.3 ps in the flow after 599 Vt swaps, outputs with 40 ps of flow margin | `top_r11` | yes |
| Setup and hold, top, routed | 0 ps in every mode at both corners | setup -19.8 ps (hash rows into the ingress head) at the slow corner in func and mbist, 11 endpoints, 114.2 ps in all; hold +1.2 ps | `top_r12_scan_false_path` | no |
| Top layout, sign-off | no fault beyond a stock block's | DRC, routing and LVS pass | `top_r11_signoff` | yes |
| Static IR drop, top | 2.0% | 2.38% VDD, 2.22% VSS, at four register-tree buffers in one spine row (1.56% and 1.57% in `top_grid_ways_signoff2`) | `top_r11_signoff` | no |
| Slew, top | 0.32 ns, and 80 ps at the way pins | 0 pins over; the worst way pin 68.8 ps (slow) | `top_r11_signoff` | yes |
| Clock tree, top | port skew within 44.45 ps, clock slew 60 ps | port skew 39.7 ps, clock slew 37.3 ps (52.3 ps and 64.3 ps in `top_grid_ways_signoff2`) | `top_r11_signoff` | yes |
| Flat timing, both levels, every mode and corner | 0 ps | hold passes everywhere (+1.2 ps); shift passes; func and mbist miss setup by 19.8 ps at the slow corner on the hash rows into the ingress head; every path through the ways' edges passes; the scan-input false path's proof passes | `top_r12` | no |
| Clock balance, ways against spine | within 100 ps | 6.5 to 22.3 ps later (105.3 to 113.3 ps in `top_grid_ways`) | `top_r11` | yes |
| Scan flush, whole engine | 40 chains of at most 800 | 40 chains of 447 to 750, flushed | `check-scan-ste` on `top_r11` | yes |
| Four-state reset, top | no control output unknown | known at 318 of 318 edges | `check-fourstate-ste` on `top_r11` | yes |
| MBIST at speed, every macro, netlist | failing macro and address by config read | 49 of 49 macros found at their macro and address on the final netlists, and an injected fault in each of two engines reported at its macro and address; sign-off's gate-level runs pass | `check-mbist-macros` and `check-mbist-fault` on `top_r11`, `top_r11_signoff` gatesim | yes |
| Scan flops per level | 8 chains of at most 800 | way 8 chains of 447 to 448 (flushed), top 5,994 flops | `check-scan-ste_way`, `top_rtl_timing` | yes; see the scan row of the top |
| Way utilization, placed | 53% | 53% | `way_r4_route` | yes |
| Channels between ways | at most 10 um | 5.76 um | floorplan | yes |
| SLVT share | at most 25% of cells | way 6.3%, top 14.8% | `clean_way_eco`, `top_r11` | yes |
| Reserved M6 bands over the ways | none of the top's signal routing | 0 shapes in 20 bands | `check-m6-bands-ste` on `top_r11` | yes |
| Static IR drop, way | 0.5% (its share of 2.5%) | 0.437% VDD, 0.411% VSS (0.932% and 0.900% in `clean_way_signoff`) | `way_r11_signoff2` | yes |
| Slew, way, slow corner | 0.32 ns | 0 pins over, 0.273 ns worst (70 pins over in `clean_way_signoff`) | `way_r11_signoff2` | yes |
| Clock slew, way, typical corner | 60 ps | 22.9 ps worst (172 ps on 60 pins in `way_r8_signoff`) | `way_r11_signoff2` | yes |
| Router faults, way | none | none in sign-off's routing check (`way_r9` had one M4 short to bank 3's result SRAM supply row) | `way_r11_signoff2` | yes |
| DRC and LVS, way | kit deck | both pass | `way_r11_signoff2` | yes |
| Memory-path rules, way | no gate after read data, one 2:1 mux ahead of inputs | pass on the routed netlist | `check-memory-paths-ste_way` on `way_r11` | yes |
| Memory-path rules, top | the same | pass on the final netlist | `check-memory-paths-ste` on `top_r11` | yes |
| SRAM power against the full-load estimate | at least 3.0 and 2.0 mW | way: 12 macros, lowest 1.06 times; top: the NAT SRAM at 1.59 times | `check-macro-power-ste_way` and `check-macro-power-ste` on `way_r11` and `top_r11` | yes |

`BANKS` is 6, chosen at the first synthesis to bring the engine nearest the
planned 101,000 cells (doc/plan.rst, Choice of BANKS). The engine therefore
holds 6,144 sessions in 49 macros rather than the 4,096 sessions and 33 macros
of the planned four banks.

Open items, in the order we expect to work them:

- A whole `make signoff` from a clean checkout at this commit. `top_r11`
  was routed on `way_r9`'s views; its rebuild on `way_r11`'s views
  (`top_r12`, runs/top_r11.rst) gave the same flow figures and the same
  sign-off result (SIGNOFF OPEN, 28 passed; open: ir, slack), but its own
  checks have not run.
- The top's static drop (2.38% VDD, 2.22% VSS against 2.0%) at four buffers
  of the register tree in one spine row (runs/top_r11.rst): padding around
  the large clock buffers at the tree stage, or more M2 rail connections
  there. Any change to `flow/cts.tcl` also reruns the way's tree stage.
- Setup from the hash rows into the ingress head (-19.8 ps, func and mbist,
  11 endpoints), through the row compare and the ingress stall decision,
  with the launch register clocked 73 ps after the capture register
  (runs/top_scan_false_path.rst).
- The ECO stage's fault rounds count a router marker that the written
  database does not hold (signoff/pending, `way_eco_script`); sign-off's
  routing and LVS checks are the measure.
- The ECO stage has no slew repair: `repair_design` stopped there with
  RSZ-0074 (runs/way_r7.rst), so slew is repaired at global route only.
- `make signoff` runs sign-off with `--record`, under which the record check
  reads N/A. The runs of this pass were plain runs, and their record checks
  passed against `runs/signoff.csv`.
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
