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

# Each block's clock pin gets a buffer chain of its own from the clock input
# buffer, and the register tree's root is delayed behind that buffer until
# the registers' mean arrival matches the latest block's registers: the
# block's pin arrival plus its own insertion delay, taken midway between the
# shortest and longest clock paths of its slow timing model. The chains of
# the other blocks then get delay buffers at their head. Hanging the pins on
# the register tree's trunk left the ways 28 to 92 ps later than their
# target, since no trunk buffer arrives early enough
# (runs/top_way_clock_chains.rst, runs/top_clock_delay.rst).
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc register_mean {} {
  global leaves
  set arrivals {}
  foreach leaf $leaves {
    foreach iterm [[lindex $leaf 0] getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend arrivals [clock_arrival [[$iterm getInst] getName]/CLK]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
# A buffer ahead of one input pin, placed at (x, y)
proc buffer_ahead {iterm master name x y} {
  global block
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
# Delay buffers ahead of pins, in rounds. The first round gives each pin one
# buffer; after each round the cells are legalized and the parasitics
# estimated again, and each pin whose probe still arrives early by more than
# half a buffer gets as many more as its measured delay per buffer asks for,
# or loses one if it came out late by more than half a buffer. Each item is
# {name pin probe early}; the result is each name's buffer count.
proc delay_ahead {items x y} {
  global delay_master
  set counts [dict create]
  set heads [dict create]
  set starts [dict create]
  foreach item $items {
    lassign $item name iterm probe early
    dict set counts $name 0
    dict set heads $name $iterm
    dict set starts $name [clock_arrival $probe]
  }
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach item $items {
      lassign $item name iterm probe early
      set shift [expr {[clock_arrival $probe] - [dict get $starts $name]}]
      set count [dict get $counts $name]
      set left [expr {$early - $shift}]
      if {$count == 0} {
        set more [expr {$left > 6.0 ? 1 : 0}]
      } else {
        set each [expr {max(2.0, $shift / $count)}]
        if {$left < -$each / 2} {
          # one too many: the head buffer goes
          set head [dict get $heads $name]
          set buffer [$head getInst]
          set in [$head getNet]
          foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} {
              set next $load
            }
          }
          set out [$next getNet]
          $next disconnect
          $head disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $out
          $next connect $in
          dict set heads $name $next
          dict set counts $name [incr count -1]
          incr changed
          continue
        }
        set more [expr {$left > $each / 2 ? max(1, round($left / $each)) : 0}]
      }
      for {set index 0} {$index < $more} {incr index} {
        set head [dict get $heads $name]
        set buffer [buffer_ahead $head $delay_master ${name}_$count $x $y]
        dict set heads $name [$buffer findITerm A]
        incr count
      }
      dict set counts $name $count
      incr changed $more
    }
    if {$changed == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  return $counts
}

if {[llength $block_clocks] > 0} {
  set dbu [$block getDefUnits]
  set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set step [expr {round(80 * $dbu)}]
  lassign [$clock_input getLocation] input_x input_y
  set input_y [expr {$input_y + [[$clock_input getMaster] getHeight]}]

  # The chains: up from the clock input buffer, then across to the pin, with
  # a BUFx12f every 80 um at most
  set heads {}
  foreach iterm $block_clocks {
    set name [[$iterm getInst] getName]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set rise [expr {abs($pin_y - $input_y)}]
    set length [expr {$rise + abs($pin_x - $input_x)}]
    set stages [expr {max(1, ($length + $step - 1) / $step)}]
    set sink $iterm
    set stage_count($name) $stages
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
      set along [expr {$stage * $length / $stages}]
      if {$along <= $rise} {
        set x $input_x
        set y [expr {$input_y + ($pin_y > $input_y ? $along : -$along)}]
      } else {
        set x [expr {$input_x + ($pin_x > $input_x ? 1 : -1) * ($along - $rise)}]
        set y $pin_y
      }
      if {$stage == [expr {$stages - 1}]} {
        $iterm connect $clock_net
      }
      set buffer [buffer_ahead $sink $chain_master ${name}_clkchain_$stage $x $y]
      set sink [$buffer findITerm A]
    }
    lappend heads $sink
  }
  detailed_placement
  estimate_parasitics -placement

  # The latest block sets the registers' mean arrival
  set mean [register_mean]
  set latest -inf
  foreach iterm $block_clocks {
    set name [[$iterm getInst] getName]
    set master_name [[[$iterm getInst] getMaster] getName]
    set model [open build/flow/$master_name/views/${master_name}_slow.lib]
    set text [read $model]
    close $model
    if {![regexp {min_clock_tree_path;[^v]*values\("([0-9.]+)"\)} $text -> earliest]
        || ![regexp {max_clock_tree_path;[^v]*values\("([0-9.]+)"\)} $text -> latest_path]} {
      error "cts: no clock tree path in the timing model of $master_name"
    }
    set insertion($name) [expr {($earliest + $latest_path) / 2}]
    set arrival($name) [clock_arrival $name/clk]
    set latest [expr {max($latest, $arrival($name) + $insertion($name))}]
  }
  set block_report [open $stage_dir/reports/cts_block_clocks.txt w]
  puts $block_report [format "registers' mean arrival %.1f ps before the delay, latest block's registers %.1f ps" \
    $mean $latest]

  # Delay ahead of the register tree: every load of the input buffer's net
  # but the chains moves onto a net of its own, driven by a BUFx16f at the
  # input buffer, which drives the long wire to the tree's root, and the
  # delay buffers go ahead of that driver
  set register_loads {}
  foreach load [$clock_net getITerms] {
    if {[$load isInputSignal] && [lsearch -exact $heads $load] < 0} {
      lappend register_loads $load
    }
  }
  set probe [[lindex $register_loads 0] getInst]
  set probe [$probe getName]/[[[lindex $register_loads 0] getMTerm] getName]
  set registers_delay 0
  if {$latest > $mean} {
    set before [clock_arrival $probe]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_registers_driver]
    set root [odb::dbNet_create $block clock_registers_root]
    $root setSigType CLOCK
    foreach load $register_loads {
      $load disconnect
      $load connect $root
    }
    [$driver findITerm A] connect $clock_net
    [$driver findITerm Y] connect $root
    $driver setLocation $input_x $input_y
    $driver setPlacementStatus PLACED
    estimate_parasitics -placement
    set early [expr {$latest - $mean - ([clock_arrival $probe] - $before)}]
    set registers_delay [dict get [delay_ahead [list [list clock_registers_delay [$driver findITerm A] $probe $early]] \
      $input_x $input_y] clock_registers_delay]
  }
  set mean [register_mean]
  puts $block_report [format "register tree behind a BUFx16f and %d delay buffers: mean arrival %.1f ps" $registers_delay $mean]

  # Delay at the head of each earlier block's chain
  set items {}
  foreach iterm $block_clocks head $heads {
    set name [[$iterm getInst] getName]
    lappend items [list ${name}_clkdelay $head $name/clk [expr {$mean - $arrival($name) - $insertion($name)}]]
  }
  set counts [delay_ahead $items $input_x $input_y]
  foreach iterm $block_clocks {
    set name [[$iterm getInst] getName]
    set arrival($name) [clock_arrival $name/clk]
    puts $block_report [format "%s: chain of %d buffers and %d delay buffers, pin at %.1f ps, insertion %.1f ps, registers at %.1f ps, off by %+.1f ps" \
      $name $stage_count($name) [dict get $counts ${name}_clkdelay] \
      $arrival($name) $insertion($name) [expr {$arrival($name) + $insertion($name)}] \
      [expr {$arrival($name) + $insertion($name) - $mean}]]
  }
  detailed_placement
  estimate_parasitics -placement
  # Budgets count from the new mean arrival
  read_sdc $sdc_file
  set mean [register_mean]
  puts $block_report [format "after placement: registers' mean arrival %.1f ps" $mean]
  foreach iterm $block_clocks {
    set name [[$iterm getInst] getName]
    set at [expr {[clock_arrival $name/clk] + $insertion($name)}]
    puts $block_report [format "%s: registers at %.1f ps, off by %+.1f ps" $name $at [expr {$at - $mean}]]
  }
  close $block_report
}
report_clock_skew

# Setup first, then hold at both corners. The HB delay cells are freed for
# hold alone, because fakeram inputs need 50 ps of hold and plain buffers
# would take several for each pin.
repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS) \
  -sequence "vt_swap,sizeup,swap,buffer,clone,split"
if {[info exists ::env(SKEW_BELOW_PS)]} {
  source flow/cts_skew.tcl
  repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS) \
    -sequence "vt_swap,sizeup,swap,buffer,clone,split"
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use $::env(SYNTH_DONT_USE)
detailed_placement

# Mirroring in a session of its own, as at placement
write_db $stage_dir/4_cts_legal.odb
