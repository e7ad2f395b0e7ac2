# Clock buffers away from crowded rail crossings (top only, CLOCK_SPREAD_UW > 0)
#
# Each cell draws its current from one VDD and one VSS rail, the M1 and M2
# followpins along its row edges, and those rails reach the grid only through
# the via stacks where the M5 straps cross them, every 5.4 um. The tree
# builder and the delay buffers can leave large clock buffers, which switch on
# every edge, around one such crossing: in run clean_fc7ef51 the drop peaked
# at 2.39% against 2.0% at a VDD strap in the spine, where four clock buffers
# drew most of the current nearby (runs/top_ir_spread.rst).
#
# The power of every cell that drives a clock net, at the slow corner, is
# shared out to the rail crossings it draws from: in full at the strap and in
# proportion down to nothing one strap pitch away. While a crossing carries
# more than CLOCK_SPREAD_UW, its largest clock buffer moves to the nearest
# free sites within CLOCK_SPREAD_REACH um where no crossing it would draw from
# goes over. Data cells are left out: without simulated activity the flow's
# propagated estimates put some hash cells near 1 mW.

set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(CLOCK_SPREAD_UW) * 1e-6}]
set reach [expr {round($::env(CLOCK_SPREAD_REACH) * $dbu)}]

# Rails (M2 followpins, by their y) and straps (M5, by their x) of each supply
set rails [dict create]
set straps [dict create]
foreach supply {VDD VSS} {
  set ys {}
  set xs {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$layer eq "M2" && $width > $height} {
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {$layer eq "M5" && $height > $width} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[llength $ys] == 0 || [llength $xs] < 2} {
    error "clock_spread: no M2 rails or M5 straps found on $supply"
  }
  foreach y $ys {
    dict set rails $y $supply
  }
  dict set straps $supply [lsort -integer -unique $xs]
}

# The rail crossings that a cell at a place draws from, with their shares:
# for each rail along its bottom or top edge, the two straps around its
# centre, each in proportion to how near it is
proc crossings {x y width height} {
  global rails straps
  set found {}
  set centre [expr {$x + $width / 2}]
  foreach edge [list $y [expr {$y + $height}]] {
    if {![dict exists $rails $edge]} {
      continue
    }
    set supply [dict get $rails $edge]
    set xs [dict get $straps $supply]
    set index [lsearch -sorted -integer -bisect $xs $centre]
    foreach strap [list $index [expr {$index + 1}]] {
      if {$strap < 0 || $strap >= [llength $xs] - 1 && $strap != [llength $xs] - 1} {
        continue
      }
      set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
      set share [expr {1.0 - abs($centre - [lindex $xs $strap]) / double($pitch)}]
      if {$share > 0} {
        lappend found [list "$supply $edge $strap" $share]
      }
    }
  }
  return $found
}

proc add_load {segment power} {
  global load
  if {![dict exists $load $segment]} {
    dict set load $segment 0.0
  }
  dict set load $segment [expr {[dict get $load $segment] + $power}]
}

# The power of every cell that drives a clock net, shared out to the
# crossings; the clock buffers among them may move
set load [dict create]
set buffers [dict create]
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    continue
  }
  incr clock_cells
  set power [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
  lassign [$inst getLocation] x y
  foreach crossing [crossings $x $y [$master getWidth] [$master getHeight]] {
    lassign $crossing key share
    add_load $key [expr {$power * $share}]
  }
  if {[string match BUF* [$master getName]]} {
    dict set buffers [$inst getName] [list $inst $power]
  }
}
puts "clock_spread: $clock_cells cells drive clock nets, [dict size $buffers] of them buffers; [dict size $load] rail crossings"
set ranked [lsort -real -decreasing -stride 2 -index 1 $load]
foreach {segment power} [lrange $ranked 0 9] {
  lassign $segment supply rail index
  puts [format "clock_spread: crossing %s rail at %.3f um, strap %d at %.3f um: %.1f uW" $supply [expr {double($rail) / $dbu}] $index \
    [expr {double([lindex [dict get $straps $supply] $index]) / $dbu}] [expr {$power * 1e6}]]
}

# Rows by their height
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y $row
}
set row_ys [lsort -integer [dict keys $rows]]

# What stands on each row: every cell, block, SRAM and placement blockage,
# as stretches of x, kept up to date as buffers move
set row_pitch [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set used [dict create]
proc occupy {x0 y0 x1 y1 {remove 0}} {
  global used row_ys row_pitch
  set first [lsearch -sorted -integer -bisect $row_ys [expr {$y0 - $row_pitch + 1}]]
  for {set index [expr {max($first, 0)}]} {$index < [llength $row_ys]} {incr index} {
    set row_y [lindex $row_ys $index]
    if {$row_y >= $y1} {
      break
    }
    if {$row_y + $row_pitch <= $y0} {
      continue
    }
    if {$remove} {
      set spans [dict get $used $row_y]
      set at [lsearch -exact $spans [list $x0 $x1]]
      dict set used $row_y [lreplace $spans $at $at]
    } else {
      dict lappend used $row_y [list $x0 $x1]
    }
  }
}
foreach row_y $row_ys {
  dict set used $row_y {}
}
foreach inst [$block getInsts] {
  set bb [$inst getBBox]
  occupy [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]
}
foreach blockage [$block getBlockages] {
  set bb [$blockage getBBox]
  occupy [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]
}

# Free stretches of one row
proc free_spans {row_y} {
  global used rows
  set box [[dict get $rows $row_y] getBBox]
  set spans {}
  set x [$box xMin]
  foreach span [lsort -integer -index 0 [dict get $used $row_y]] {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend spans [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$box xMax]} {
    lappend spans [list $x [$box xMax]]
  }
  return $spans
}

# The nearest free place for a buffer within the reach where each crossing
# that it would draw from stays within the limit
proc new_place {inst power} {
  global rows row_ys reach limit load
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  set best_cost ""
  foreach row_y $row_ys {
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set row [dict get $rows $row_y]
    set box [$row getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x -
    foreach span [free_spans $row_y] {
      lassign $span x0 x1
      if {$x1 < $x - $reach || $x0 > $x + $reach} {
        continue
      }
      set first [expr {$origin_x + (($x0 - $origin_x + $site - 1) / $site) * $site}]
      set last [expr {$origin_x + (($x1 - $width - $origin_x) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      # the span's sites, nearest the buffer's own x first
      set start [expr {$origin_x + ((min(max($x, $first), $last) - $origin_x) / $site) * $site}]
      for {set step 0} {1} {incr step} {
        set left [expr {$start - $step * $site}]
        set right [expr {$start + $step * $site}]
        if {($left < $first && $right > $last) || $step * $site > $reach} {
          break
        }
        foreach candidate [list $left $right] {
          if {$candidate < $first || $candidate > $last} {
            continue
          }
          set cost [expr {abs($candidate - $x) + abs($row_y - $y)}]
          if {$cost > $reach || ($best_cost ne "" && $cost >= $best_cost)} {
            continue
          }
          set fits 1
          foreach crossing [crossings $candidate $row_y $width $height] {
            lassign $crossing key share
            set now [expr {[dict exists $load $key] ? [dict get $load $key] : 0.0}]
            if {$now + $power * $share > $limit} {
              set fits 0
            }
          }
          if {$fits} {
            set best [list $candidate $row_y [$row getOrient]]
            set best_cost $cost
          }
        }
      }
    }
  }
  return $best
}

# Crossings over the limit, worst first; the largest clock buffer on each moves
set moved {}
set stuck {}
while {1} {
  set worst ""
  set worst_power $limit
  dict for {segment power} $load {
    if {$power > $worst_power && $segment ni $stuck} {
      set worst $segment
      set worst_power $power
    }
  }
  if {$worst eq ""} {
    break
  }
  set pick ""
  set pick_power 0
  dict for {name entry} $buffers {
    lassign $entry inst power
    if {$name in $moved || $power <= $pick_power} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$worst in [lmap crossing [crossings $x $y [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]] {lindex $crossing 0}]} {
      set pick $name
      set pick_power $power
    }
  }
  if {$pick eq ""} {
    puts [format "clock_spread: crossing {%s} at %.1f uW has no clock buffer left to move" $worst [expr {$worst_power * 1e6}]]
    lappend stuck $worst
    continue
  }
  lappend moved $pick
  lassign [dict get $buffers $pick] inst power
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  # the buffer's own current leaves its crossings while its new place is sought
  foreach crossing [crossings $x $y $width $height] {
    lassign $crossing key share
    add_load $key [expr {-$power * $share}]
  }
  set place [new_place $inst $power]
  if {$place eq ""} {
    puts [format "clock_spread: no place within reach for %s (%.1f uW)" $pick [expr {$power * 1e6}]]
    set place [list $x $y [$inst getOrient]]
  } else {
    puts [format "clock_spread: %s (%.1f uW, crossing at %.1f uW) from (%.3f, %.3f) to (%.3f, %.3f)" $pick \
      [expr {$power * 1e6}] [expr {$worst_power * 1e6}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]]
  }
  lassign $place nx ny orient
  set bb [$inst getBBox]
  occupy [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax] 1
  $inst setOrient $orient
  $inst setLocation $nx $ny
  set bb [$inst getBBox]
  occupy [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]
  foreach crossing [crossings $nx $ny $width $height] {
    lassign $crossing key share
    add_load $key [expr {$power * $share}]
  }
}
set peak 0.0
dict for {segment power} $load {
  set peak [expr {max($peak, $power)}]
}
puts [format "clock_spread: %d clock buffers moved; the most loaded rail crossing carries %.1f uW" [llength $moved] [expr {$peak * 1e6}]]
