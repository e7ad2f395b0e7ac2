# Top power grid: rails and straps in the spine and strips, M7 straps over
# everything, M8 and M9 mesh

source flow/load.tcl
load_stage $stage_dir/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# M8 and M9 carry no signals: the widest straps the rules allow, M8 at half
# the bump pitch, for the ways' 240 mW besides the spine's own
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Ways: their M6 supply pins meet the M7 straps
define_pdn_grid -name ways -voltage_domains CORE -macro -cells ste_way -halo {0 0 0 0}
add_pdn_connect -grid ways -layers {M6 M7} -cut_pitch {0.08 0.08}

# NAT SRAM: M4 supply pins joined by the M5 straps. The core grid leaves out
# its vias within the halo, and the floorplan keeps rows up to 1 um from the
# SRAM (cut_rows), so the halo stays inside that: with 2 um the rails of the
# four rows beside each edge met no M5 strap along the SRAM's width and fed
# their cells from straps up to 11 um away, the top's worst static drop (run
# rebuild_0456cd9, runs/rebuild_0456cd9.rst)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $stage_dir/2_2_pdn.odb
