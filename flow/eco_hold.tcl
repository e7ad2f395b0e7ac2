# Hold repair by Vt swap on the routed database (ECO_REROUTE = 0)
#
# Detailed routing took up to 22 ps of hold from paths that global route had
# left 10 ps clear, and the top's ECO adds no buffers, since it keeps every
# wire (runs/top_eco_hold.rst). A slower Vt of the same footprint adds delay
# in place: the cells on each path under ECO_HOLD_PS of hold slack move to
# the next slower Vt (SLVT, LVT, RVT), last cell first, while the setup
# slack at the cell's output stays above ECO_HOLD_SETUP_PS, until the path
# clears. The launch clock's tree is not touched (flow/eco_list.tcl). The swaps are added to the ECO's list, which flow/eco_swaps.tcl
# makes.

source flow/load.tcl
source flow/eco_list.tcl
set swaps [load_routed $stage_dir]
set margin $::env(ECO_HOLD_PS)
set setup_floor $::env(ECO_HOLD_SETUP_PS)

proc slower {master_name} {
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "${from}\$" $master_name $to slower]} {
      return $slower
    }
  }
  return ""
}

set paths [path_drivers min $margin 2000]
puts "eco_hold: [llength $paths] endpoints under $margin ps of hold"
set swapped 0
set undone 0
set left 0
foreach entry $paths {
  lassign $entry endpoint drivers
  # from the capture end back to the launch
  lassign [swap_along [list get_property $endpoint slack_min] $margin $drivers slower slack_max $setup_floor eco_hold] made back
  incr swapped $made
  incr undone $back
  if {[get_property $endpoint slack_min] < 0} {
    incr left
    puts [format "eco_hold: %s left at %.1f ps" [get_full_name $endpoint] [get_property $endpoint slack_min]]
  }
}
puts "eco_hold: $swapped swaps to a slower Vt, $undone undone for setup; $left endpoints still under 0 ps"

write_swaps $stage_dir/eco_swaps.txt $swaps
