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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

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
add_pdn_connect -grid core -layers {M2 M5}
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
