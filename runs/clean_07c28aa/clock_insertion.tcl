# Insertion delay from the clk pin on the top's final netlist, one corner a
# session (doc/integration.rst, Clock; runs/clean_07c28aa.rst). The ways are
# their timing models, the parasitics sign-off's SPEF of the corner, the
# constraints the func mode's. Each register's figure is midway between its
# early and late arrival, which carry the 5% derates.
# Run from a checkout with PLATFORM_DIR and VT_TAGS set as flow/flow.mk sets
# them: C=slow|fast|typical SPEF=... REF=<register CLK pin> sta -exit this file
# WAY_MODEL=_clk50 reads the way's models at the 50 ps clock edge, which
# sign-off reads from commit d7a4217 on (run clean_d7a4217); unset, the
# ideal-edge models that run clean_07c28aa's sign-off read.
set corner $::env(C)
source flow/kit.tcl
define_corners $corner
foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
read_liberty -corner $corner build/flow/ste_way/views/ste_way_$corner[expr {[info exists ::env(WAY_MODEL)] ? $::env(WAY_MODEL) : {}}].lib
read_verilog build/flow/ste/6_final.v
link_design ste
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/ste_func.sdc
proc mid {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  list $early $late [expr {($early + $late) / 2.0}]
}
set mids {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_property $pin full_name]
  if {[string match u_way* $inst]} continue
  if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend mids [lindex [mid $pin] 2]
}
set mids [lsort -real $mids]
set sum 0.0
foreach m $mids { set sum [expr {$sum + $m}] }
puts [format "%s registers %d: %.1f to %.1f ps, mean %.1f ps" $corner [llength $mids] [lindex $mids 0] [lindex $mids end] [expr {$sum / [llength $mids]}]]
set ways {}
foreach w {0 1 2 3} { lappend ways [lindex [mid [get_pins u_way$w/clk]] 2] }
set ways [lsort -real $ways]
puts [format "%s way clk pins: %.1f to %.1f ps" $corner [lindex $ways 0] [lindex $ways end]]
lassign [mid [get_pins u_nat.u_bitmap.u_macro/clk]] early late
puts [format "%s NAT SRAM clk: %.1f to %.1f ps" $corner $early $late]
lassign [mid [get_pins $::env(REF)]] early late m
puts [format "%s reference %s: %.1f to %.1f ps, midway %.1f ps" $corner $::env(REF) $early $late $m]
