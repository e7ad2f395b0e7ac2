# Way targets: utilization, bank columns, east pins, M6 bands, layers

set target $::env(WAY_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
check [expr {abs($utilization - $target) <= $tolerance}] \
  "utilization [format %.1f [expr {100 * $utilization}]]% within [expr {100 * $tolerance}] points of [expr {100 * $target}]%"

# Bank columns: key SRAM on result SRAM, mirrored, at an even pitch
set columns [dict create]
foreach macro $macros {
  set master [[$macro getMaster] getName]
  check [expr {[$macro getOrient] eq "MY"}] "[$macro getName] is MY, pins east"
  dict set columns [[$macro getBBox] xMin] $master $macro
}
set lefts [lsort -integer [dict keys $columns]]
foreach left $lefts {
  set column [dict get $columns $left]
  set stacked [expr {[dict exists $column fakeram_256x128] && [dict exists $column fakeram_256x64]}]
  if {$stacked} {
    set gap [expr {[[[dict get $column fakeram_256x128] getBBox] yMin] - [[[dict get $column fakeram_256x64] getBBox] yMax]}]
    set stacked [expr {$gap >= 0 && [um $gap] <= 2.0}]
  }
  check $stacked "column at [format %.2f [um $left]] um holds a key SRAM just above a result SRAM"
}
set pitches {}
for {set index 1} {$index < [llength $lefts]} {incr index} {
  lappend pitches [um [expr {[lindex $lefts $index] - [lindex $lefts $index-1]}]]
}
if {[llength $pitches]} {
  set spread [expr {[tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches]}]
  check [expr {$spread < 0.5}] "columns repeat every [format %.2f [lindex $pitches 0]] um"
}

# Pins: every one on the east edge, signals on M4 or M6 clear of the bands,
# supplies on M6
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  set layers [pin_layers $bterm]
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    check [expr {$layers eq "M6"}] "supply pin $name on M6"
    continue
  }
  set ok [expr {[$box xMax] == [$die xMax] && [llength $layers] == 1 && $layers in {M4 M6}}]
  if {$ok && $layers eq "M6"} {
    set ok [expr {![in_band [um [$box yMin]] [um [$box yMax]]]}]
  }
  if {!$ok} {
    check 0 "pin $name on the east edge, on M4 or on M6 outside the bands"
  }
}
check 1 "pins checked on the east edge"

# Bands kept free: blockages on M6 and no supply strap inside them
set missing [band_obstructions 0 0 [um [$die dx]] [um [$die dy]]]
check [expr {$missing == 0}] "every M6 band has its routing blockage ($missing missing)"
set m6_straps 0
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getRoutingLevel] > 6} {
        incr high_shapes
      }
      if {[$layer getName] eq "M6" && [in_band [um [$sbox yMin]] [um [$sbox yMax]]]} {
        incr m6_straps
      }
    }
  }
}
check [expr {$m6_straps == 0}] "no M6 strap inside a band ($m6_straps found)"
check [expr {$high_shapes == 0}] "no supply shape above M6 ($high_shapes found)"
check [expr {[$block getMaxRoutingLayer] == 6 || [$block getMaxRoutingLayer] == 0}] "signals route up to M6"
