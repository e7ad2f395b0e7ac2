# Electrical repair, setup repair and detailed placement

source flow/load.tcl
load_stage $stage_dir/3_1_global_place.odb
set_dont_use $::env(SYNTH_DONT_USE)
estimate_parasitics -placement

# Port buffers. Timing repair runs without its unbuffer step from here on, so
# that no port meets logic directly and the port budgets keep their driver.
buffer_ports -inputs -outputs

repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0 -repair_tns 100 \
  -sequence "vt_swap,sizeup,swap,buffer,clone,split"
detailed_placement

# Mirroring runs in a session of its own (flow/place_finish.tcl). In the
# session that placed and repaired, optimize_mirroring gave 17,166 or 17,167
# flips from one database at one thread count, and every later stage
# differed (runs/top_repeatability.rst).
write_db $stage_dir/3_place_legal.odb
