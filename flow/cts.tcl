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

# Clock gates with many registers are split into copies of at most
# CTS_GATE_FANOUT registers each, placed among their registers. One gate
# for a whole FIFO word needs a deep subtree of its own, and the tree then
# clocks the gate several hundred ps before the registers that launch its
# enable. A gate is also split wherever its registers, in order along their
# wider spread, leave a gap of more than CTS_GATE_GAP um. The way's mask and
# value registers sit in every bank's strip, and one tree for each gate ran
# its leaves across the SRAM columns, with up to 172 ps of clock slew at the
# typical corner (runs/way_r7.rst).
set gate_fanout $::env(CTS_GATE_FANOUT)
set gate_gap [expr {round($::env(CTS_GATE_GAP) * [$block getDefUnits])}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_count 0
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set count [llength $sinks]
  if {$count < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]

  # Runs without a gap, then runs of at most the fanout
  set runs {}
  set run {}
  foreach sink $sinks {
    if {[llength $run] > 0 && $gate_gap > 0 && [lindex $sink $axis] - [lindex $run end $axis] > $gate_gap} {
      lappend runs $run
      set run {}
    }
    lappend run $sink
  }
  lappend runs $run
  set groups {}
  foreach run $runs {
    set size [llength $run]
    set parts [expr {$gate_fanout == 0 ? 1 : ($size + $gate_fanout - 1) / $gate_fanout}]
    for {set part 0} {$part < $parts} {incr part} {
      lappend groups [lrange $run [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]]
    }
  }
  if {[llength $groups] < 2} {
    continue
  }

  # The original gate keeps the first group, and each other group gets a copy
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block "[$gate getName]_part${index}_gclk"]
      [$copy findITerm GCLK] connect $gated
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $gated
      }
      incr gate_count
    }
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
}
puts "cts: $gate_count clock gate copies"
detailed_placement

# Hardened blocks come off the net too. The tree builder would balance the
# registers against each block's own insertion delay by making the whole
# register tree that much slower, so each block's clock pin is hung on the
# trunk later, at the latency that lines its registers up with ours.
set block_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_names [$master getName]] < 0} {
    set iterm [$inst findITerm clk]
    lappend block_clocks $iterm
    $iterm disconnect
  }
}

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

# Each SRAM is clocked beside the leaf with its nearest flop, among those that
# the clock port reaches through buffers alone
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
set sram_count 0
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
  # A buffer of its own beside the pin, fed from the net that feeds that
  # leaf. Hung on the leaf itself, one key SRAM's clock wire spanned a column
  # and two SRAMs shared a leaf, whose registers then read 194 ps of clock
  # slew (runs/way_pin_edge_study.rst).
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  incr sram_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] sramclk_buf_$sram_count]
  set net [odb::dbNet_create $block sramclk_net_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # just outside the halo on the pin's side; detailed placement legalizes it
  set macro_box [[$iterm getInst] getBBox]
  set step [expr {round(2.5 * [$block getDefUnits])}]
  if {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])} {
    $buffer setLocation [expr {[$macro_box xMax] + $step}] $pin_y
  } else {
    $buffer setLocation [expr {[$macro_box xMin] - $step - [[$buffer getMaster] getWidth]}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  puts $sram_report "[[$iterm getInst] getName] on [$buffer getName] fed from [$feed getName]\
    (leaf [$best getName]),\
    [format %.1f [expr {$best_distance / double([$block getDefUnits])}]] um from its nearest flop"
}
close $sram_report
detailed_placement

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file

# Block clock pins on the trunk (not leaf) buffer whose slow-corner arrival is nearest
# the registers' mean arrival less the block's own insertion delay, taken
# midway between the shortest and longest clock paths of its slow model
if {[llength $block_clocks] > 0} {
  set arrivals {}
  foreach leaf $leaves {
    foreach iterm [[lindex $leaf 0] getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
      }
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set trunk {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && ![string match clkbuf_leaf* [$inst getName]]
        && [string match BUF* [[$inst getMaster] getName]] && [ungated_leaf $inst $clock_root]} {
      lappend trunk $inst
    }
  }
  set block_report [open $stage_dir/reports/cts_block_clocks.txt w]
  puts $block_report [format "registers' mean arrival %.1f ps" $register_mean]
  set used {}
  foreach iterm $block_clocks {
    set name [[[$iterm getInst] getMaster] getName]
    set model [open build/flow/$name/views/${name}_slow.lib]
    set text [read $model]
    close $model
    if {![regexp {min_clock_tree_path;[^v]*values\("([0-9.]+)"\)} $text -> earliest]
        || ![regexp {max_clock_tree_path;[^v]*values\("([0-9.]+)"\)} $text -> latest]} {
      error "cts: no clock tree path in the timing model of $name"
    }
    set insertion [expr {($earliest + $latest) / 2}]
    set target [expr {$register_mean - $insertion}]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Unused buffer that is nearest the target once its wire to the pin is
    # counted at 0.5 ps/um
    set best ""
    set best_cost inf
    foreach buffer $trunk {
      if {[lsearch -exact $used $buffer] >= 0} {
        continue
      }
      set error [expr {abs([get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - $target)}]
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set cost [expr {abs([get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
        + 0.5 * $distance / [$block getDefUnits] - $target)}]
      if {$cost < $best_cost} {
        set best $buffer
        set best_cost $cost
        set best_error $error
      }
    }
    lappend used $best
    $iterm connect [[$best findITerm Y] getNet]
    puts $block_report [format "%s on %s: insertion %.1f ps, target %.1f ps, off by %.1f ps" \
      [[$iterm getInst] getName] [$best getName] $insertion $target $best_error]
  }
  close $block_report
  estimate_parasitics -placement
}
report_clock_skew

# Setup first, then hold at both corners. The HB delay cells are freed for
# hold alone, because fakeram inputs need 50 ps of hold and plain buffers
# would take several for each pin.
repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS) \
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
