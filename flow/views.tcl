# Views of a hardened level: abstract LEF, or the timing model of one corner

source flow/kit.tcl
set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set view $::env(VIEW)
set views_dir $stage_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
  read_db $stage_dir/6_final.odb

  # Supply pins as 10.8 um pieces of each M6 strap. The top's drop analysis
  # draws a block's current at the middle of each pin shape, so whole straps
  # would feed a way's 60 mW through one column of the top's grid.
  set piece [expr {round(10.8 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach name {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      for {set x $x0} {$x < $x1} {incr x $piece} {
        odb::dbBox_create $bpin $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
      }
    }
    $bpin setPlacementStatus FIRM
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  exit
}

# One corner a session: with several loaded, every model would get the slow
# corner's clock-to-output
define_corners $view
foreach lib [kit_libs $view] {
  read_liberty -corner $view $lib
}
read_db $stage_dir/6_final.odb
set timing_model_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_spef $stage_dir/6_final.spef

# The model's check and delay arcs are scalars with no input-slew index, so
# each holds at one slew at the pin only. Written at an ideal edge, they
# hid the top's slow edges at the way's pins (up to 490 ps on routed spine
# wires, runs/way_input_slew.rst). So they are written at the slew that the
# top must deliver, and the model gives each data input that slew as its
# max_transition, which the top's repair and sign-off then hold.
set pin_slew_ps 80
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set_input_transition -max $pin_slew_ps [get_ports $data_inputs]
set_input_transition -min 0 [get_ports $data_inputs]

# Two models a corner, differing only at clk. The arcs count the way's
# clock tree from the edge at clk, and an ideal edge there makes every
# clock-to-output arc about 10 ps shorter than the same path read flat,
# where the top's clock chains bring 34 to 46 ps edges to the four clk pins
# at the slow corner (runs/way_model_clock_slew.rst).
#  - ${level}_$view.lib, at an ideal edge on clk, is what the top's
#    placement, tree and routing stages read.
#  - ${level}_${view}_clk50.lib, at a 50 ps edge on clk, the slowest edge the
#    top may bring, which it gives clk as its max_transition, is what the
#    top's ECO and final stages, sign-off and the hand-off read.
# A top rebuilt from placement on the 50 ps model came out 33 ps short on a
# port path at global route (runs/way_model_clock_slew.rst), so the layout
# is built on the first, and the ECO stage repairs it against the second.
source flow/model_limits.tcl
proc write_model {path clk_slew_ps library} {
  global level pin_slew_ps
  write_timing_model -library_name $library -cell_name $level $path.tmp
  set limits [write_model_limits $path.tmp $path $pin_slew_ps $clk_slew_ps]
  file delete $path.tmp
  return $limits
}

set limits [write_model $views_dir/${level}_$view.lib 0 ${level}_$view]
puts "views: ${level}_$view.lib at an ideal clk edge, max_transition $pin_slew_ps on $limits input pins and buses"
set clk_slew_ps 50
set_input_transition $clk_slew_ps [get_ports clk]
set limits [write_model $views_dir/${level}_${view}_clk50.lib $clk_slew_ps ${level}_${view}_clk50]
puts "views: ${level}_${view}_clk50.lib at a $clk_slew_ps ps clk edge, max_transition $pin_slew_ps on data inputs and $clk_slew_ps on clk, $limits pins and buses"
