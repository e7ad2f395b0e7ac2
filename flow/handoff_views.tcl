# Hand-off views of a level from its final database: abstract, netlist with
# supplies, or the timing model of one corner

source flow/kit.tcl
set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(WORK_DIR)
set parasitics_dir $::env(PARASITICS_DIR)
set block_names $::env(BLOCKS)
set view $::env(VIEW)
suppress_message STA 1212

proc read_corner_libs {corner} {
  global block_names
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
  foreach block $block_names {
    read_liberty -corner $corner build/flow/$block/views/${block}_${corner}_clk50.lib
  }
}

# Abstract with the level's own supply pins (M9 straps at the top). The
# bloated M6 obstruction is cut open over the chip bus bands, which the
# floorplan blocks with M6 routing blockages across the whole die, so that
# the chip can route its buses there.
if {$view eq "lef"} {
  read_db $stage_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  if {[llength $bands] > 0} {
    set dbu [$block getDefUnits]
    set x_min [format %.3f [expr {[$die xMin] / double($dbu)}]]
    set x_max [format %.3f [expr {[$die xMax] / double($dbu)}]]
    set rects {}
    set low [$die yMin]
    foreach band [lsort -integer -index 0 $bands] {
      lassign $band band_low band_high
      if {$band_low > $low} {
        lappend rects [format "     RECT  %s %.3f %s %.3f ;" $x_min [expr {$low / double($dbu)}] $x_max [expr {$band_low / double($dbu)}]]
      }
      set low [expr {max($low, $band_high)}]
    }
    if {$low < [$die yMax]} {
      lappend rects [format "     RECT  %s %.3f %s %.3f ;" $x_min [expr {$low / double($dbu)}] $x_max [expr {[$die yMax] / double($dbu)}]]
    }
    set handle [open $handoff_dir/$level.lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set index [lsearch -exact $lines "    LAYER M6 ;"]
    set outline [format "     RECT  0 0 %s %s ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    if {$index < 0 || [lindex $lines [expr {$index + 1}]] ne $outline || [string match "*RECT*" [lindex $lines [expr {$index + 2}]]]} {
      error "handoff: the abstract's M6 obstruction is not the one outline rectangle expected"
    }
    set lines [lreplace $lines [expr {$index + 1}] [expr {$index + 1}] {*}$rects]
    set handle [open $handoff_dir/$level.lef w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    puts "handoff: M6 obstruction of the abstract cut open over [llength $bands] bands, [llength $rects] rectangles left"
  }
  exit
}

# Netlist with supplies, every cell of the layout kept for LVS. Sign-off's
# parasitics are read here too, so that a SPEF of another netlist shows up
# as STA-16xx warnings in this log, which the make rule fails on.
if {$view eq "netlist"} {
  define_corners slow
  read_corner_libs slow
  read_db $stage_dir/6_final.odb
  write_verilog -include_pwr_gnd $handoff_dir/${level}_pg.v
  foreach code {SS FF TT} {
    puts "handoff: reading $parasitics_dir/$code.spef"
    read_spef $parasitics_dir/$code.spef
  }
  exit
}

# One corner a session: with several loaded, every model would get the slow
# corner's clock-to-output
array set spef_code {slow SS fast FF typical TT}
define_corners $view
read_corner_libs $view
read_db $stage_dir/6_final.odb
set ::clock_tree_built 1

# Models carry no port drivers, because write_timing_model adds the clock
# port's driver delay to every arc. ste_way.sdc leaves its drivers out under
# timing_model_view; ste.sdc has no such guard, so its driver lines are taken
# out of a copy here and the flow and sign-off keep reading it unchanged.
set timing_model_view 1
set handle [open constraints/$level.sdc]
set lines [split [read $handle] "\n"]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
set model_sdc $work_dir/${level}_model.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
puts "handoff: [expr {[llength $lines] - [llength $kept]}] driver lines of constraints/$level.sdc left out of $model_sdc"
read_sdc $model_sdc

set written_sdc $work_dir/${level}_${view}_written.sdc
write_sdc $written_sdc
set handle [open $written_sdc]
set drivers [regexp -all -line {^set_driving_cell} [read $handle]]
close $handle
if {$drivers} {
  error "handoff: $drivers ports of the $view model still have a driving cell"
}

read_spef $parasitics_dir/$spef_code($view).spef

# The slew at the data inputs as in flow/views.tcl: scalar arcs at 80 ps, and
# the same figure as each input's max_transition
set pin_slew_ps 80
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set_input_transition -max $pin_slew_ps [get_ports $data_inputs]
set_input_transition -min 0 [get_ports $data_inputs]
# and at clk the 50 ps edge of flow/views.tcl, given to clk as its
# max_transition: an ideal edge there leaves the input buffer's share of a
# real edge out of every clock-to-output arc (runs/way_model_clock_slew.rst)
set clk_slew_ps 50
set_input_transition $clk_slew_ps [get_ports clk]
write_timing_model -library_name ${level}_$view -cell_name $level $work_dir/${level}_$view.lib

source flow/model_limits.tcl
set model $handoff_dir/${level}_$view.lib
set limits [write_model_limits $work_dir/${level}_$view.lib $model $pin_slew_ps $clk_slew_ps]
puts "handoff: $model with max_transition $pin_slew_ps on data inputs and $clk_slew_ps on clk, $limits pins and buses"
