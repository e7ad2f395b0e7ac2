Own checks on the top's netlist at global route
===============================================

The top's detailed route had not finished when this record was written, so
the own netlist checks ran on the netlist written from the top's global-route
database (run ``top_route_spine48``: scan swapped and stitched, tree built,
repair and hold buffers in) together with the routed way netlist of run
``way_r4_route`` in all four instances. ``make check-netlist
NETLIST_DB=.../5_1_global_route.odb`` wrote the netlist; each check was then
given it as ``TOP_NETLIST``. Results, with the tools' own closing lines:

* Scan flush of the whole engine, 40 chains::

    PASS check-scan-ste: 40 chains of 447 to 750 flops as reported, polarity as reported, limit 800, 256.2 s

  The top's 8 chains hold 749 or 750 flops (5,994 in all); the ways' 32 hold
  447 or 448.
* Four-state reset::

    PASS check-fourstate-ste: req_ready, rsp_valid, evt_valid known at 318 of 318 edges from release (edge 17), 9 of 9 answers and 1 of 1 events known and as expected, 42.5 s

* Memory-path rules at the top (the NAT bitmap SRAM)::

    memory paths ste: PASS, 0 fakeram_256x128, 1 fakeram_256x64; addr_in 8 ok; ce_in 1 ok; clk 1 ok; rd_out 64 ok; wd_in 64 ok; we_in 1 ok; 0 violations

* MBIST at speed in netlist simulation (Verilator), no fault, one fault in a
  way and one in the NAT SRAM, and each of the 49 macros in turn::

    check-mbist-fault: PASS, all engines done within 2562 cycles of the start, verilator .238054740 s
    check-mbist-macros: PASS, 49 of 49 macros found at their address, 11.128939847 s

* ``signoff run signoff/ste.toml --early`` on the same database: lock,
  placement, exceptions, constrained and sdc pass (SIGNOFF PARTIAL, as
  ``--early`` leaves the rest out).

These are not the final netlist: detailed routing, its ECO and fill change
buffers and sizes but not the scan order or the logic, so they are to be run
again on ``6_final.v`` once the top reaches GDS.
