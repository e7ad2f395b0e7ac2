# One round of routing again the faults that the top's detailed route left,
# with every other wire held
#
# The top's ECO stage keeps the routed wires (ECO_REROUTE = 0 in
# flow/flow.mk), so a fault that the route stage leaves would reach sign-off.
# A round chooses the nets to route again: each fault's nets, the nets of
# every cell within FAULT_CELL_REACH um of it, and every signal net with a
# wire within FAULT_NET_REACH um of it, both reaches times the rounds before
# it, so that the first round routes only the faults' own nets; clock nets
# only where a fault names them. Every other net keeps its wire: the wire is
# detached from the net, which is made special for the round so that neither
# router touches it, and a net whose wire comes within FAULT_WINDOW um of a
# chosen net's pins gets its segments and vias as special shapes, which the
# routers see as fixed. The chosen nets lose their wires, are routed globally
# and in detail among the held shapes, and every held net gets its own wire
# back. The round writes the database, the chosen nets and the box of their
# wires, and flow/route_faults_check.tcl reads them in a process of its own.
#
# The router does not keep the corner-spacing and end-of-line rules against
# special shapes, and a checker in the round's own session reads the layout
# as the router had it: the one round of run top_r17 rerouted 217 nets and
# left 144 such faults, which its own check missed and sign-off's routing
# check found. Rounds that route only the faulting nets again stay small, and
# a fault between a rerouted and a held net puts both into the next round.
#
# A detailed route of the whole top with a few nets changed ripped up and
# routed every net again in its first pass (run rebuild_0456cd9: 6,501
# faults at 80% of that pass, after 30 minutes at 4 threads), which is why
# the other wires are held. Over the spine the chip bus bands leave no M6 pad
# for a net that changes between M5 and M7 at a band's height: in runs
# rebuild_0456cd9 and top_r17 the router kept two such via stacks in the
# bands through its 20 passes.
#
# The held shapes leave out the wires' patches (RECT entries, which the
# database's path iterator does not give); the check reads them, since by
# then every net has its own wire back.

source flow/load.tcl
source flow/eco_names.tcl
source flow/route_faults_lib.tcl
set ::clock_tree_built 1
set round $::env(FAULT_ROUND)

proc overlaps {a b} {
  expr {[lindex $a 2] >= [lindex $b 0] && [lindex $a 0] <= [lindex $b 2]
        && [lindex $a 3] >= [lindex $b 1] && [lindex $a 1] <= [lindex $b 3]}
}
proc grown {box reach} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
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

# Signal nets to route again around the faults: the faults' own nets, the
# nets of every cell within the cell reach of a fault, and every net with a
# wire shape within the net reach, both reaches growing with each round
proc nets_around {faults round} {
  global block dbu
  set cell_reach [expr {round($::env(FAULT_CELL_REACH) * ($round - 1) * $dbu)}]
  set net_reach [expr {round($::env(FAULT_NET_REACH) * ($round - 1) * $dbu)}]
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

  # The box of the rerouted wires, for the check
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
  return [lmap value $check_box {expr {$value / double($dbu)}}]
}

load_stage $stage_dir/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-M6
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(ROUTE_ADJUSTMENT_M6)

set nets [nets_around [router_faults $stage_dir/reports/route_drc.rpt] $round]
set check_box [route_round $round $nets]

set handle [open $stage_dir/reports/route_faults_${round}_nets.txt w]
puts $handle "box $check_box"
foreach net $nets {
  puts $handle [$net getName]
}
close $handle
write_db $stage_dir/5_route.odb
puts "route_faults: round $round routed [llength $nets] nets again"
