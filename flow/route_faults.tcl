# Faults left by the top's detailed route, routed again with every other wire
# held
#
# The top's ECO stage keeps the routed wires (ECO_REROUTE = 0 in
# flow/flow.mk), so a fault that the route stage leaves would reach sign-off.
# Each round chooses the nets to route again: each fault's nets, the nets of
# every cell within FAULT_CELL_REACH um of it, and every signal net with a
# wire within FAULT_NET_REACH um of it, both reaches times the round's number,
# clock nets only where a fault names them. Every other net keeps its wire:
# the wire is detached from the net, which is made special for the round so
# that neither router touches it, and a net whose wire comes within
# FAULT_WINDOW um of a chosen net's pins gets its segments and vias as special
# shapes, which the routers see as fixed. The chosen nets lose their wires, are
# routed globally and in detail among the held shapes, and every held net gets
# its own wire back. The router's checker then reads the whole layout in a box
# around each rerouted wire; what it finds there is the next round's faults,
# for at most FAULT_ROUNDS rounds.
#
# A detailed route of the whole top with a few nets changed ripped up and
# routed every net again in its first pass (run rebuild_0456cd9: 6,501
# faults at 80% of that pass, after 30 minutes at 4 threads), which is why
# the other wires are held. Over the spine the chip bus bands leave no M6 pad
# for a net that changes between M5 and M7 at a band's height, and the
# supply's via stacks take M3 and M4 beside every M5 strap: in that run the
# router kept two via stacks in the bands and three M3 faults beside the
# stacks through its 20 passes (runs/rebuild_0456cd9.rst).
#
# The held shapes leave out the wires' patches (RECT entries, which the
# database's path iterator does not give); the check after each round reads
# them, since by then every net has its own wire back.

source flow/load.tcl
source flow/stage_report.tcl
source flow/eco_names.tcl
set ::clock_tree_built 1
set rounds $::env(FAULT_ROUNDS)
set summary [open $stage_dir/reports/route_faults.txt w]

# A router report as a list of faults: {nets {x0 y0 x1 y1} layer type}, the
# box in microns
proc router_faults {path} {
  if {![file exists $path]} {
    error "route_faults: no router report $path"
  }
  set handle [open $path]
  set faults {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: (.*)$} $line - type]} {
      lappend faults [list {} {} {} $type]
    } elseif {[regexp {^\s*srcs: (.*)$} $line - sources]} {
      set names {}
      foreach {- name} [regexp -all -inline {(?:^|\s)net:(\S+)} $sources] {
        lappend names $name
      }
      lset faults end 0 $names
    } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line - x0 y0 x1 y1 layer]} {
      lset faults end 1 [list $x0 $y0 $x1 $y1]
      lset faults end 2 $layer
    } elseif {[string trim $line] ne ""} {
      error "route_faults: cannot read the line '$line' of $path"
    }
  }
  close $handle
  foreach fault $faults {
    if {[llength [lindex $fault 1]] != 4} {
      error "route_faults: a fault without a box in $path"
    }
  }
  return $faults
}

proc overlaps {a b} {
  expr {[lindex $a 2] >= [lindex $b 0] && [lindex $a 0] <= [lindex $b 2]
        && [lindex $a 3] >= [lindex $b 1] && [lindex $a 1] <= [lindex $b 3]}
}
proc grown {box reach} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
}
proc dbu_box {box} {
  global dbu
  lmap value $box {expr {round($value * $dbu)}}
}
# The box that a net's pins span, in dbu, or {} for a net of fewer than two
proc pin_span {net} {
  set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  if {[llength $pins] < 2} {
    return {}
  }
  list [tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]] [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]] \
    [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]] [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]
}
proc routable {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# The segments and vias of a wire: {layer-or-via x0 y0 x1 y1} in dbu
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  global path_itr path path_shape
  set shapes {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
      } else {
        set via ""
      }
      lappend shapes [list [$path_shape cget -layer] $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Signal nets to route again around the faults: the faults' own nets, the
# nets of every cell within the cell reach of a fault, and every net with a
# wire shape within the net reach, both reaches growing with each round
proc nets_around {faults round} {
  global block dbu
  set cell_reach [expr {round($::env(FAULT_CELL_REACH) * $round * $dbu)}]
  set net_reach [expr {round($::env(FAULT_NET_REACH) * $round * $dbu)}]
  set chosen [dict create]
  foreach fault $faults {
    foreach name [lindex $fault 0] {
      set net [eco_find_net $block $name]
      if {$net eq "NULL"} {
        error "route_faults: the report names the net $name, which the database lacks"
      }
      if {[routable $net]} {
        dict set chosen [$net getName] $net
      }
    }
  }
  set boxes [lmap fault $faults {dbu_box [lindex $fault 1]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    foreach fault_box $boxes {
      if {[overlaps $box [grown $fault_box $cell_reach]]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [routable $net] && [$net getSigType] ne "CLOCK"} {
            dict set chosen [$net getName] $net
          }
        }
        break
      }
    }
  }
  set reach_boxes [lmap fault_box $boxes {grown $fault_box $net_reach}]
  foreach net [$block getNets] {
    if {![routable $net] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"
        || [dict exists $chosen [$net getName]]} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      set box [lrange $shape 2 5]
      if {[lsearch -exact [lmap reach_box $reach_boxes {overlaps $box $reach_box}] 1] >= 0} {
        dict set chosen [$net getName] $net
        break
      }
    }
  }
  return [dict values $chosen]
}

# Whether a marker's box (um) lies within 0.06 um of an edge of the checker's
# tiles, every 7 global-route cells from the die's origin. On the top at
# rebuild_0456cd9, a check of the spine from x = 220 to 256 um and y = 130 to
# 230 um gave 193 markers, 188 of them within 0.06 um of such an edge and none
# of those a short; sign-off's routing check of that layout found the other
# five alone, the route stage's faults.
proc on_tile_edge {box} {
  global block
  set grid [$block getGCellGrid]
  set tile [expr {7 * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
  set margin [expr {round(0.06 * [$block getDefUnits])}]
  lassign [dbu_box $box] x0 y0 x1 y1
  foreach {low high} [list $x0 $x1 $y0 $y1] {
    set edge [expr {round(double($low) / $tile) * $tile}]
    if {$edge >= $low - $margin && $edge <= $high + $margin} {
      return 1
    }
  }
  return 0
}

# One round: hold every other net, route the chosen ones, give the wires back
proc route_round {round nets} {
  global block dbu stage_dir
  set window [expr {round($::env(FAULT_WINDOW) * $dbu)}]
  set windows {}
  set chosen [dict create]
  foreach net $nets {
    dict set chosen [$net getName] 1
    set span [pin_span $net]
    if {$span ne ""} {
      lappend windows [grown $span $window]
    }
  }
  set held {}
  set shadowed 0
  foreach net [$block getNets] {
    if {![routable $net] || [dict exists $chosen [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [wire_shapes $wire]
    set low_x [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
    set low_y [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 3}]]
    set high_x [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
    set high_y [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 5}]]
    # The detailed router would read a held net's guides too (DRT-0218), so
    # they are kept aside with the wire
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }]
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
    set near 0
    foreach box $windows {
      if {[overlaps [list $low_x $low_y $high_x $high_y] $box]} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    incr shadowed
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      lassign $shape layer via x0 y0 x1 y1
      if {$via eq ""} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      } else {
        # Each via's boxes stand symmetric about its origin
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}] NONE
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
  }
  # The router's access points from the route stage stay on the pins of the
  # database it reads, and its writer then crashed on them (SIGSEGV in
  # dbITerm::setAccessPoint) at the end of a round: it finds them anew
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  puts "route_faults: round $round holds [llength $held] nets, [expr {$shadowed}] of them as shapes, and routes [llength $nets]"

  global_route -congestion_report_file $stage_dir/reports/route_faults_congestion_$round.rpt
  set report $stage_dir/reports/route_faults_$round.rpt
  file delete $report
  tee -file $stage_dir/logs/route_faults_$round.log \
    [list detailed_route -output_drc $report -droute_end_iter 20 -verbose 1]

  foreach item $held {
    lassign $item net wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }
  foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      error "route_faults: round $round left [$net getName] without a wire"
    }
  }

  # The rerouted wires read against the whole layout, every net with its own
  # wire again: the checker's markers that touch a rerouted net count. The
  # bare checker also marks its own tiles' edges (flow/eco_faults.tcl), and a
  # marker between two held nets was there before the round.
  set faults [router_faults $report]
  set boxes {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [wire_shapes $wire]
      lappend boxes [list \
        [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]] [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 3}]] \
        [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]] [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 5}]]]
    }
  }
  set check_box [grown [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]] $dbu]
  set check $stage_dir/reports/route_faults_${round}_check.rpt
  drt::check_drc -box $check_box -output_file $check
  set found 0
  set tile_markers 0
  foreach fault [router_faults $check] {
    if {[on_tile_edge [lindex $fault 1]]} {
      incr tile_markers
      continue
    }
    foreach name [lindex $fault 0] {
      set net [eco_find_net $block $name]
      if {$net ne "NULL" && [dict exists $chosen [$net getName]]} {
        lappend faults $fault
        incr found
        break
      }
    }
  }
  puts "route_faults: round $round, the checker finds $found faults on rerouted nets in ([join [lmap value $check_box {expr {$value / double($dbu)}}] {, }]), and $tile_markers markers on its tiles' edges"
  return [lsort -unique $faults]
}

set faults [router_faults $stage_dir/reports/route_drc.rpt]
puts $summary "route stage: [llength $faults] faults"
set ran 0
for {set round 1} {$round <= $rounds && [llength $faults] > 0} {incr round} {
  if {!$ran} {
    load_stage $stage_dir/5_route.odb
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-M6
    set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
    set_global_routing_layer_adjustment M6 $::env(ROUTE_ADJUSTMENT_M6)
    set ran 1
  }
  set nets [nets_around $faults $round]
  set faults [route_round $round $nets]
  puts $summary "round $round: [llength $nets] nets routed again, [llength $faults] faults left"
  foreach fault $faults {
    puts $summary "  [lindex $fault 1] [lindex $fault 0]"
  }
  puts "route_faults: round $round routed [llength $nets] nets again, [llength $faults] faults left"
}
close $summary

if {$ran} {
  check_antennas -report_file $stage_dir/reports/route_antennas.txt
  if {![design_is_routed -verbose]} {
    error "route_faults: nets left unrouted"
  }
  # The route stage's fault report gives way to what the last round left,
  # which the later stages read
  set handle [open $stage_dir/reports/route_drc.rpt w]
  foreach fault $faults {
    lassign $fault names box layer type
    puts $handle "violation type: $type"
    puts $handle "\tsrcs: [join [lmap name $names {string cat net: $name}]]"
    lassign $box x0 y0 x1 y1
    puts $handle "\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
  }
  close $handle
  write_db $stage_dir/5_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/5_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/5_route.spef
  }
  stage_reports route
}
puts "route_faults: [llength $faults] faults left"
