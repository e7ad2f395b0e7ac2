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

The first picture is the routed way (`ste_way`, 209.1 x 138.2 um, six bank
columns with the pins on the east edge), drawn before fill; the second is the
top after its detailed route (run `top_route`, whose wires the GDS of run
`top_eco_swaps` keeps unchanged; 470.7 x 310.7 um, the four ways as
abstracts around the 48 um spine). The tan bands are its M6
routing; the gaps between them are the chip-bus bands kept free.

The design is described in [doc/plan.rst](doc/plan.rst) (units, pipeline,
ordering, floorplan, clocking) and its ports and registers in
[doc/interface.rst](doc/interface.rst). The design review and the test or run
that covers each finding are in [doc/design_review.rst](doc/design_review.rst),
the ordering models in [doc/ordering_model.rst](doc/ordering_model.rst) and the
timing constraints in [doc/constraints.rst](doc/constraints.rst).

## Status

The way has been taken from its RTL to GDS and through a whole sign-off run
(`way_r4_signoff`, and `way_r6_signoff` on its rebuild), in which setup and
hold pass in every mode at both corners. The top's clock-gate enables were
moved off the late issue decision and **the RTL is frozen at commit `f50b8c8`** (doc/plan.rst, RTL freeze). The
top places, builds its tree, routes without overflow on a 48 um spine, and
has reached GDS (run `top_eco_swaps`, an ECO of Vt swaps alone on its
detailed route) and a whole sign-off run (`top_signoff`), which fails on
setup (-36.4 ps), a drop of 2.01% against 2.0%, slew on a few pins, the
one short that its detailed route left, and the way's own verdict (levels).
DRC passes at the top. **The design is not signed off.**
The figures below come from the runs named in `runs/runs.csv`; every miss is
also listed in `signoff/pending`.

The way in the top's results is not the one of `way_r4_signoff`: make
rebuilt it from its tree stage with the scripts of commit `7bfff14`
(run `way_r6`, runs/way_r6.rst), with the same setup and hold and one more
router fault, and its own sign-off run is `way_r6_signoff`. The top's
stages up to its detailed route were built on the views of r4's way, and its
ECO, fill, sign-off run and own checks read r6's. `flow/eco.tcl`
has changed since, so a clean `make` runs the way's ECO stage once more,
with a script that has not yet run on the way.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Lookup latency | at most 13 edges | 12 edges | bench `test=workload` | yes |
| Sustained rate, 85% lookups, aging on | at least 750 per 1,000 cycles | 790 to 792 (seeds 1 to 5) | bench `test=workload` on the frozen RTL | yes |
| Mutants caught | 85% of 30, 70% of 20 | top 27/30 and 16/20 (frozen RTL), way 27/30 and 20/20 | `signoff-function` | yes |
| Coverage, lines and branches | 90% | top 99.6% and 99.4% (frozen RTL), way 100% | `signoff-function` | yes |
| Setup and hold, way, routed | 0 ps in every mode at both corners | +6.0 ps and +5.9 ps (54 of 54 items) | `way_r4_signoff`, `way_r6_signoff` | yes |
| Setup, top, placed | -45 ps goal at placement | +1.9 ps | `top_gate_enables_step2` | yes |
| Setup, top, clock tree built | 0 ps | -38.9 ps (south-east way's scan outputs; its clock is hung 97 ps late) | `top_gate_enables_step2` | no |
| Top global route | no overflow | 0 after 3 extra iterations, -16.8 ps | `top_route_spine48` | yes |
| Top detailed route | no router faults | 2 M6 shorts at a way pin; -46.9 ps setup, +1.6 ps hold on extracted wires | `top_route` | no |
| Setup and hold, top, routed | 0 ps in every mode at both corners | setup -36.4 ps (hash rows into the hazard compare) and -33.0 ps (a way's scan output to its port) at the slow corner in func and mbist; hold passes everywhere (50 of 54 items) | `top_signoff` | no |
| Top layout, sign-off | no fault beyond a stock block's | LVS: 1 short (`cmd_key[71]` to `net624`, the route stage's M6 fault); DRC: pass (the deck's sample of 308 of 1,536 windows) | `top_signoff` | no |
| Static IR drop, top | 2.0% | 2.01% VDD at a clock buffer of the spine | `top_signoff` | no |
| Slew, top | 0.32 ns | 0.3315 ns on 3 pins (slow), 0.341 ns on 16 pins (fast) | `top_signoff` | no |
| Flat timing, both levels, every mode and corner | 0 ps | setup -89.6 ps (scan input into a way, func and mbist), hold -6.7 ps (command strobes into the ways, fast corner), on the final netlists | `top_checks_final` | no |
| Clock balance, ways against spine | within 100 ps | ways 20.3 to 98.8 ps later (slow corner), 28.7 to 75.2 ps (fast) | `top_checks_final` | yes, barely |
| Scan flush, whole engine | 40 chains of at most 800 | 40 chains of 447 to 750, flushed | `check-scan-ste` on the final netlists (`top_checks_final`) | yes |
| Four-state reset, top | no control output unknown | known at 318 of 318 edges | `check-fourstate-ste` on the final netlists (`top_checks_final`) | yes |
| MBIST at speed, every macro, netlist | failing macro and address by config read | 49 of 49 macros found at their macro and address | `check-mbist-macros` on the final netlists (`top_checks_final`) | yes |
| Scan flops per level | 8 chains of at most 800 | way 8 chains of 447 to 448 (flushed), top 5,994 flops | `check-scan-ste_way`, `top_rtl_timing` | yes; see the scan row of the top |
| Way utilization, placed | 53% | 53% | `way_r4_route` | yes |
| Channels between ways | at most 10 um | 5.76 um | floorplan | yes |
| SLVT share | at most 25% of cells | way 6.3%, top 15.5% | `way_r4_route`, `top_eco_swaps` | yes |
| Reserved M6 bands over the ways | none of the top's signal routing | 0 shapes in 20 bands | `check-m6-bands-ste` (`top_checks_final`) | yes |
| Static IR drop, way | 0.5% (its share of 2.5%) | 0.93% VDD, 0.90% VSS | `way_r6_signoff` | no |
| Slew, way, slow corner | 0.32 ns | 0.382 ns on 70 pins | `way_r6_signoff` | no |
| Clock slew, way, typical corner | 60 ps | 194 ps on 59 pins | `way_r6_signoff` | no |
| Router faults, way | none | 1 M4 spacing, 1 M3 short to VDD | `way_r6_signoff` | no |
| DRC and LVS, way | kit deck | DRC passes; LVS finds the M3 short | `way_r6_signoff` | no |
| Memory-path rules, way | no gate after read data, one 2:1 mux ahead of inputs | pass on the routed netlist | `check-memory-paths-ste_way` | yes |
| Memory-path rules, top | the same | pass on the final netlist | `check-memory-paths-ste` (`top_checks_final`) | yes |
| SRAM power against the full-load estimate | at least 3.0 and 2.0 mW | way: 12 macros, lowest 1.06 times; top: the NAT SRAM at 1.59 times | `check-macro-power-ste_way` on `way_r6_signoff`, `check-macro-power-ste` on `top_signoff` | yes |

`BANKS` is 6, chosen at the first synthesis to bring the engine nearest the
planned 101,000 cells (doc/plan.rst, Choice of BANKS). The engine therefore
holds 6,144 sessions in 49 macros rather than the 4,096 sessions and 33 macros
of the planned four banks.

Open items, in the order we expect to work them:

- The top's ECO with new wires (`ECO_REROUTE` = 1 in `flow/flow.mk`). One
  such run routed its changed nets and the route stage's two M6 shorts clean
  but left one net without a wire under a resized cell that was held in
  place; the script has been fixed for that and not yet run again
  (runs/top_eco.rst). Each detailed route of the top takes about an hour.
- Top setup at the slow corner: -36.4 ps from the hash rows into the hazard
  tracker's row compare (565 endpoints) and -33.0 ps from the south-east
  way's scan output to `test_scan_out[24]` (runs/top_signoff.rst).
- Flat timing fails: -89.6 ps setup from `test_scan_in[9]` into the
  south-west way in the functional and BIST modes, and -6.7 ps hold at the
  fast corner on the command strobes into the ways, which are clocked 20 to
  99 ps after the spine (runs/top_checks_final.rst). Chains of buffers from
  the clock input to each way were tried and came later still
  (runs/top_way_clock_chains.rst): the way's own tree (307 ps) is three
  quarters of the top's, and a shorter way tree or a later top tree is the
  next thing to try.
- The top's static drop (2.01% against 2.0%, at a clock buffer in the
  north of the spine) and slew on 3 to 16 pins.
- The way's static drop (0.93% against its 0.5% share), its slow-corner slew,
  typical-corner clock slew and two router faults (one an M3 short to VDD,
which LVS finds) are open. M5 straps every
  2.7 um brought the drop to 0.51% by probe, but that run's ECO route did not
  converge (runs/way_r5.rst); the next try feeds the M2 rails another way.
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
