# The router's checker on a fault round's database, in a process of its own,
# and the faults that it leaves for the next round. In the round's own session
# the checker read the layout as the router had it, with the held wires as
# special shapes, and missed the corner-spacing and end-of-line faults between
# them and the rerouted wires (run top_r17). After the last round, or one that
# leaves no fault, the stage's parasitics and reports are written here.

source flow/load.tcl
source flow/stage_report.tcl
source flow/eco_names.tcl
source flow/route_faults_lib.tcl
set ::clock_tree_built 1
set round $::env(FAULT_ROUND)

load_stage $stage_dir/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The round's nets and the box of their wires (um)
set chosen [dict create]
set handle [open $stage_dir/reports/route_faults_${round}_nets.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  if {[regexp {^box (.*)$} $line - check_box]} {
    continue
  }
  dict set chosen $line 1
}
close $handle

# Whether a marker's box (um) lies within 0.06 um of an edge of the checker's
# tiles, every 7 global-route cells from the cell grid's origin, here moved by
# shift cells. On the top at rebuild_0456cd9, a check of the spine from x = 220
# to 256 um and y = 130 to 230 um gave 193 markers, 188 of them within 0.06 um
# of such an edge and none of those a short; sign-off's routing check of that
# layout found the other five alone, the route stage's faults.
proc on_tile_edge {box shift} {
  global block
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set tile [expr {7 * $step}]
  set origin [expr {[lindex [$grid getGridX] 0] + $shift * $step}]
  set margin [expr {round(0.06 * [$block getDefUnits])}]
  lassign [dbu_box $box] x0 y0 x1 y1
  foreach {low high} [list $x0 $x1 $y0 $y1] {
    set edge [expr {round(double($low - $origin) / $tile) * $tile + $origin}]
    if {$edge >= $low - $margin && $edge <= $high + $margin} {
      return 1
    }
  }
  return 0
}

# The checker keeps the whole design in memory, guides too, which it does not
# read: they go before the check
foreach net [$block getNets] {
  $net clearGuides
}

# The checker's memory grows with the area it reads: one box over the
# rerouted wires of run top_r17's spine (50 x 273 um) went past the
# machine's 47 GB, where a 10 um square took 2 GB. So we read squares of 5
# checker tiles, aligned to the tiles, each that a rerouted wire comes within
# 1 um of.
set grid [$block getGCellGrid]
set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set square [expr {35 * $step}]
set grid_origin [lindex [$grid getGridX] 0]
proc check {report shift} {
  global block chosen square step dbu grid_origin
  set origin [expr {$grid_origin + $shift * $step}]
  set reach [expr {round($dbu)}]
  set squares [dict create]
  foreach name [dict keys $chosen] {
    set wire [[eco_find_net $block $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape - - x0 y0 x1 y1
      for {set i [expr {($x0 - $reach - $origin) / $square}]} {$i <= ($x1 + $reach - $origin) / $square} {incr i} {
        for {set j [expr {($y0 - $reach - $origin) / $square}]} {$j <= ($y1 + $reach - $origin) / $square} {incr j} {
          dict set squares [list $i $j] 1
        }
      }
    }
  }
  set handle [open $report w]
  set count 0
  foreach key [dict keys $squares] {
    lassign $key i j
    set part $report.part
    file delete $part
    drt::check_drc -box [list [expr {$origin + $i * $square}] [expr {$origin + $j * $square}] \
                             [expr {$origin + ($i + 1) * $square}] [expr {$origin + ($j + 1) * $square}]] \
      -output_file $part
    if {![file exists $part]} {
      error "route_faults_check: the checker wrote no report for square $key"
    }
    set part_handle [open $part]
    puts -nonewline $handle [read $part_handle]
    close $part_handle
    file delete $part
    incr count
  }
  close $handle
  puts "route_faults_check: $count squares read with the cell grid moved by $shift cells"
}

# The bare checker also marks the edges of its own tiles of 7 global-route
# cells, so we check a second time with the cell grid moved by 2 cells, which
# moves every tile edge as far: a fault on a tile edge of one check lies well
# inside a tile of the other. The database is not written again.
set report $stage_dir/reports/route_faults_${round}_check.rpt
check $report 0
foreach axis {X Y} {
  set lines [$grid getGrid$axis]
  set grid_$axis [list [lindex $lines 0] [llength $lines] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
$grid resetGrid
foreach axis {X Y} {
  lassign [set grid_$axis] origin count pitch
  $grid addGridPattern$axis [expr {$origin + 2 * $pitch}] [expr {$count - 2}] $pitch
}
check $report.shifted 2
$grid resetGrid
foreach axis {X Y} {
  lassign [set grid_$axis] origin count pitch
  $grid addGridPattern$axis $origin $count $pitch
}

# The round's own router faults, and the markers that touch a rerouted net
# off the tiles' edges. A marker between two held nets was there before the
# round.
set faults [router_faults $stage_dir/reports/route_faults_$round.rpt]
set found [dict create]
set tile_markers 0
foreach {path shift} [list $report 0 $report.shifted 2] {
  foreach fault [router_faults $path] {
    if {[on_tile_edge [lindex $fault 1] $shift]} {
      incr tile_markers
      continue
    }
    foreach name [lindex $fault 0] {
      set net [eco_find_net $block $name]
      if {$net ne "NULL" && [dict exists $chosen [$net getName]]} {
        dict set found $fault 1
        break
      }
    }
  }
}
set faults [lsort -unique [concat $faults [dict keys $found]]]
write_faults $stage_dir/reports/route_drc.rpt $faults

set summary [open $stage_dir/reports/route_faults.txt a]
puts $summary "round $round: [dict size $chosen] nets routed again, [llength $faults] faults left"
foreach fault $faults {
  puts $summary "  [lindex $fault 1] [lindex $fault 0]"
}
close $summary
puts "route_faults_check: round $round, [dict size $found] faults on rerouted nets in ([join $check_box {, }]), $tile_markers markers on the tiles' edges, [llength $faults] faults left"

if {[llength $faults] == 0 || $round == $::env(FAULT_ROUNDS)} {
  check_antennas -report_file $stage_dir/reports/route_antennas.txt
  if {![design_is_routed -verbose]} {
    error "route_faults_check: nets left unrouted"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/5_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/5_route.spef
  }
  stage_reports route
}
