# Setup repair by Vt swap along each failing path (ECO_REROUTE = 0)
#
# repair_timing in flow/eco.tcl works from the worst endpoint down and can
# stop on endpoints that no swap of the top's cells mends (scan outputs,
# whose budgets the flow keeps 40 ps tighter than sign-off's), so endpoints
# further down the list may keep their misses: sign-off of run top_r19 read
# rsp_ready into u_response.read_pointer[1] 2.1 ps short at the slow corner,
# a path through RVT and LVT cells (runs/top_r19.rst). Here every endpoint under
# ECO_SETUP_PS of setup slack gets the cells of its worst path moved to the
# fastest Vt of their footprint, launch end first, until it clears; the
# launch clock's tree is not touched (flow/eco_list.tcl). A swap
# that takes the hold slack at the cell's output under ECO_HOLD_PS is undone,
# so the hold that flow/eco_hold.tcl left stays. The swaps are added to the
# ECO's list, which flow/eco_swaps.tcl makes in place.

source flow/load.tcl
source flow/eco_list.tcl
set swaps [load_routed $stage_dir]
set margin $::env(ECO_SETUP_PS)
set hold_floor $::env(ECO_HOLD_PS)

proc fastest {master_name} {
  if {[regsub {_(L|R)$} $master_name {_SL} faster]} {
    return $faster
  }
  return ""
}

# each endpoint with its slack as found, read before any swap
set paths [lmap entry [path_drivers max $margin 5000] {
  lassign $entry endpoint drivers
  list $endpoint [get_property $endpoint slack_max] $drivers
}]
puts "eco_setup: [llength $paths] endpoints under $margin ps of setup"
set swapped 0
set undone 0
set left 0
foreach entry $paths {
  lassign $entry endpoint slack_before drivers
  lassign [swap_along $endpoint slack_max $margin [lreverse $drivers] fastest slack_min $hold_floor eco_setup] made back
  incr swapped $made
  incr undone $back
  set slack_after [get_property $endpoint slack_max]
  if {$slack_after < $margin} {
    incr left
  }
  puts [format "eco_setup: %s %.1f ps to %.1f ps" [get_full_name $endpoint] $slack_before $slack_after]
}
puts "eco_setup: $swapped swaps to the fastest Vt, $undone undone for hold; $left endpoints still under $margin ps"

write_swaps $stage_dir/eco_swaps.txt $swaps
