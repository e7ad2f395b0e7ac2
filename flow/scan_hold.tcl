# More hold margin on scan paths at global route
#
# Sourced by flow/global_route.tcl after its hold repair, with the HB delay
# cells free. Detailed routing took scan paths at the top further from hold
# than global route had estimated: in run top_r15 the route stage lengthened
# leaf nets of the response FIFO's gated clocks, and register-to-SI paths
# that hold repair had left at its 10 ps margin missed hold at sign-off by
# 7.6 ps (slow corner) and 5.4 ps (fast) (runs/top_r15.rst). Such a path is
# a register's output straight into the next register's SI pin, and its
# setup has the whole period, so each SI pin under SCAN_HOLD_PS of hold at
# either corner gets one HB1 delay cell in front of it, in up to three rounds.
# Functional paths keep the hold repair's own margin.

set scan_hold_master HB1xp67_ASAP7_75t_L
set scan_hold_setup_floor 100
set scan_hold_count 0
set scan_hold_block [ord::get_db_block]
set scan_hold_dbu [$scan_hold_block getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max $::env(SCAN_HOLD_PS)] {
    if {[$path_end is_check]} {
      lappend pins [[$path_end vertex] pin]
    }
  }
  # Slacks are read before the first cell goes in, so that timing is not
  # brought up to date after each one
  set chosen {}
  foreach pin $pins {
    if {[$pin is_top_level_port] || [get_name [$pin port]] ne "SI"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq ""} {
      error "scan_hold: no setup slack read at [get_full_name $pin]"
    }
    if {$setup >= $scan_hold_setup_floor} {
      lappend chosen $pin
    }
  }
  set round_count 0
  foreach pin $chosen {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set name scan_hold_$scan_hold_count
    insert_buffer -buffer_cell $scan_hold_master -net [$pin net] -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / double($scan_hold_dbu)}] [expr {[$box yMin] / double($scan_hold_dbu)}]] \
      -buffer_name $name -net_name ${name}_si
    incr scan_hold_count
    incr round_count
  }
  puts "scan_hold: round $round, $round_count SI pins under $::env(SCAN_HOLD_PS) ps of hold got a delay cell"
  if {$round_count == 0} {
    break
  }
}
puts "scan_hold: $scan_hold_count delay cells on scan paths"
