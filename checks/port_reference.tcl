# Register that the top's port budgets count from, as the top's sign-off
# picks it: the top's netlist with the ways as their timing models, one
# corner and one mode. Prints the register's clock pin.
#
# Environment: CORNER, MODE, TOP_NETLIST, TOP_SPEF, WAY_VIEW (the way's
# Liberty view of that corner).

foreach name {CORNER MODE TOP_NETLIST TOP_SPEF WAY_VIEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port reference: $name is not set"
  }
}
set corner $::env(CORNER)

source flow/kit.tcl
define_corners $corner
foreach lib [kit_libs $corner] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $::env(WAY_VIEW)
read_verilog $::env(TOP_NETLIST)
link_design ste
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc constraints/ste_$::env(MODE).sdc

set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  error "port reference: expected one register chosen for clk, found [llength $chosen]"
}
puts "PORT_REFERENCE [get_full_name $::clock_arrival::chosen([lindex $chosen 0])]"
