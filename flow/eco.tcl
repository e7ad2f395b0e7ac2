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

# A cell's footprint: its master without the Vt suffix. ASAP7's Vt flavours
# share one layout, so a Vt swap needs no new wires.
proc footprint {master} {
  regsub {_(L|R|SL)$} $master {} base
  return $base
}

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-M6
global_route -start_incremental

# Setup by Vt swap alone. Sizing and buffering change footprints: the first
# ECO run resized 453 cells, its detailed placement moved their neighbours,
# and routing 2,814 nets again did not finish (runs/top_route.rst).
repair_timing -setup -setup_margin 5 -repair_tns $::env(REPAIR_TNS) -sequence "vt_swap"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use $::env(SYNTH_DONT_USE)

# Only new cells move: every cell that was routed keeps its place
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# Wires of every net that touches a new, resized or moved cell are rebuilt
set touched [dict create]
proc touch_instance {inst} {
  global touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  touch_instance $inst
}
puts "eco: $changed cells new or moved"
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

proc destroy_touched_wires {} {
  global touched
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [dict size $touched] nets to route again"
destroy_touched_wires
global_route -end_incremental -congestion_report_file $stage_dir/reports/eco_congestion.rpt

# The router can stop with DRT-1231 on a pin of a net that was not touched
# (signoff help closing, ECOs): the wires of every net on that pin's cell are
# destroyed as well, and the route runs again, at most four times
set attempt 0
while {1} {
  incr attempt
  set route_log $stage_dir/logs/eco_route_$attempt.log
  if {![catch {tee -file $route_log [list detailed_route -output_drc $stage_dir/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1]} message]} {
    break
  }
  # The error's own text names only its code: the pin is read from the log
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  if {$attempt > 4 || $message ne "DRT-1231" || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text - pin]} {
    error "eco: detailed route failed: $message"
  }
  set pin [string map {\\ {}} $pin]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: detailed route failed on unknown pin $pin: $message"
  }
  puts "eco: DRT-1231 on $pin, attempt $attempt: routing the nets of [[$iterm getInst] getName] again"
  global_route -start_incremental
  touch_instance [$iterm getInst]
  destroy_touched_wires
  global_route -end_incremental -congestion_report_file $stage_dir/reports/eco_congestion.rpt
}
check_antennas -report_file $stage_dir/reports/eco_antennas.txt
# The database is kept either way, so that a net left unrouted can be read;
# the stage still fails on it. The first run of this script stopped here after
# an hour without naming the net.
write_db $stage_dir/5_2_eco.odb
if {![design_is_routed -verbose]} {
  error "eco: nets left unrouted"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/5_2_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_2_eco.spef
}
stage_reports eco
