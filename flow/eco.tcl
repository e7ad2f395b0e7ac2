# Timing ECO on the routed database: repair on extracted parasitics, then
# route again only the nets whose cells were added, resized or moved

source flow/load.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_route.odb
set_dont_use $::env(SYNTH_DONT_USE)
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_route.spef
}
report_worst_slack -max
report_worst_slack -min

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-M6
global_route -start_incremental

# Setup by Vt swap and sizing alone: a rebuffered net is estimated, not
# routed, and the last run lost more on the rerouted nets than repair won
repair_timing -setup -setup_margin 5 -repair_tns $::env(REPAIR_TNS) -sequence "vt_swap,sizeup"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use $::env(SYNTH_DONT_USE)
detailed_placement
global_connect

# Wires of every net that touches a new, resized or moved cell are rebuilt
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that the router left with a fault are routed again too
set drc_report [open $stage_dir/reports/route_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
close $drc_report
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/reports/eco_congestion.rpt

detailed_route -output_drc $stage_dir/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $stage_dir/reports/eco_antennas.txt
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
write_db $stage_dir/5_2_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/5_2_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_2_eco.spef
}
stage_reports eco
