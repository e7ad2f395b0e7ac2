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
#
# A register on a port path keeps its clock within SKEW_PORT_PS of the mean
# arrival that the port budgets count from, at both corners, counting the
# buffer as SKEW_BUFFER_PS. Sign-off holds those registers within 44.45 ps
# (5% of the period) of the mean, and in run top_r15 the ingress head's
# u_ingress.head_entry[71], already on a late leaf, was taken to 50.9 ps past
# it (runs/top_r15.rst), where this stage had read it 14 ps past. The ports
# that count are every input and output but the clock, test_scan_en and
# test_mbist_mode, which every sign-off mode holds constant; the scan inputs
# and outputs count, for shift mode.

set skew_master BUFx2_ASAP7_75t_L
set below $::env(SKEW_BELOW_PS)
set launch_floor $::env(SKEW_LAUNCH_PS)
set hold_floor $::env(SKEW_HOLD_PS)
set port_reach [sta::time_ui_sta $::env(SKEW_PORT_PS)]
set buffer_delay [sta::time_ui_sta $::env(SKEW_BUFFER_PS)]
estimate_parasitics -placement

# Clock latency of each register at each corner, as the port budgets measure
# it (/opt/signoff/sdc.tcl), and their mean
lassign [::clock_arrival::measure clk] - pins means
if {![dict size $means]} {
  error "cts_skew: no register latency read for clk"
}
set latency [dict create]
dict for {pin corners} $pins {
  dict set latency [get_full_name $pin] $corners
}

# Registers on port paths
set port_registers [dict create]
set counted_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|test_scan_en|test_mbist_mode)$}]
foreach pin [get_fanout -from [get_ports $counted_inputs] -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
puts "cts_skew: [dict size $port_registers] registers on port paths, mean arrival [join [dict values [dict map {corner mean} $means {format {%s %.1f ps} $corner [sta::time_sta_ui $mean]}]] {, }]"

# Candidates: register D pins under the threshold
set by_net [dict create]
set chosen 0
set refused 0
set port_refused 0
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
  set register_name [get_full_name $register]
  if {[dict exists $port_registers $register_name]} {
    if {![dict exists $latency $register_name/CLK]} {
      error "cts_skew: no clock latency read at $register_name"
    }
    set late 0
    dict for {corner time} [dict get $latency $register_name/CLK] {
      if {$time + $buffer_delay > [dict get $means $corner] + $port_reach} {
        set late 1
      }
    }
    if {$late} {
      incr port_refused
      continue
    }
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
puts "cts_skew: $chosen registers on $count leaf nets clocked one buffer later; $refused refused for their launch or hold slack, $port_refused on port paths for their clock latency"
detailed_placement
estimate_parasitics -placement
