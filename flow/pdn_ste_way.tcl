# Way power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source flow/load.tcl
load_stage $stage_dir/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps by column
# Over the SRAM columns the straps keep the 5.4 um pitch that joins the SRAM
# supply pins. Over each logic strip they are wider and run from halo edge to
# halo edge: with one pitch for the whole way the strap nearest a halo could
# fall inside it and leave the rails unfed for up to 4.9 um, and in the chip
# bus bands, which have no M6, the current comes down on M5 alone.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo $::env(WAY_MACRO_HALO)
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]]
  }
}
set columns [lsort -unique -real -index 0 $columns]

# Pairs spread evenly over a span, at most a pitch apart, the outer straps a
# margin inside it. The offset is the first strap's centre.
proc add_m5_pairs {west east width pitch margin} {
  set room [expr {$east - $west - 2 * $margin - (2 * $width + 0.072)}]
  set count [expr {int(ceil($room / $pitch - 1e-6)) + 1}]
  set step [expr {round($room / ($count - 1) / 0.048) * 0.048}]
  set offset [expr {ceil(($west + $margin + $width / 2) / 0.048) * 0.048}]
  add_pdn_stripe -grid core -layer M5 -width $width -spacing 0.072 -pitch $step -offset $offset \
    -number_of_straps $count
}
set strip_west [expr {[$core xMin] / double($dbu)}]
foreach column $columns {
  lassign $column west east
  if {$west > $strip_west} {
    add_m5_pairs $strip_west $west 0.216 5.4 0.3
  }
  add_m5_pairs [expr {max($west, $strip_west)}] $east 0.12 5.4 2.5
  set strip_west $east
}
add_m5_pairs $strip_west [expr {[$core xMax] / double($dbu)}] 0.216 5.4 0.3

# M6 straps only between the chip bus bands, four pairs in each free stretch
set band_pitch $::env(M6_BAND_PITCH)
set free_start [expr {$::env(M6_BAND_OFFSET) + $::env(M6_BAND_HEIGHT)}]
set free_length [expr {$band_pitch - $::env(M6_BAND_HEIGHT)}]
set pair_pitch [expr {$free_length / 4}]
for {set pair 0} {$pair < 4} {incr pair} {
  set offset [expr {fmod($free_start + $pair_pitch * ($pair + 0.5) - 0.336, $band_pitch)}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
# Two via columns at most under a strap: the full array under the 0.216 um
# straps left 7% less M3 to the global route and made its wires 7% longer
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins on M4, joined by the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# pdngen makes pins only where the straps meet the die edge. The way's supply
# pins are its whole M6 straps instead, so that the top can join them from M7
# anywhere along their length.
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  $bpin setPlacementStatus FIRM
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $stage_dir/2_2_pdn.odb
