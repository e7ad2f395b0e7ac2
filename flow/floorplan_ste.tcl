# Top floorplan: four ways in mirrored pairs around a vertical spine

source flow/load.tcl
read_lefs
read_verilog $stage_dir/1_synth.v
link_design $level
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# Outline from the way's abstract
set way_master [$db findMaster ste_way]
set way_width [um [$way_master getWidth]]
set way_height [um [$way_master getHeight]]
# Margins on the site grid, so that the core and its rows start at the ways' edges
set margin_x [snap_up $::env(TOP_MARGIN) 0.054]
set margin_y [snap_up $::env(TOP_MARGIN) 0.27]
set io_strip $::env(TOP_IO_STRIP)
set channel $::env(WAY_CHANNEL)

# The spine is widened from its planned width when the top's own cells need
# more room than the spine and the two I/O strips give at the target density
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getName] ne "ste_way"} {
    set sram_area [expr {$sram_area + $area}]
  }
}
set needed [expr {$cell_area * $::env(TOP_CELL_GROWTH) / $::env(TOP_UTILIZATION) + $sram_area}]
set spine_height [expr {2 * $way_height + $channel}]
set spine_for_cells [expr {($needed - 4 * $io_strip * $way_width) / (2 * $io_strip + $spine_height)}]
set spine [snap_up [expr {max($::env(TOP_SPINE_WIDTH), $spine_for_cells)}] 0.432]
puts "top: cells [format %.0f $cell_area] um2 synthesized, spine [format %.2f $spine_for_cells] um needed"
set way_pitch [expr {$way_height + $channel}]
if {abs($way_pitch / $::env(M6_BAND_PITCH) - round($way_pitch / $::env(M6_BAND_PITCH))) > 1e-6} {
  error "ways stand [format %.3f $way_pitch] um apart, not a whole number of M6 band pitches"
}
# Way origins sit on the 0.192 um grid of M4 and M6 tracks, so the ways' pins
# land on the top's tracks
set south [snap_up [expr {$margin_y + $io_strip}] 0.192]
set width [expr {2 * $margin_x + 2 * $way_width + $spine}]
set height [expr {2 * $south + 2 * $way_height + $channel}]
puts "top: outline [format %.3f $width] x [format %.3f $height] um, spine [format %.3f $spine] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Ways: west pair R0, east pair MY, so that every pin edge faces the spine
set north [expr {$south + $way_pitch}]
set west $margin_x
set east [expr {$margin_x + $way_width + $spine}]
set way_places [dict create \
  u_way0 [list $west $south R0] \
  u_way1 [list $west $north R0] \
  u_way2 [list $east $south MY] \
  u_way3 [list $east $north MY]]
dict for {name place} $way_places {
  lassign $place x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ste_way"} {
    error "no way instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# NAT bitmap SRAM in the middle of the spine's north half, clear of the ways'
# pins on both sides
set spine_west [expr {$margin_x + $way_width}]
set spine_east [expr {$spine_west + $spine}]
set sram "NULL"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set sram $inst
  }
}
if {$sram ne "NULL"} {
  set sram_master [$sram getMaster]
  set sram_x [snap [expr {($spine_west + $spine_east - [um [$sram_master getWidth]]) / 2}] 0.432]
  set sram_y [snap [expr {$north + ($way_height - [um [$sram_master getHeight]]) / 2}] 2.16]
  place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0
  $sram setPlacementStatus FIRM
}

# Rows only in the spine and the I/O strips: the channel between the north
# and south ways gets none
cut_rows -halo_width_x 1 -halo_width_y 1
set strip_south $south
set strip_north [expr {$height - $south}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside_strip [expr {[um [$box yMax]] <= $strip_south + 1e-6 || [um [$box yMin]] >= $strip_north - 1e-6}]
  set inside_spine [expr {[um [$box xMin]] >= $spine_west - 1e-6 && [um [$box xMax]] <= $spine_east + 1e-6}]
  if {!$inside_strip && !$inside_spine} {
    odb::dbRow_destroy $row
  }
}

# Chip bus bands at the ways' band heights, kept free on M6 across the whole
# die so that a bus can cross the spine as well as the ways. The power grid
# leaves its M6 straps out of these blockages too.
set m6 [[$db getTech] findLayer M6]
foreach y [list $south $north] {
  for {set band $::env(M6_BAND_OFFSET)} {$band < $way_height} {set band [expr {$band + $::env(M6_BAND_PITCH)}]} {
    set top [expr {min($band + $::env(M6_BAND_HEIGHT), $way_height)}]
    odb::dbObstruction_create $block $m6 0 [expr {round(($y + $band) * $dbu)}] \
      [expr {round($width * $dbu)}] [expr {round(($y + $top) * $dbu)}]
  }
}

# Pins on M5: request and response on the south edge, events, test and reset
# on the north edge, each group packed towards the spine
set port_names [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
proc ports {groups} {
  set names {}
  foreach group $groups {
    set pattern [format {^%s(\[|$)} $group]
    lappend names {*}[lsearch -all -inline -regexp $::port_names $pattern]
  }
  return $names
}
set pin_pitch 0.384
set center [snap [expr {$width / 2}] 0.048]
proc place_row {names edge_y start direction} {
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$edge_y == 0 ? 0.096 : $edge_y - 0.096}]] \
      -pin_size {0.024 0.192}
    set x [expr {$x + $direction * $::pin_pitch}]
  }
}
place_pin -pin_name clk -layer M5 -location [list $center 0.096] -pin_size {0.024 0.192}
place_row [lreverse [ports {req_valid req_ready req_data}]] 0 [expr {$center - 4 * $pin_pitch}] -1
place_row [ports {rsp_valid rsp_ready rsp_data}] 0 [expr {$center + 4 * $pin_pitch}] 1
place_pin -pin_name rst_n -layer M5 -location [list $center [expr {$height - 0.096}]] -pin_size {0.024 0.192}
place_row [lreverse [ports {evt_valid evt_ready evt_data}]] $height [expr {$center - 4 * $pin_pitch}] -1
place_row [ports {test_scan_en test_mbist_mode test_scan_in test_scan_out}] $height [expr {$center + 4 * $pin_pitch}] 1
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place"
  }
}

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -halo_width_x 1 -halo_width_y 1

source flow/scan_swap.tcl

# Signals route on M2 to M7; M8 and M9 carry only the supply mesh
$block setMinRoutingLayer [[[$db getTech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer M7] getRoutingLevel]

report_design_area
write_db $stage_dir/2_1_floorplan.odb
