# Timing ECO on the routed database: repair on extracted parasitics, then
# route again only the nets whose cells were added, resized or moved

source flow/load.tcl
source flow/stage_report.tcl
source flow/eco_names.tcl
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
# Each cell's footprint, place, orientation and the net on each of its pins
proc cell_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient] $nets]
}
set before [dict create]
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_record $inst]
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

set reroute $::env(ECO_REROUTE)
# In incremental global routing every net on a swapped cell loses its wires
# (run top_eco_vt lost them on 2,066 nets), and without it repair's first Vt
# swap crashed the tool in the global router's callback (runs/top_eco.rst).
# So with ECO_REROUTE = 0 this session only chooses the swaps, and
# flow/eco_swaps.tcl makes them on the routed database in a session of its
# own, where a swap keeps the wires.
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-M6
global_route -start_incremental

# Setup by Vt swap alone. Sizing and buffering change footprints: the first
# ECO run resized 453 cells, its detailed placement moved their neighbours,
# and routing 2,814 nets again did not finish (runs/top_route.rst).
# Pin swaps are left out too: they change a cell's nets in place, and the run
# that allowed them swapped 31 cells.
# With ECO_REROUTE = 0 the stage changes nothing that needs a wire: Vt swaps
# alone, in place, and no hold repair, whose misses are left to the stage's
# report and to sign-off.
if {$reroute} {
  repair_timing -setup -setup_margin 5 -repair_tns $::env(REPAIR_TNS) -sequence "vt_swap" -skip_pin_swap
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  set_dont_use $::env(SYNTH_DONT_USE)
} else {
  # Scan flops may change Vt here, though synthesis must not use them: in
  # run clean_d79d5ab the only sign-off miss started at an LVT hash-row flop
  # ahead of an all-SLVT path (runs/top_eco_flop_vt.rst)
  unset_dont_use [get_lib_cells */SDFHx1_ASAP7_75t_*]
  repair_timing -setup -setup_margin 5 -repair_tns $::env(REPAIR_TNS) -sequence "vt_swap" -skip_pin_swap \
    -skip_last_gasp -match_cell_footprint
  set_dont_use $::env(SYNTH_DONT_USE)
  report_worst_slack -min
}

# Only new and resized cells move: every other cell that was routed keeps its
# place. The run that held the resized cells too left five overlaps, which
# stopped the fill.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [footprint [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_record $inst]} {
    continue
  }
  incr changed
  touch_instance $inst
}
puts "eco: $changed cells new, moved or connected anew"
# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

if {!$reroute} {
  if {$changed > 0} {
    error "eco: $changed cells changed footprint, place or nets, with ECO_REROUTE = 0"
  }
  set swaps [open $stage_dir/eco_swaps.txt w]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $before_masters [$inst getName]] ne $master} {
      puts $swaps [list [$inst getName] $master]
      incr count
    }
  }
  close $swaps
  puts "eco: $count Vt swaps written to $stage_dir/eco_swaps.txt; no net routed again"
  exit
}

# Nets that the router left with a fault are routed again too
set drc_report [open $stage_dir/reports/route_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [eco_find_net $block $name]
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
set route_runs 0
proc route_touched {} {
  global block stage_dir touched route_runs
  set attempt 0
  while {1} {
    incr attempt
    incr route_runs
    set route_log $stage_dir/logs/eco_route_$route_runs.log
    file delete $stage_dir/reports/eco_drc.rpt
    if {![catch {tee -file $route_log [list detailed_route -output_drc $stage_dir/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1]} message]} {
      # A net can come out of the router with no wire and no fault (the second
      # run of this stage left test_scan_out[29] so): it is routed again
      set left [unrouted_nets]
      if {[llength $left] == 0 || $attempt > 4} {
        return
      }
      puts "eco: [llength $left] nets without a wire after attempt $attempt: [lmap net $left {$net getName}]"
      global_route -start_incremental
      foreach net $left {
        dict set touched [$net getName] $net
      }
      global_route -end_incremental -congestion_report_file $stage_dir/reports/eco_congestion.rpt
      continue
    }
    # The error's own text names only its code: the pin is read from the log
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    if {$attempt > 4 || $message ne "DRT-1231" || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text - pin]} {
      error "eco: detailed route failed: $message"
    }
    # The log names the pin as the database does, escapes and all
    set iterm [eco_find_iterm $block $pin]
    if {$iterm eq "NULL"} {
      error "eco: detailed route failed on unknown pin $pin: $message"
    }
    puts "eco: DRT-1231 on $pin, attempt $attempt: routing the nets of [[$iterm getInst] getName] again"
    global_route -start_incremental
    touch_instance [$iterm getInst]
    destroy_touched_wires
    global_route -end_incremental -congestion_report_file $stage_dir/reports/eco_congestion.rpt
  }
}
route_touched

# Faults that the router leaves are routed again with more room: every net of
# the cells within 3 um of a fault, and every net with wires within 4 um of
# it, loses its wires too and gets a new global route, at most twice. In runs way_r6 and way_eco_script the router kept two
# faults by bank 3's key SRAM for 20 passes on its first guides.
proc read_faults {path} {
  set faults {}
  if {![file exists $path]} {
    return $faults
  }
  set handle [open $path]
  set nets {}
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      set nets {}
    }
    # Kept as written: the report escapes a name as the database does
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line - x0 y0 x1 y1]} {
      lappend faults [list $nets [list $x0 $y0 $x1 $y1]]
    }
  }
  close $handle
  return $faults
}
for {set round 1} {$round <= 2} {incr round} {
  set faults [read_faults $stage_dir/reports/eco_drc.rpt]
  if {[llength $faults] == 0} {
    break
  }
  set dbu [$block getDefUnits]
  set touched [dict create]
  global_route -start_incremental
  foreach fault $faults {
    lassign $fault names box
    foreach name $names {
      set net [eco_find_net $block $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set reach [expr {3 * $dbu}]
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[$bbox xMax] >= $x0 - $reach && [$bbox xMin] <= $x1 + $reach
          && [$bbox yMax] >= $y0 - $reach && [$bbox yMin] <= $y1 + $reach
          && ![[$inst getMaster] isBlock]} {
        touch_instance $inst
      }
    }


    # Every signal net whose pins span a box that comes within 4 um of the
    # fault is routed again as well. At an SRAM's pin edge in an M6 band the
    # router kept a fault through a supply row for two rounds when only the
    # nets of nearby cells were free to move: the write data nets that pass
    # there on M5 on their way out of the band held every track beside the
    # pins (runs way_r9 and way_r10, runs/way_r11.rst).
    set window [expr {4 * $dbu}]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
        continue
      }
      set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
      if {[llength $boxes] < 2} {
        continue
      }
      set low_x [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
      set high_x [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
      set low_y [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set high_y [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
      if {$high_x >= $x0 - $window && $low_x <= $x1 + $window
          && $high_y >= $y0 - $window && $low_y <= $y1 + $window} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: [llength $faults] faults left, round $round: routing [dict size $touched] nets near them again"
  destroy_touched_wires
  global_route -end_incremental -congestion_report_file $stage_dir/reports/eco_congestion.rpt
  route_touched
}
puts "eco: [llength [read_faults $stage_dir/reports/eco_drc.rpt]] faults left after the router"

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
