# Setup repair by Vt swap along each failing path (ECO_REROUTE = 0)
#
# repair_timing in flow/eco.tcl works from the worst endpoint down and can
# stop on endpoints that no swap of the top's cells mends (scan outputs,
# whose budgets the flow keeps 40 ps tighter than sign-off's), so endpoints
# further down the list may keep their misses: sign-off of run top_r19 read
# rsp_ready into u_response.read_pointer[1] 2.1 ps short at the slow corner,
# a path through RVT and LVT cells (runs/top_r19.rst). Here each path from an
# input port under ECO_SETUP_INPUT_PS of setup slack, and then each endpoint
# under ECO_SETUP_PS, gets the cells of its worst path moved to the fastest
# Vt of their footprint, launch end first, until it clears; the launch
# clock's tree is not touched (flow/eco_list.tcl). A swap that takes the hold
# slack at the cell's output under ECO_HOLD_PS is undone, so the hold that
# flow/eco_hold.tcl left stays. The swaps are added to the ECO's list, which
# flow/eco_swaps.tcl makes in place.
#
# Input paths get the wider margin since the flow reads them easier than
# sign-off: their delays count from the clock's arrival at a reference
# register, and on that rsp_ready path the flow put the capture register's
# clock 52.9 ps later than sign-off did but the reference only 40.3 ps later,
# 12.6 ps in the path's favour (the global route of run top_r20 against
# sign-off of top_r19's final layout, runs/top_r20.rst).

source flow/load.tcl
source flow/eco_list.tcl
set swaps [load_routed $stage_dir]
set margin $::env(ECO_SETUP_PS)
set input_margin $::env(ECO_SETUP_INPUT_PS)
set hold_floor $::env(ECO_HOLD_PS)

proc fastest {master_name} {
  if {[regsub {_(L|R)$} $master_name {_SL} faster]} {
    return $faster
  }
  return ""
}

# The slack of the worst path from one input port to an endpoint
proc input_slack {port endpoint} {
  set path_ends [find_timing_paths -path_delay max -from $port -to $endpoint]
  return [get_property [lindex $path_ends 0] slack]
}

# Paths from input ports first, to ECO_SETUP_INPUT_PS, then every endpoint
# to ECO_SETUP_PS; each with its slack command, its margin and its slack as
# found, all read before any swap
set paths {}
foreach entry [path_drivers max $input_margin 5000 [all_inputs -no_clocks]] {
  lassign $entry endpoint drivers start
  set slack [list input_slack $start $endpoint]
  lappend paths [list $endpoint $slack $input_margin [{*}$slack] $drivers]
}
foreach entry [path_drivers max $margin 5000] {
  lassign $entry endpoint drivers
  set slack [list get_property $endpoint slack_max]
  lappend paths [list $endpoint $slack $margin [{*}$slack] $drivers]
}
puts "eco_setup: [llength $paths] paths under their margins"
set swapped 0
set undone 0
set left 0
foreach entry $paths {
  lassign $entry endpoint slack path_margin slack_before drivers
  lassign [swap_along $slack $path_margin [lreverse $drivers] fastest slack_min $hold_floor eco_setup] made back
  incr swapped $made
  incr undone $back
  set slack_after [{*}$slack]
  if {$slack_after < $path_margin} {
    incr left
  }
  puts [format "eco_setup: %s (%s) %.1f ps to %.1f ps" [get_full_name $endpoint] [lindex $slack 0] $slack_before $slack_after]
}
puts "eco_setup: $swapped swaps to the fastest Vt, $undone undone for hold; $left paths still under their margins"

write_swaps $stage_dir/eco_swaps.txt $swaps
