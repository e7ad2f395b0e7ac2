# Router faults of the ECO stage, confirmed on the written database
#
# The router's last report can list a fault that the database it writes does
# not hold: in run way_r11 it listed a short at bank 3's result SRAM six times
# after both rounds, while sign-off's routing and LVS checks of the same
# layout passed. Each fault in the report is checked again here with the
# router's checker on the written database, in a box 4 um around it, and
# counts only where a marker of that check overlaps it on the same layer. A
# check of the whole layout is not used, because the bare checker also marks
# its own tiles' edges (254 markers on way_r11's database, none a short).

source flow/kit.tcl
set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/5_2_eco.odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc read_markers {path} {
  if {![file exists $path]} {
    error "eco_faults: no router report $path"
  }
  set handle [open $path]
  set markers {}
  set type ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*srcs:} $line]} {
      error "eco_faults: cannot read the line '$line' of $path"
    }
  }
  close $handle
  return $markers
}

set faults [lsort -unique [read_markers $stage_dir/reports/eco_drc.rpt]]
set summary [open $stage_dir/reports/eco_faults.txt w]
set confirmed 0
set index 0
foreach fault $faults {
  lassign $fault type layer x0 y0 x1 y1
  set box [lmap value [list [expr {$x0 - 4}] [expr {$y0 - 4}] [expr {$x1 + 4}] [expr {$y1 + 4}]] {
    expr {round($value * $dbu)}
  }]
  set check $stage_dir/reports/eco_faults_$index.rpt
  drt::check_drc -box $box -output_file $check
  set found 0
  foreach marker [read_markers $check] {
    lassign $marker - marker_layer mx0 my0 mx1 my1
    if {$marker_layer eq $layer && $mx0 <= $x1 && $mx1 >= $x0 && $my0 <= $y1 && $my1 >= $y0} {
      set found 1
    }
  }
  puts $summary [format "%s on %s at (%s, %s) - (%s, %s): %s" $type $layer $x0 $y0 $x1 $y1 \
    [expr {$found ? "confirmed" : "not on the written database"}]]
  incr confirmed $found
  incr index
}
puts $summary "[llength $faults] distinct faults in the router's report, $confirmed confirmed"
close $summary
puts "eco_faults: [llength $faults] distinct faults in the router's report, $confirmed confirmed on the written database"
if {$confirmed > 0} {
  error "eco_faults: $confirmed router faults on the written database ($stage_dir/reports/eco_faults.txt)"
}
