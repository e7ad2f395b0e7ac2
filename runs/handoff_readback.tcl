# Read-back of the hand-off views in a fresh session (runs/handoff_readback.rst)
#   READBACK=lef openroad -no_init -no_splash -exit -threads 4 runs/handoff_readback.tcl
#   READBACK=build/handoff/ste/ste_fast.lib CELL=ste OUTPUT=rsp_valid sta -no_init -no_splash -exit runs/handoff_readback.tcl
#   cd EMPTY_FOLDER; READBACK=sdc ROOT=CHECKOUT LEVEL=ste MODE=func openroad -no_init -no_splash -exit -threads 4 CHECKOUT/runs/handoff_readback.tcl

set readback $::env(READBACK)

# Abstracts after the kit's tech LEF and the SRAMs, as integration reads them
if {$readback eq "lef"} {
  set platform_dir $::env(PLATFORM_DIR)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef build/handoff/ste_way/ste_way.lef
  read_lef build/handoff/ste/ste.lef

  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach name {ste_way ste} {
    set master [[ord::get_db] findMaster $name]
    set signals 0
    set signal_layers {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type ni {POWER GROUND}} {
        incr signals
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            dict incr signal_layers [[$box getTechLayer] getName]
          }
        }
        continue
      }
      set layers {}
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          incr shapes
        }
      }
      lappend supplies "[$mterm getName] ($type, $shapes shapes on [lsort -unique $layers])"
    }
    set obstructions {}
    foreach box [$master getObstructions] {
      lappend obstructions [[$box getTechLayer] getName]
    }
    puts [format "macro %s class %s size %.3f x %.3f um, %d pins (%d signal), supplies %s" $name [$master getType] \
      [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] \
      [llength [$master getMTerms]] $signals [join $supplies ", "]]
    puts "macro $name signal pin shapes by layer: $signal_layers"
    puts "macro $name obstructions on [join [lsort -unique $obstructions] { }]"
  }
  exit
}

# A mode's SDC, read from a folder without constraints/ so that nothing
# outside the file can be sourced
if {$readback eq "sdc"} {
  set root $::env(ROOT)
  set level $::env(LEVEL)
  source $root/flow/kit.tcl
  suppress_message STA 1212
  define_corners slow
  foreach lib [kit_libs slow] {
    read_liberty -corner slow $lib
  }
  if {$level eq "ste"} {
    read_liberty -corner slow $root/build/handoff/ste_way/ste_way_slow.lib
  }
  read_db $root/build/flow/$level/6_final.odb
  read_spef $root/build/handoff/$level/${level}_slow.spef
  set ::clock_tree_built 1
  read_sdc $root/build/handoff/$level/${level}_$::env(MODE).sdc
  puts "sdc ${level}_$::env(MODE): clock [get_full_name [all_clocks]], period [get_property [all_clocks] period], reference [array names ::clock_arrival::chosen]"
  exit
}

# One Liberty view a session, its cell placed once with every port brought
# out, so that the model's clock-to-output arc can be read as a graph edge
set cell_name $::env(CELL)
set output $::env(OUTPUT)
read_liberty $readback
set cell [lindex [get_lib_cells */$cell_name] 0]
set ports {}
set bits 0
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set range ""
  if {[$port is_bus]} {
    set members {}
    set member_iterator [$port member_iterator]
    while {[$member_iterator has_next]} {
      lappend members [[$member_iterator next] name]
    }
    $member_iterator finish
    regexp {\[(\d+)\]$} [lindex $members 0] -> first
    regexp {\[(\d+)\]$} [lindex $members end] -> last
    set range "\[$first:$last\] "
    incr bits [llength $members]
  } else {
    incr bits
  }
  lappend ports [list [$port name] [sta::liberty_port_direction $port] $range]
}
$iterator finish
puts "liberty [file tail $readback]: cell $cell_name, [llength $ports] ports, $bits pins"

set handle [file tempfile wrapper readback.v]
puts $handle "module readback ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $handle "  $direction $range$name;"
}
puts $handle "  $cell_name u_model ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design readback
set_load 4.0 [get_ports $output]
report_edges -from u_model/clk -to u_model/$output
