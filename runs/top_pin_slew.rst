Top on the way's slew-limited views (study ``top_pin_slew``, to global route)
=============================================================================

A study of the top, judged at global route. It ran in a separate checkout at
commit ``a3a81c7`` at 6 threads (the flow pins 8), through ``make`` with the
way's views held as they were (``make -o``), so that the way was not
rebuilt. The way is the clean build's (its layout unchanged); its three
timing views were written again by the new ``flow/views.tcl``, with the 80 ps
input edge and ``max_transition : 80`` on each data input
(runs/way_input_slew.rst). Against run ``top_grid_ways`` it carries three
other changes: the config registers' load enables reduced per address
(runs/config_load_enables.rst), one reset register per way from synthesis,
and the flow of commit ``4bdb144`` (a clock buffer beside the NAT SRAM, the
SRAM keep-outs and a second ``repair_design`` at the global-route stage).

Figures
-------

The stage metrics are the flow's own (outputs with the flow's 40 ps margin).
The groups were read by one probe script on each stage database, the flow's
SDC, global-route parasitics and the clock wires on M5: worst setup slack by
endpoint group at the slow corner, and the slew at the slow corner on the
ways' 876 input pins.

==============================  ====================  ===================
Global-route stage              ``top_grid_ways``     ``top_pin_slew``
==============================  ====================  ===================
setup / hold (flow)             -45.1 / +10.0 ps      -15.1 / -12.2 ps
overflow                        0                     0
cells                           52,274                52,189
config registers (``D``)        -18.3 ps              +15.6 ps
lock-table rows (``u_hazard``)  -45.0 ps              -5.7 ps
ingress registers               -16.9 ps              -0.5 ps
collect registers               +19.5 ps              -3.3 ps
scan outputs                    -22.8 ps              -15.1 ps
way input pins over 80 ps       682 (436.6 ps worst)  1 (the clock pin,
                                                      97.4 ps, not limited)
==============================  ====================  ===================

At the tree stage the study read -66.8 ps (flow) with the config registers
at +14.3 ps and two way pins over 80 ps; ``top_grid_ways`` read -87.0 ps.
The top's repair met the new pin limit at every data pin of the ways at
about the same cell count.

Findings
--------

- The config registers' miss is gone (+15.6 ps at global route).
- The lock-table rows and ingress registers are near zero; the worst paths
  are the ways' scan outputs, whose way clocks the tree still hangs 43 to
  120 ps late (``cts_block_clocks.txt``).
- Hold reads -12.2 ps (three endpoints, -31.3 ps in total) on scan paths
  between the hash-secret and mask registers (``g_secret[2].high[37]`` to
  ``g_secret[2].low[44]``, ``SI``). The hold repair of that stage had ended at
  +10.0 ps; the second ``repair_design``, which ran after it, undid that.
  The top's ECO (Vt swaps alone) repairs no hold, so these would reach
  sign-off. The way's run ``way_r7`` showed the same at its global-route
  stage (-25.8 ps). ``flow/global_route.tcl`` therefore repairs slew before
  hold in the next runs (``way_r8``).

The study's detailed route was stopped after a few minutes, to give its
cores to run ``way_r8``; nothing past global route was judged.
