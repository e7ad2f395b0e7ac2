# Placed level against its floorplan and scan targets

read_db $::env(CHECK_DB)
set level $::env(LEVEL)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }
proc check {ok text} {
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}
proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
proc pin_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
# whether the span from low to high, counted from a way's south edge, meets a band
proc in_band {low high} {
  set pitch $::env(M6_BAND_PITCH)
  for {set band $::env(M6_BAND_OFFSET)} {$band < $high} {set band [expr {$band + $pitch}]} {
    if {$low < $band + $::env(M6_BAND_HEIGHT) && $band < $high} {
      return 1
    }
  }
  return 0
}
proc band_obstructions {x y width height} {
  set dbu [[ord::get_db_block] getDefUnits]
  set missing 0
  for {set band $::env(M6_BAND_OFFSET)} {$band < $height} {set band [expr {$band + $::env(M6_BAND_PITCH)}]} {
    set found 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M6"
          && [$box xMin] <= round($x * $dbu) && [$box xMax] >= round(($x + $width) * $dbu)
          && [$box yMin] <= round(($y + $band) * $dbu)
          && [$box yMax] >= round(($y + min($band + $::env(M6_BAND_HEIGHT), $height)) * $dbu)} {
        set found 1
      }
    }
    if {!$found} {
      incr missing
    }
  }
  return $missing
}

# Area and utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts "info  die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um,\
  utilization [format %.1f [expr {100 * $utilization}]]%"

# Macros fixed, and no cell inside a macro's halo
set halo [expr {round($::env(WAY_MACRO_HALO) * $dbu / 2)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell within [format %.1f [um $halo]] um of a macro ($intruders found)"
foreach macro $macros {
  check [expr {[$macro getPlacementStatus] in {FIRM LOCKED}}] "macro [$macro getName] is fixed"
}

# Scan chains, traced from each scan-in port through SI pins and buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  if {[lsearch [$net getBTerms] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in_port [$block findBTerm "test_scan_in\[$chain\]"]
  set out_port [$block findBTerm "test_scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    check 0 "chain $chain has its ports"
    continue
  }
  set length 0
  set net [$in_port getNet]
  set broken ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      set broken "forks after $length flops"
      break
    }
    incr length
    set net [[[lindex $loads 0] findITerm QN] getNet]
    if {$length > $scan_flops} {
      set broken "loops"
      break
    }
  }
  if {$broken eq "" && ![reaches_port $net $out_port]} {
    set broken "does not end at test_scan_out\[$chain\]"
  }
  incr chained $length
  check [expr {$broken eq "" && $length <= $::env(SCAN_MAX_LENGTH)}] \
    "chain $chain: $length flops, at most $::env(SCAN_MAX_LENGTH) [expr {$broken eq "" ? "" : "($broken)"}]"
}
check [expr {$chained == $scan_flops}] "every scan flop on a chain ($chained of $scan_flops)"
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
check [expr {$plain == 0}] "no flop without scan ($plain found)"

source flow/check_floorplan_$level.tcl

if {$failures} {
  puts "CHECK-FLOORPLAN FAIL: $failures failed for $level"
  exit 1
}
puts "CHECK-FLOORPLAN PASS: $level"
