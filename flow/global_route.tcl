# Global route, then repair on its parasitics

source flow/load.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
load_stage $stage_dir/4_cts.odb
set_dont_use $::env(SYNTH_DONT_USE)

# Layers
# Signals take M2 to the level's top layer and the tree M4 to M6. The chip bus bands on M6 are
# kept free by the floorplan's obstructions, which the router honours.
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-M6
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(ROUTE_ADJUSTMENT_M6)

# Keep-outs at each SRAM's pin edge (runs/way_pin_edge_study.rst). The
# fakeram pins are 0.024 um squares on M4 at the macro's edge, and one pin in
# four lies on the track of a supply row that starts 0.024 um further in. The
# router ran such a pin's wire into the macro and shorted the row, so M4 over
# the macro is closed up to 0.048 um from the pin edge. M3 is closed in a
# 0.24 um strip outside the edge, and M5 from 0.3 um inside it to 0.24 um
# outside, so that no via stack comes down beside the pins, where its M4
# stub broke the 0.072 um spacing to the macro, and none onto a pin from
# above, whose M4 enclosure reached into the macro's supply row
# (runs/way_r7.rst). All
# three count as wires of minimum width, so that the pins' own wires keep the
# normal spacing to them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set keepout_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_names [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set clock_pin [[$inst findITerm clk] getBBox]
  set east [expr {abs([$clock_pin xMax] - [$box xMax]) < abs([$clock_pin xMin] - [$box xMin])}]
  set inset [expr {round(0.048 * $dbu)}]
  set strip [expr {round(0.24 * $dbu)}]
  set inner [expr {round(0.3 * $dbu)}]
  if {$east} {
    set m4 [list [$box xMin] [$box yMin] [expr {[$box xMax] - $inset}] [$box yMax]]
    set outside [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
    set across [list [expr {[$box xMax] - $inner}] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  } else {
    set m4 [list [expr {[$box xMin] + $inset}] [$box yMin] [$box xMax] [$box yMax]]
    set outside [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
    set across [list [expr {[$box xMin] - $strip}] [$box yMin] [expr {[$box xMin] + $inner}] [$box yMax]]
  }
  foreach {name area} [list M4 $m4 M3 $outside M5 $across] {
    set layer [$tech findLayer $name]
    set obstruction [odb::dbObstruction_create $block $layer {*}$area]
    $obstruction setEffectiveWidth [$layer getWidth]
    incr keepout_count
  }
}
puts "global_route: $keepout_count keep-outs at the SRAM pin edges"

# M7 is closed in a 0.5 um strip inside the west and east edges of each
# hardened block. In run top_r15 the router ran a top net down M7 0.116 um
# inside u_way0's east edge and dropped a via onto M6 on the track of the
# way's pin cmd_key[71], a short that 20 passes did not clear; u_way1 got a
# second one (runs/top_r15.rst). The blocks' pins on those edges are on M6,
# so their wires come in from outside on M6 and lose nothing.
set edge_strip [expr {round(0.5 * $dbu)}]
set m7 [$tech findLayer M7]
set edge_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [lsearch -exact $macro_names [[$inst getMaster] getName]] >= 0} {
    continue
  }
  set box [$inst getBBox]
  foreach area [list [list [$box xMin] [$box yMin] [expr {[$box xMin] + $edge_strip}] [$box yMax]] \
                     [list [expr {[$box xMax] - $edge_strip}] [$box yMin] [$box xMax] [$box yMax]]] {
    set obstruction [odb::dbObstruction_create $block $m7 {*}$area]
    $obstruction setEffectiveWidth [$m7 getWidth]
    incr edge_count
  }
}
puts "global_route: $edge_count M7 keep-outs at the hardened blocks' edges"

pin_access
global_route -congestion_report_file $stage_dir/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics. Detailed routes came out longer than
# their estimate on some nets, so slew is repaired with a wide margin.
repair_design -slew_margin 30 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/global_route_repair_design.rpt

# Extracted wires came out 30 ps slower than the global-route estimate on the
# compare stage, so setup is repaired here with 20 ps to spare
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns $::env(REPAIR_TNS) \
  -sequence "vt_swap,sizeup,swap,buffer,clone,split"
# Slew again after setup repair: the way's worst slews read 349 ps at this
# stage's end with only the first repair (runs/way_pin_edge_study.rst). Hold
# comes last: after the hold repair, this second repair_design left scan
# paths 12 to 26 ps short of hold at both levels (runs/way_r7.rst).
repair_design -slew_margin 30 -cap_margin 10
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
if {[info exists ::env(SCAN_HOLD_PS)]} {
  source flow/scan_hold.tcl
}
set_dont_use $::env(SYNTH_DONT_USE)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/global_route_repair_timing.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
stage_reports global_route
write_db $stage_dir/5_1_global_route.odb
