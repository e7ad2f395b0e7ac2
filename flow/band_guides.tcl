# Route guides around the chip bus bands, for the top's detailed route
#
# The bands leave M6 with no capacity, but the global router still changes
# layers between M5 and M7 (or M4 and M7) inside a band, and its guides then
# hold an M6 via box there. The detailed router follows its guides: in runs
# rebuild_0456cd9 and top_r17 it moved 422 of 424 such via stacks out of the
# bands and kept two through all its passes, M6 pads on the band blockages.
# Each M6 guide inside a band therefore gives way to M5 and M7 guides over the
# band's whole height in its column and M6 guides in the cell rows just
# below and just above the band, so that the change of layers has room
# outside the band within the guides.

source flow/load.tcl
load_stage $stage_dir/5_1_global_route.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set lines [$grid getGridY]
set origin [lindex $lines 0]
set step [expr {[lindex $lines 1] - $origin}]

set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $bands] == 0} {
  error "band_guides: no M6 band blockage in the database"
}

proc add_guide {net layer via_layer x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net $layer $via_layer $box 0
}

set moved 0
set nets [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} {
      continue
    }
    set box [$guide getBox]
    foreach band $bands {
      lassign $band band_x0 band_y0 band_x1 band_y1
      if {[$box yMin] < $band_y0 || [$box yMax] > $band_y1 || [$box xMax] <= $band_x0 || [$box xMin] >= $band_x1} {
        continue
      }
      # Cell rows wholly outside the band, below and above it
      set below [expr {$origin + (($band_y0 - $origin) / $step) * $step}]
      set above [expr {$origin + (($band_y1 - $origin + $step - 1) / $step) * $step}]
      set x0 [$box xMin]
      set x1 [$box xMax]
      odb::dbGuide_destroy $guide
      add_guide $net $m5 $m6 $x0 [expr {$below - $step}] $x1 [expr {$above + $step}]
      add_guide $net $m7 $m7 $x0 [expr {$below - $step}] $x1 [expr {$above + $step}]
      add_guide $net $m6 $m7 $x0 [expr {$below - $step}] $x1 $below
      add_guide $net $m6 $m7 $x0 $above $x1 [expr {$above + $step}]
      incr moved
      dict set nets [$net getName] 1
      break
    }
  }
}
puts "band_guides: [llength $bands] bands, $moved M6 guides inside them on [dict size $nets] nets given room outside"
write_db $stage_dir/5_1_global_route.odb
