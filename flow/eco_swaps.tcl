# Vt swaps chosen by flow/eco.tcl (ECO_REROUTE = 0), made on the routed
# database in a session without the global router, so that every wire stays

source flow/load.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc wireless_nets {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}
set wireless [wireless_nets]

set handle [open $stage_dir/eco_swaps.txt]
set count 0
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_swaps: cannot read '$line'"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco_swaps: $name to $master_name changes the cell's width"
  }
  if {![$inst swapMaster $master]} {
    error "eco_swaps: swap of $name to $master_name refused"
  }
  incr count
}
close $handle
if {[wireless_nets] != $wireless} {
  error "eco_swaps: nets without a wire went from $wireless to [wireless_nets]"
}
puts "eco_swaps: $count cells swapped, $wireless nets without a wire before and after"
write_db $stage_dir/5_2_eco.odb
file copy -force $stage_dir/5_route.spef $stage_dir/5_2_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_2_eco.spef
}
stage_reports eco
