# Clock tree, timing repair after the tree, detailed placement

source flow/load.tcl
source flow/stage_report.tcl
load_stage $stage_dir/3_place.odb
set_dont_use $::env(SYNTH_DONT_USE)
set block [ord::get_db_block]

# The platform's clock wire estimate is about 51 ohm/um, and the tree runs on
# M5 at about 19
set_wire_rc -clock -layer M5

# Clock input buffer at the port. Without it the port drives a long wire to
# the tree's root in the middle of the block, which was 105 ps on routed wire.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set clock_input [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_input_buffer]
set clock_net [odb::dbNet_create $block clk_input]
$clock_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $clock_net
}
[$clock_input findITerm A] connect $port_net
[$clock_input findITerm Y] connect $clock_net
set input_width [[$clock_input getMaster] getWidth]
$clock_input setLocation [expr {[$pin_box xMin] - $input_width - 2000}] [$pin_box yMin]
$clock_input setPlacementStatus PLACED
detailed_placement

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the flops. We take their clock pins off the net here and
# hang them on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_names [[$inst getMaster] getName]] >= 0} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

set clock_root [lindex $sram_clocks 0 1]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# SRAMs on the leaf with the nearest flop, among those that the clock port
# reaches through buffers alone
proc ungated_leaf {inst root} {
  set driver $inst
  while {1} {
    set input [[$driver findITerm A] getNet]
    if {$input eq $root} {
      return 1
    }
    set source [$input getFirstOutput]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      return 0
    }
    set driver [$source getInst]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![ungated_leaf $inst $clock_root]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
}
if {[llength $leaves] == 0} {
  error "cts: no register leaf for the SRAM clocks"
}
set sram_report [open $stage_dir/reports/cts_sram_clocks.txt w]
foreach pair $sram_clocks {
  set iterm [lindex $pair 0]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts $sram_report "[[$iterm getInst] getName] on [$best getName],\
    [format %.1f [expr {$best_distance / double([$block getDefUnits])}]] um from its nearest flop"
}
close $sram_report
detailed_placement

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
report_clock_skew

# Setup first, then hold at both corners. The HB delay cells are freed for
# hold alone, because fakeram inputs need 50 ps of hold and plain buffers
# would take several for each pin.
repair_timing -setup -setup_margin 0 -repair_tns 100 \
  -sequence "vt_swap,sizeup,swap,buffer,clone,split"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use $::env(SYNTH_DONT_USE)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
stage_reports cts
write_db $stage_dir/4_cts.odb
