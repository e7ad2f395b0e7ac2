# Neepawa-STE

Neepawa-STE is the session table engine of a stateful router chip. One engine
holds 6,144 IPv4 sessions in a four-way cuckoo hash table and answers one
lookup, insert or delete per cycle at 1.125 GHz in ASAP7. It is built as a
top level `ste` (ingress, keyed hash, lock table, displacement walk, aging and
bulk-delete scanner, NAT port allocator with its bitmap SRAM) around four
copies of one hardened partition `ste_way`, one per cuckoo way, each with six
banks of a 256 x 128 key SRAM and a 256 x 64 result SRAM. The engine has 49
SRAM macros, memory BIST at speed on every macro, and 40 scan chains.

![ste_way placed](doc/images/ste_way_placed.png)

The design is described in [doc/plan.rst](doc/plan.rst) (units, pipeline,
ordering, floorplan, clocking) and its ports and registers in
[doc/interface.rst](doc/interface.rst). The design review and the test or run
that covers each finding are in [doc/design_review.rst](doc/design_review.rst),
the ordering models in [doc/ordering_model.rst](doc/ordering_model.rst) and the
timing constraints in [doc/constraints.rst](doc/constraints.rst).

## Status

This is a trial netlist: the specification, ordering models, reference model,
RTL and testbench, with both levels placed on their floorplans and the way
taken through its clock tree. Nothing is routed yet, and **the design is not
signed off**. The figures below come from the runs named in `runs/runs.csv`
at the commit that lands with this README; misses are also listed in
`signoff/pending`.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Lookup latency | at most 13 edges | 12 edges | bench `test=workload` | yes |
| Sustained rate, 85% lookups, aging on | at least 750 per 1,000 cycles | see `runs/bench_workload.rst` | bench `test=workload` | see record |
| Setup, way, placed, slow corner | 0 ps | +1.2 ps | `way_six_banks` | yes, before routing |
| Setup, way, clock tree built | 0 ps | +6.9 ps, hold +7.7 ps | `way_clock_tree` | yes, before routing |
| Setup, way, global route | 0 ps | -366.9 ps | `way_route_m6` | no |
| Setup, top, placed, slow corner | -45 ps goal at placement | -251.7 ps | `top_rtl_cut` | no |
| Scan flops per level | 8 chains of at most 800 | way 8 chains pass; top 7,450 flops | `check_floorplan` | way yes, top no |
| Way utilization, placed | 53% | 53% | `way_six_banks` | yes |
| Channels between ways | at most 10 um | 5.76 um | `top_six_bank_ways` | yes |
| SLVT share | at most 25% of cells | way 9.3%, top 10.8% | `way_six_banks`, `top_rtl_cut` | yes, at placement |
| Cells, all levels | about 101,000 | 103,855 placed (4 x 12,673 + 53,163) | `way_six_banks`, `top_rtl_cut` | near |
| Cells, top (synthesis) | planned 17,000, ceiling 34,000 | 48,629 | `top_rtl_cut` | no |
| IR drop, DRC, LVS, routing | see limits | not run | | open |

`BANKS` is 6, chosen at the first synthesis to bring the engine nearest the
planned 101,000 cells (doc/plan.rst, Choice of BANKS). The engine therefore
holds 6,144 sessions in 49 macros rather than the 4,096 sessions and 33 macros
of the planned four banks.

Open items, in the order we expect to work them:

- The top holds 7,450 flops against 6,400 for its 8 scan chains, and its
  placed setup misses by 251.7 ps. Both need further RTL work on the lock
  table, the scan step check and the decision stage (runs/top_rtl_cut.rst).
- The way misses by 366.9 ps once its wires are routed globally, mostly on the
  clock root and on unbuffered capture-flop nets (runs/way_route_m6.rst).
  Detailed routing, fill and GDS scripts exist but have not run.
- The smoke test under `tests/smoke` still assumes four banks and fails on
  the walk's choice of victims; it is not part of CI. The bench in `tb/` is the
  testbench of record.
- Mutant figures and coverage are in the sign-off reports of CI; see
  `signoff/pending` for what is still short.
- The peak rate of one request per cycle is not measured by the bench, and
  with 12 response credits against a 12-edge round trip it may fall one cycle
  short in 13.

## Tools

The flow needs the tools of an ASIC workstation with the ASAP7 kit of
OpenROAD-flow-scripts under `$FLOW_HOME`: Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, Python 3 with pytest, and `rumur` for the ordering models.
Sign-off is the `signoff` command, configured in `signoff/` for each level;
only its verdict `SIGNOFF PASS` counts as signed off.

## Use

    make ci                 # what CI runs (the test command)
    make bench              # the testbench on the RTL, every run
    make model              # the Murphi ordering models (not in CI)
    make place-ste_way      # the way partition to placement
    make place-ste          # the top, on the way's abstract
    make signoff-function   # signoff on the sources: lock, design, bench, mutants

`make ci` runs the reference-model tests, the unit tests, signoff's function
checks at both levels, the way's flow through global placement with its
constraint, macro and supply checks, the floorplan and scan check on the placed
way, and `signoff run --early` at both levels. It ends with a line
`N passed, N failed`.
