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
top of the clean-checkout run `clean_fc7ef51` after its ECO (470.7 x 310.7 um), with the four
ways drawn as their abstracts (red, the supply pins in 10.8 um pieces) around
the 48 um spine and the top's routing in tan, by the commands of
`make routed-image-ste`.

The design is described in [doc/plan.rst](doc/plan.rst) (units, pipeline,
ordering, floorplan, clocking) and its ports and registers in
[doc/interface.rst](doc/interface.rst). The design review and the test or run
that covers each finding are in [doc/design_review.rst](doc/design_review.rst),
the ordering models in [doc/ordering_model.rst](doc/ordering_model.rst) and the
timing constraints in [doc/constraints.rst](doc/constraints.rst).
The notes for placing the engine on the chip (pins, port budgets, clock,
reset, power, the M6 bands, test and open items) are in
[doc/integration.rst](doc/integration.rst).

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
- Clean checkout: `make -j2 signoff` ran from a fresh clone of commit
  `fc7ef51` with an empty build (run `clean_fc7ef51`, runs/clean_fc7ef51.rst,
  4 h 06 min): both levels to GDS, both sign-off runs and every own check.
  The way came out byte-identical to `way_r11` and is SIGNOFF PASS again
  (26 checks; lock and record read N/A in the clone). The top is not
  rebuilt bit for bit: from the same inputs its detailed placement mirrored
  one cell more than the working build's `top_r12` did, and every later
  stage differs. The working build has been replaced by the clean build.
- Top: the clean build's top (each way's clock on a chain of its own and the
  register tree delayed to the ways' registers, runs/top_clock_delay.rst)
  routed clean. Its sign-off at `fc7ef51` was FAIL with 24 checks passing:
  crossings failed on the ways' scan inputs, which that commit's false path
  made asynchronous in func and mbist, and electrical on one pin. Commit
  `a867d00` lists those crossings with their proof; the top's sign-off at
  that commit on the same layout (`clean_a867d00`) is SIGNOFF OPEN with 26
  checks passing (open: ir, slack, electrical, each under its row in
  signoff/pending; lock N/A in the clone).
  What is left: setup -8.7 ps at the slow corner in func and mbist
  (`evt_ready` into the event FIFO's head, 10 endpoints), hold -2.8 ps in
  shift at the slow corner on one test-pin path, one pin at 0.326 ns
  against the 0.32 ns slew limit, and the static drop at 2.39% VDD and
  2.20% VSS against 2.0%, at clock buffers crowded round one M5 strap in the
  spine. Moving 29 clock buffers off crowded rail crossings brought the drop
  to 1.64% in a placement study, but routing them again on the routed top
  left 669 router faults, and the step was not taken
  (runs/top_ir_spread.rst). The scan inputs are false paths in func and
  mbist, where `test_scan_en` is held at 0, with a proof in flat timing
  (runs/top_scan_false_path.rst). Flat timing on the clean build passes the
  clock balance (ways -0.6 to 18.5 ps against the spine registers), the
  scan-input proof, and hold but for the same shift path (by less than
  0.1 ps), and misses setup by the same 8.8 ps. Every other own check
  passes on the clean build's final netlists.
- `make ci` passes locally on commit `c5d1d86` (6 passed, 0 failed, in
  13 minutes, with a new empty HOME).

**The RTL is frozen at commit `f50b8c8`** (doc/plan.rst, RTL freeze), with
four changes since, each recorded there with its reason: the lock table's
rows load off the late allocation strobe, the config clock gates and the
config registers take the write status reduced for their addresses (both
proven equivalent, runs/config_gate_enables.rst and
runs/config_load_enables.rst), and a displacement walk takes its victim's
SCAN return while the victim's READ still waits for a grant
(runs/walk_scan_race.rst), which fixes a session that could survive a bulk
delete.

The figures in the table below come from the runs named in it: `clean_fc7ef51`
is the clean-checkout `make signoff` at commit `fc7ef51` (runs/clean_fc7ef51.rst),
and `clean_a867d00` the top's sign-off on the same layout at commit `a867d00`.
Every miss is also listed in `signoff/pending`.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Lookup latency | at most 13 edges | 12 edges | bench `test=workload` | yes |
| Sustained rate, 85% lookups, aging on | at least 750 per 1,000 cycles | 790 (seed 1) on the RTL of `82c0966`; 790 to 792 (seeds 1 to 5) on the frozen RTL | bench `test=workload` | yes |
| Mutants caught | 85% of 30, 70% of 20 | top 100% of all and 85% of control (17 of 20), way 93.3% (28 of 30) and 100% of control; the five survivors are listed with reasons in doc/checks.rst | `clean_fc7ef51` | yes |
| Coverage, lines and branches | 90% | top 99.6% and 99.4%, way 100% | `clean_fc7ef51` | yes |
| Setup and hold, way, routed | 0 ps in every mode at both corners | +5.7 ps and +5.3 ps (54 of 54 items), from a clean checkout | `clean_fc7ef51` (`way_r11_signoff2` the same) | yes |
| Setup, top, placed | -45 ps goal at placement | +1.9 ps | `top_gate_enables_step2` | yes |
| Setup, top, clock tree built | 0 ps | -13.4 ps (flow, placement parasitics) | `clean_fc7ef51` | no |
| Top global route | no overflow | 0 overflow, -45.3 ps and +9.2 ps (-33.2 ps in `top_r12`) | `clean_fc7ef51` | yes |
| Top detailed route | no router faults | none (70 min); -52.8 ps and +1.3 ps in the flow after 826 Vt swaps, outputs with 40 ps of flow margin | `clean_fc7ef51` | yes |
| Setup and hold, top, routed | 0 ps in every mode at both corners | setup -8.7 ps (`evt_ready` into the event FIFO's head) at the slow corner in func and mbist, 10 endpoints, 39.9 ps in all; hold -2.8 ps in shift at the slow corner (`test_scan_in[5]` into an SI pin); `top_r12` missed setup by 19.8 ps and passed hold | `clean_a867d00` | no |
| Top layout, sign-off | no fault beyond a stock block's | DRC, routing and LVS pass | `clean_a867d00` | yes |
| Static IR drop, top | 2.0% | 2.39% VDD, 2.20% VSS, at clock buffers round one M5 strap in the spine; 1.64% and 1.66% with 29 buffers moved in a placement study whose route failed | `clean_a867d00`, `top_ir_spread_study` | no |
| Slew, top | 0.32 ns, and 80 ps at the way pins | one pin over at the slow corner, `_42108_/B` at 0.326 ns (none in `top_r12`); the worst way pin 60.3 ps (typical) | `clean_a867d00` | no |
| Clock tree, top | port skew within 44.45 ps, clock slew 60 ps | port skew 37.5 ps, clock slew 36.9 ps | `clean_a867d00` | yes |
| Flat timing, both levels, every mode and corner | 0 ps | func and mbist miss setup by 8.8 ps at the slow corner (`evt_ready`); shift misses hold by less than 0.1 ps at the slow corner on one test-pin path; hold passes elsewhere (+1.9 ps); the scan-input false path's proof passes | `clean_fc7ef51` | no |
| Clock balance, ways against spine | within 100 ps | -0.6 to 18.5 ps (105.3 to 113.3 ps in `top_grid_ways`) | `clean_fc7ef51` | yes |
| Scan flush, whole engine | 40 chains of at most 800 | 40 chains of 447 to 750, flushed | `check-scan-ste` in `clean_fc7ef51` | yes |
| Four-state reset, top | no control output unknown | known at 318 of 318 edges | `check-fourstate-ste` in `clean_fc7ef51` | yes |
| MBIST at speed, every macro, netlist | failing macro and address by config read | 49 of 49 macros found at their macro and address on the final netlists, and an injected fault in each of two engines reported at its macro and address; sign-off's gate-level runs pass | `check-mbist-macros` and `check-mbist-fault` in `clean_fc7ef51`, and its gatesim | yes |
| Scan flops per level | 8 chains of at most 800 | way 8 chains of 447 to 448 (flushed), top 5,994 flops | `check-scan-ste_way`, `top_rtl_timing` | yes; see the scan row of the top |
| Way utilization, placed | 53% | 53% | `way_r4_route` | yes |
| Channels between ways | at most 10 um | 5.76 um | floorplan | yes |
| SLVT share | at most 25% of cells | way 6.3%, top 15.4% | `clean_way_eco`, `clean_fc7ef51` | yes |
| Reserved M6 bands over the ways | none of the top's signal routing | 0 shapes in 20 bands | `check-m6-bands-ste` in `clean_fc7ef51` | yes |
| Static IR drop, way | 0.5% (its share of 2.5%) | 0.437% VDD, 0.411% VSS (0.932% and 0.900% in `clean_way_signoff`) | `way_r11_signoff2` | yes |
| Slew, way, slow corner | 0.32 ns | 0 pins over, 0.273 ns worst (70 pins over in `clean_way_signoff`) | `way_r11_signoff2` | yes |
| Clock slew, way, typical corner | 60 ps | 22.9 ps worst (172 ps on 60 pins in `way_r8_signoff`) | `way_r11_signoff2` | yes |
| Router faults, way | none | none in sign-off's routing check (`way_r9` had one M4 short to bank 3's result SRAM supply row) | `way_r11_signoff2` | yes |
| DRC and LVS, way | kit deck | both pass | `way_r11_signoff2` | yes |
| Memory-path rules, way | no gate after read data, one 2:1 mux ahead of inputs | pass on the routed netlist | `check-memory-paths-ste_way` in `clean_fc7ef51` | yes |
| Memory-path rules, top | the same | pass on the final netlist | `check-memory-paths-ste` in `clean_fc7ef51` | yes |
| SRAM power against the full-load estimate | at least 3.0 and 2.0 mW | way: 12 macros, lowest 1.06 times; top: the NAT SRAM at 1.59 times | `check-macro-power-ste_way` and `check-macro-power-ste` in `clean_fc7ef51` | yes |

`BANKS` is 6, chosen at the first synthesis to bring the engine nearest the
planned 101,000 cells (doc/plan.rst, Choice of BANKS). The engine therefore
holds 6,144 sessions in 49 macros rather than the 4,096 sessions and 33 macros
of the planned four banks.

Open items, in the order we expect to work them:

- The top's static drop (2.39% VDD, 2.20% VSS against 2.0%) at clock
  buffers crowded round one M5 strap's via stack in the spine. The rule of
  runs/top_ir_spread.rst (at most 15 uW of clock power at any rail
  crossing) brought it to 1.64% in a placement study, but routing the moved
  buffers on the routed top left 669 faults. The same rule at the tree
  stage, before routing, is the next candidate; `flow/cts.tcl` is shared
  with the way, whose tree output must stay byte-identical.
- The top does not rebuild bit for bit: its detailed placement mirrored one
  cell more in the clean checkout than in the working build from the same
  inputs (runs/clean_fc7ef51.rst), and the misses moved by a few picoseconds
  and between paths.
- Setup at the slow corner in func and mbist: -8.7 ps on `evt_ready` into
  the event FIFO's head in the clean build, -19.8 ps on the hash rows into
  the ingress head in `top_r12`; hold -2.8 ps in shift on one test-pin path
  and one slew pin at 0.326 ns in the clean build. The top's ECO makes Vt
  swaps only: its runs with new wires have not come through clean
  (runs/top_eco.rst, runs/top_ir_spread.rst).
- The way's ECO stage looks up the pin of a DRT-1231 stop with the log's
  escapes taken out, which finds no pin on an escaped name such as a bus
  register's; `runs/top_ir_spread.tcl` tries the name as logged first.
- The ECO stage's fault rounds count a router marker that the written
  database does not hold (signoff/pending, `way_eco_script`); sign-off's
  routing and LVS checks are the measure.
- The ECO stage has no slew repair: `repair_design` stopped there with
  RSZ-0074 (runs/way_r7.rst), so slew is repaired at global route only.
- `make signoff` runs sign-off with `--record`, under which the record check
  reads N/A, and the lock check reads N/A in a clone that has no limits
  folder beside it.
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
[doc/handoff.rst](doc/handoff.rst) and were last read back from the
`clean_fc7ef51` layouts (runs/handoff_readback.rst).
