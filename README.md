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

This is a trial netlist: the RTL, its testbench and both levels placed on
their floorplans. Nothing is routed yet, and **the design is not signed off**.
Open items are listed in `signoff/pending` and below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup latency | at most 13 edges | 12 edges | bench `test=workload` |
| Sustained rate, 85% lookups with aging | at least 750 per 1,000 cycles | see below | bench `test=workload` |
| Clock, slow corner, placed | 889 ps | see below | runs/runs.csv |
| Scan chains | 40 of at most 800 flops | see below | flow/check_floorplan.tcl |
| Way utilization, placed | 53% | see below | flow/check_floorplan.tcl |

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
