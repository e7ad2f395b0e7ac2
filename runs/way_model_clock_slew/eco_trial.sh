#!/bin/bash
# Study (runs/way_model_clock_slew.rst): the top's ECO stage run by hand on a copy of a routed top database,
# with the way's views written by the changed flow/views.tcl. Run from a checkout of that change whose build/
# holds a copy of the run's build/flow (the way's views regenerated, the top's 5_route.odb and .spef). The
# environment is what flow/flow.mk exports (its PLATFORM_DIR, VT_TAGS and floorplan settings) plus the top's
# ECO settings below; the trial ran at 4 threads, where the flow pins 8.
ENV="CTS_GATE_FANOUT=24 CTS_GATE_GAP=0 REPAIR_TNS=100 ROUTE_TOP_LAYER=M7 SKEW_BELOW_PS=25 SKEW_LAUNCH_PS=60 SKEW_HOLD_PS=20 SKEW_PORT_PS=0 SKEW_BUFFER_PS=25 SCAN_HOLD_PS=20 CLOCK_SPREAD_UW=15 CLOCK_SPREAD_REACH=20 ECO_SLEW_PS=300 ECO_REROUTE=0 ECO_HOLD_PS=5 ECO_HOLD_SETUP_PS=20"
for step in eco eco_slew eco_hold eco_swaps; do
  if [ $step = eco_swaps ]; then E=""; else E="$ENV"; fi
  env LEVEL=ste STAGE_DIR=build/flow/ste BLOCKS=ste_way PLACE_DENSITY=0.62 $E \
    openroad -no_init -no_splash -exit -threads 4 flow/$step.tcl > build/flow/ste/logs/5_2_$step.log 2>&1 \
    || { echo "step $step failed"; tail -20 build/flow/ste/logs/5_2_$step.log; exit 1; }
done
