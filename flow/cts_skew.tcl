# Late clock for registers that still miss setup after the tree's setup repair
#
# A register that misses setup at its D pin, while every path it launches has
# slack to spare, gets one BUFx2 ahead of its clock pin, shared by the
# registers of its leaf net. The event FIFO's head took the event ready input
# 67 ps after the mean clock arrival that the port budgets count from, in run
# clean_fc7ef51, and missed by 8.7 ps there with 175 ps to spare at its
# outputs (runs/top_capture_skew.rst).
#
# A register qualifies when its setup slack at D is below SKEW_BELOW_PS, the
# worst slack of the paths it launches is above SKEW_LAUNCH_PS, and its hold
# slack at D is above SKEW_HOLD_PS, so that the shift makes no new hold miss
# on the data pin (scan paths into SI are left to hold repair).

set skew_master BUFx2_ASAP7_75t_L
set below $::env(SKEW_BELOW_PS)
set launch_floor $::env(SKEW_LAUNCH_PS)
set hold_floor $::env(SKEW_HOLD_PS)
estimate_parasitics -placement

# Candidates: register D pins under the threshold
set by_net [dict create]
set chosen 0
set refused 0
# The path ends go stale at the next timing query, so their pins are taken first
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint -slack_max $below] {
  if {[$path_end is_check]} {
    lappend endpoints [[$path_end vertex] pin]
  }
}
foreach pin $endpoints {
  if {[$pin is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]
      || [get_name [$pin port]] ne "D"} {
    continue
  }
  set register [$pin instance]
  set hold [get_property $pin slack_min]
  set launch [get_property [$register find_pin QN] slack_max]
  if {$hold eq "" || $launch eq ""} {
    error "cts_skew: no slack read at [get_full_name $register]"
  }
  if {$launch < $launch_floor || $hold < $hold_floor} {
    incr refused
    continue
  }
  set clock_pin [$register find_pin CLK]
  dict lappend by_net [[$inst findITerm CLK] getNet] [list $inst $clock_pin]
  incr chosen
}

# One buffer per leaf net, at its registers' centre
set count 0
dict for {clock_net loads} $by_net {
  set xs {}
  set ys {}
  set pins {}
  foreach load $loads {
    lassign $load inst pin
    set box [$inst getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    lappend pins $pin
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double([$block getDbUnitsPerMicron])}]
  set name capture_skew_$count
  insert_buffer -buffer_cell $skew_master -net [[lindex $loads 0 1] net] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_clk
  # the tool may append a number to the names it was given
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  incr count
}
puts "cts_skew: $chosen registers on $count leaf nets clocked one buffer later; $refused refused for their launch or hold slack"
detailed_placement
estimate_parasitics -placement
