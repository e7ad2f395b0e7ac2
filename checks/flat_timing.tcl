# Flat timing of the whole engine: the top's netlist with each ste_way
# instance linked to the way's own routed netlist, the top's SPEF and the
# way's SPEF read onto each instance. One corner and one mode a session.
#
# Sign-off times each level alone, the top against the way's timing models.
# This run times both levels at once, so that paths across a way's edge see
# the way's real clock tree and wires under the top's tree.
#
# Environment: CORNER (slow, fast), MODE (func, shift, mbist), TOP_NETLIST,
# WAY_NETLIST, TOP_SPEF, WAY_SPEF, TOP_DEF (for each way's orientation),
# PORT_REFERENCE (the top's reference register clock pin), OUT.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}
proc need_file {name} {
  set path [need $name]
  if {![file exists $path]} {
    error "flat timing: $name names $path, which does not exist"
  }
  return $path
}

set corner [need CORNER]
set mode [need MODE]
set top_netlist [need_file TOP_NETLIST]
set way_netlist [need_file WAY_NETLIST]
set top_spef [need_file TOP_SPEF]
set way_spef [need_file WAY_SPEF]
set top_def [need_file TOP_DEF]
set out [need OUT]

source flow/kit.tcl
define_corners $corner
foreach lib [kit_libs $corner] {
  read_liberty -corner $corner $lib
}
read_verilog $way_netlist
read_verilog $top_netlist
link_design ste

# Way instances and their orientation, from the top's DEF
set ways {}
set def [open $top_def]
while {[gets $def line] >= 0} {
  if {[regexp {^\s*-\s+(\S+)\s+ste_way\s.*\(\s*-?\d+\s+-?\d+\s*\)\s+(\S+)} $line -> name orient]} {
    # DEF names R0 and MY as N and FN
    dict set ways [string map {\\ {}} $name] [string map {FN MY FS MX S R180 N R0} $orient]
  }
}
close $def
if {[dict size $ways] != 4} {
  error "flat timing: found [dict size $ways] ste_way instances in $top_def, not 4"
}

read_spef $top_spef
dict for {name orient} $ways {
  read_spef -path $name $way_spef
}

# Port budgets count from the top's own reference register
# (checks/port_reference.tcl), as in the top's sign-off
set ::port_reference [need PORT_REFERENCE]
if {[llength [get_pins -quiet $::port_reference]] != 1} {
  error "flat timing: PORT_REFERENCE names $::port_reference, which is not one pin"
}
set ::clock_tree_built 1
read_sdc constraints/ste_$mode.sdc
set_propagated_clock [all_clocks]

set result [open $out w]
proc say {text} {
  puts $::result $text
  puts $text
}

# Every net with a load must carry parasitics
report_parasitic_annotation -report_unannotated > $out.annotation
set file [open $out.annotation]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "flat timing: no count of unannotated drivers in the annotation report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "flat timing: no count of partially annotated drivers in the annotation report"
}

# A driver whose net reaches nothing (an unused input port, a clock tree's
# dummy load cell) needs no parasitics; every other one does
set dangling 0
set missing {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    # a port's net carries its name, and an unused port has none
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    error "flat timing: unannotated driver $name is neither a port nor a pin"
  }
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 : 0}]
  if {$loads > 0} {
    lappend missing $name
  } else {
    incr dangling
  }
}
set unannotated [llength $missing]

set failed 0
say "note annotation: $dangling unannotated drivers reach no load and are left out"
if {$unannotated > 0 || $partial > 0} {
  say "FAIL annotation: $unannotated drivers with loads have no parasitics ([lrange $missing 0 4]), $partial partly annotated"
  set failed 1
} else {
  say "PASS annotation: every driver has parasitics"
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list $slack $start $end]
}

# One verdict line: the worst path of a side, or a failure when none was timed
proc judge {label side args} {
  lassign [worst $side {*}$args] slack start end
  if {$slack eq ""} {
    say "FAIL $label: no path was timed"
    set ::failed 1
    return
  }
  if {$slack < 0} {
    set ::failed 1
  }
  say [format "%s %s: %.1f ps, %s to %s" [expr {$slack >= 0 ? "PASS" : "FAIL"}] $label $slack $start $end]
}

foreach side {max min} check {setup hold} {
  judge $check/$mode/$corner $side
}

# The func and mbist SDCs set a false path from every scan input; its proof
# on these netlists is checks/scan_input_proof.tcl
if {$mode in {func mbist}} {
  source checks/scan_input_proof.tcl
  set verdict [scan_input_proof]
  say $verdict
  if {![string match PASS* $verdict]} {
    set failed 1
  }
}

# Paths that cross each way's edge, one line per instance and orientation
dict for {name orient} $ways {
  foreach side {max min} check {setup hold} {
    judge "$check/$mode/$corner/$name ($orient) across the edge" $side -through [get_pins $name/*]
  }
}

# Clock balance across the levels, in the functional mode: the mean clock
# arrival at each way's port registers against that at the spine registers
# they talk to. Sign-off sees one level's registers at a time, so only this
# run measures it.
proc clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    foreach name {CLK clk} {
      set clock [get_pins -quiet [get_full_name $inst]/$name]
      if {[llength $clock] == 1} {
        dict set found [get_full_name $clock] $clock
        break
      }
    }
  }
  return [dict values $found]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
# Registers at both ends of the paths through a set of pins
proc path_ends {pins} {
  set starts {}
  set ends {}
  foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend starts [get_property $path startpoint]
    lappend ends [get_property $path endpoint]
  }
  return [list [clock_pins $starts] [clock_pins $ends]]
}
if {$mode eq "func"} {
  dict for {name orient} $ways {
    lassign [path_ends [get_pins $name/cmd_*]] spine_command way_command
    lassign [path_ends [get_pins $name/ret_*]] way_return spine_collect
    set groups [dict create "way command registers" $way_command "way return registers" $way_return \
      "spine command registers" $spine_command "spine collect registers" $spine_collect]
    set means [dict create]
    set line "$corner $name ($orient):"
    dict for {group pins} $groups {
      if {[llength $pins] == 0} {
        say "FAIL balance: no $group found for $name"
        set failed 1
        continue
      }
      dict set means $group [mean_arrival $pins]
      append line [format " %s %d at %.1f ps;" $group [llength $pins] [dict get $means $group]]
    }
    if {[dict size $means] == 4} {
      set way_mean [expr {([dict get $means "way command registers"] + [dict get $means "way return registers"]) / 2}]
      set spine_mean [expr {([dict get $means "spine command registers"] + [dict get $means "spine collect registers"]) / 2}]
      set offset [expr {$way_mean - $spine_mean}]
      # The port budgets count 100 ps of clock skew between the levels
      # (doc/constraints.rst)
      set verdict [expr {abs($offset) <= 100 ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        set failed 1
      }
      say [format "%s balance %s way less spine %.1f ps (at most 100)" $verdict $line $offset]
    }
  }
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out.setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out.hold
say [expr {$failed ? "FLAT FAIL" : "FLAT PASS"}]
close $result
exit $failed
