# Top targets: ways around the spine, channels, pin edges, M6 bands, layers

set margin $::env(TOP_MARGIN)
set places {u_way0 {south R0} u_way1 {north R0} u_way2 {south MY} u_way3 {north MY}}
set boxes [dict create]
dict for {name place} $places {
  lassign $place side orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "way $name is placed"
    continue
  }
  dict set boxes $name [$inst getBBox]
  check [expr {[$inst getOrient] eq $orientation}] "$name is $orientation"
}
if {[dict size $boxes] == 4} {
  set way0 [dict get $boxes u_way0]
  set way1 [dict get $boxes u_way1]
  set way2 [dict get $boxes u_way2]
  set way3 [dict get $boxes u_way3]
  check [expr {[$way0 xMax] < [$way2 xMin] && [$way1 xMax] < [$way3 xMin]}] "u_way0 and u_way1 west of the spine, u_way2 and u_way3 east"
  check [expr {[$way0 yMax] < [$way1 yMin] && [$way2 yMax] < [$way3 yMin]}] "u_way0 and u_way2 south, u_way1 and u_way3 north"
  set spine [um [expr {[$way2 xMin] - [$way0 xMax]}]]
  check [expr {$spine >= $::env(TOP_SPINE_WIDTH) - 0.5}] "spine [format %.2f $spine] um wide, at least the planned $::env(TOP_SPINE_WIDTH) um"
  set channel [um [expr {[$way1 yMin] - [$way0 yMax]}]]
  check [expr {$channel <= 10.0}] "channel between north and south ways [format %.2f $channel] um, at most 10 um"
  set pitch [um [expr {[$way1 yMin] - [$way0 yMin]}]]
  set bands [expr {$pitch / $::env(M6_BAND_PITCH)}]
  check [expr {abs($bands - round($bands)) < 1e-6}] "north ways [format %.2f $pitch] um above the south ways, a whole number of band pitches"

  # Rows only in the spine and the I/O strips
  set spine_west [$way0 xMax]
  set spine_east [$way2 xMin]
  set strays 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set in_core [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set in_strip [expr {[$box yMax] <= [$way0 yMin] || [$box yMin] >= [$way1 yMax]}]
    set in_spine [expr {[$box xMin] >= $spine_west && [$box xMax] <= $spine_east}]
    if {!$in_core || !($in_strip || $in_spine)} {
      incr strays
    }
  }
  check [expr {$strays == 0}] "no rows in the channels or the die margins ($strays found)"

  # Bands across the die at the ways' heights, over the spine as well
  set missing 0
  foreach box [list $way0 $way1 $way2 $way3] {
    incr missing [band_obstructions [um [$die xMin]] [um [$box yMin]] [um [$die dx]] [um [$box getDY]]]
  }
  check [expr {$missing == 0}] "every M6 band of the ways has its routing blockage across the die ($missing missing)"
}

# NAT SRAM inside the spine
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram_256x64" && [dict size $boxes] == 4} {
    set box [$macro getBBox]
    check [expr {[$box xMin] >= $spine_west && [$box xMax] <= $spine_east}] "NAT SRAM [$macro getName] inside the spine"
  }
}

# Pin edges and layers
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  set layers [pin_layers $bterm]
  if {[regexp {^(req_|rsp_|clk$)} $name]} {
    set ok [expr {[$box yMin] == [$die yMin]}]
  } elseif {[regexp {^(evt_|test_|rst_n$)} $name]} {
    set ok [expr {[$box yMax] == [$die yMax]}]
  } else {
    set ok 0
  }
  if {!$ok || [llength $layers] != 1 || [[$tech findLayer $layers] getRoutingLevel] > 7} {
    lappend misplaced $name
  }
}
check [expr {[llength $misplaced] == 0}] "request, response and clock pins south, event, test and reset pins north, on M7 or below ([llength $misplaced] off: [lrange $misplaced 0 4])"
set top_supply 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M9"} {
        set top_supply 1
      }
    }
  }
}
check $top_supply "supply mesh reaches M9"
check [expr {[$block getMaxRoutingLayer] == 7 || [$block getMaxRoutingLayer] == 0}] "signals route up to M7"
