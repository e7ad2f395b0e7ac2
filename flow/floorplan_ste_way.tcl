# Way floorplan: one column per bank, control strip and pins on the east (spine) edge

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

# Macros by bank
set key_macros [dict create]
set result_macros [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "macro [$inst getName] has no bank index"
  }
  switch [$master getName] {
    fakeram_256x128 { dict set key_macros $bank $inst }
    fakeram_256x64 { dict set result_macros $bank $inst }
  }
}
set banks [dict size $key_macros]
if {$banks == 0 || [dict size $result_macros] != $banks} {
  error "expected one key and one result SRAM per bank, found $banks and [dict size $result_macros]"
}
set key_master [$db findMaster fakeram_256x128]
set result_master [$db findMaster fakeram_256x64]
set macro_width [um [$key_master getWidth]]
set key_height [um [$key_master getHeight]]
set result_height [um [$result_master getHeight]]
# The key SRAM's lowest pin lies 48 nm above its foot, so it stands a little
# above the result SRAM, or its wire breaks M4 spacing to the macro below
set macro_gap 1.08
set column_height [expr {$key_height + $macro_gap + $result_height}]
set macro_area [expr {$banks * $macro_width * ($key_height + $result_height)}]

# Outline
# The way and the channel above it span a whole number of M6 band pitches, so
# the chip bus bands run on across the north and south ways at the top.
set band_pitch $::env(M6_BAND_PITCH)
set channel $::env(WAY_CHANNEL)
set halo $::env(WAY_MACRO_HALO)
set height [expr {ceil(($column_height + 2 * $halo + $channel) / $band_pitch) * $band_pitch - $channel}]
set placed_cell_area [expr {$cell_area * $::env(WAY_CELL_GROWTH)}]
set core_area [expr {($macro_area + $placed_cell_area) / $::env(WAY_UTILIZATION)}]
set width [snap_up [expr {$core_area / $height}] 1.728]
set control_strip $::env(WAY_CONTROL_STRIP)
set column_pitch [expr {($width - $control_strip) / $banks}]
puts "way: $banks banks, cells [format %.0f $cell_area] um2 synthesized, [format %.0f $placed_cell_area] um2 expected placed"
puts "way: outline [format %.3f $width] x [format %.3f $height] um, column pitch [format %.2f $column_pitch] um"

# The core stops a row short of the north and south edges, where the rails
# could not get their vias inside the die
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Bank columns: result SRAM at the foot, key SRAM on top, mirrored so that the
# pins face east into the bank's logic strip
set column_base [snap [expr {($height - $column_height) / 2}] 2.16]
dict for {bank key_inst} $key_macros {
  set x [snap [expr {$bank * $column_pitch}] 0.432]
  place_macro -macro_name [[dict get $result_macros $bank] getName] \
    -location [list $x $column_base] -orientation MY
  place_macro -macro_name [$key_inst getName] \
    -location [list $x [expr {$column_base + $result_height + $macro_gap}]] -orientation MY
}
foreach inst [concat [dict values $key_macros] [dict values $result_macros]] {
  $inst setPlacementStatus FIRM
}

# Chip bus bands: M6 kept free by routing blockages
set m6 [[$db getTech] findLayer M6]
set band_height $::env(M6_BAND_HEIGHT)
for {set y $::env(M6_BAND_OFFSET)} {$y < $height} {set y [expr {$y + $band_pitch}]} {
  set top [expr {min($y + $band_height, $height)}]
  odb::dbObstruction_create $block $m6 0 [expr {round($y * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($top * $dbu)}]
}
proc in_band {y margin} {
  set offset [expr {fmod($y - $::env(M6_BAND_OFFSET) + 1000 * $::env(M6_BAND_PITCH), $::env(M6_BAND_PITCH))}]
  return [expr {$offset > -$margin && $offset < $::env(M6_BAND_HEIGHT) + $margin
    || $offset > $::env(M6_BAND_PITCH) - $margin}]
}

# Pins, all on the east edge
# Commands go west over the columns on M6, between the bands. Returns, BIST,
# test pins, clock and reset are on M4.
set port_names [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
proc ports {groups} {
  set names {}
  foreach group $groups {
    set pattern [format {^%s(\[|$)} $group]
    lappend names {*}[lsearch -all -inline -regexp $::port_names $pattern]
  }
  return $names
}
set command_pins [ports {cmd_valid cmd_op cmd_row cmd_key_ce cmd_key_we cmd_bank cmd_flags cmd_key cmd_result}]
# Pin places on every fourth track of M6 (0.064 um pitch) and M4 (0.048 um)
set m6_slots {}
for {set y [expr {0.016 + 16 * 0.064}]} {$y < $height - 1.0} {set y [expr {$y + 0.256}]} {
  if {![in_band $y 0.5]} {
    lappend m6_slots $y
  }
}
set m4_slots {}
for {set y [expr {0.012 + 20 * 0.048}]} {$y < $height - 1.0} {set y [expr {$y + 0.192}]} {
  lappend m4_slots $y
}
if {[llength $command_pins] > [llength $m6_slots]} {
  error "[llength $command_pins] command pins for [llength $m6_slots] M6 places"
}
set pin_x [expr {$width - 0.096}]
set step [expr {[llength $m6_slots] / double([llength $command_pins])}]
set index 0
foreach name $command_pins {
  place_pin -pin_name $name -layer M6 -location [list $pin_x [lindex $m6_slots [expr {int($index * $step)}]]] \
    -pin_size {0.192 0.032}
  incr index
}

# Each chain's pins sit at the height of the flops that it will stitch
set fixed_m4 [dict create]
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set y [expr {($chain + 0.5) * $height / $chains}]
  set slot [expr {int($y / 0.192)}]
  dict set fixed_m4 "test_scan_in\[$chain\]" $slot
  dict set fixed_m4 "test_scan_out\[$chain\]" [expr {$slot + 2}]
}
dict set fixed_m4 clk [expr {int($height / 2 / 0.192) + 6}]
dict for {name slot} $fixed_m4 {
  place_pin -pin_name $name -layer M4 -location [list $pin_x [lindex $m4_slots $slot]] -pin_size {0.192 0.024}
}
set free_m4 {}
set taken [dict values $fixed_m4]
for {set slot 0} {$slot < [llength $m4_slots]} {incr slot} {
  if {[lsearch -exact $taken $slot] < 0 && [lsearch -exact $taken [expr {$slot - 1}]] < 0
      && [lsearch -exact $taken [expr {$slot + 1}]] < 0} {
    lappend free_m4 $slot
  }
}
set other_pins [ports {ret_valid ret_hit ret_bank ret_valid_vec ret_aged_vec ret_match_vec ret_old_vec
  ret_flags ret_key ret_result bist_start bist_done bist_fail bist_fail_macro bist_fail_addr
  rst_n test_scan_en test_mbist_mode}]
set step [expr {[llength $free_m4] / double([llength $other_pins])}]
set index 0
foreach name $other_pins {
  set slot [lindex $free_m4 [expr {int($index * $step)}]]
  place_pin -pin_name $name -layer M4 -location [list $pin_x [lindex $m4_slots $slot]] -pin_size {0.192 0.024}
  incr index
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place"
  }
}

# Taps, with rows cut around the macros
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -halo_width_x $halo -halo_width_y $halo

source flow/scan_swap.tcl

# Signals route on M2 to M6; M1 is left to the cells
$block setMinRoutingLayer [[[$db getTech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer M6] getRoutingLevel]

report_design_area
write_db $stage_dir/2_1_floorplan.odb
