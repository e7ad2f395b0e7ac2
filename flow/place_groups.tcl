# Words kept together after global placement
#
# Each word in PLACE_GROUPS names registers that one late load enable reaches
# and whose data come from one row of pins: the ingress head loads on the
# head's advance, which comes out of the lock compare late in the cycle. In
# run top_r15 the placer drew five of the head's 181 registers 96 to 187 um
# away from the rest, toward the hash network that reads them, and the two
# farthest missed setup by 24.5 and 22.1 ps at sign-off, where the head's
# other registers met it or missed by 13.5 ps at most (runs/top_r15.rst).
# A register further than PLACE_GROUP_REACH um (x plus y) from its word's
# median goes to the median, and so does every cell that drives its D pin
# alone, up to four levels back. Moved alone, the two registers kept their
# input mux at the old spot and missed setup by 128 ps at placement; an
# incremental global placement does nothing once every cell is placed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(PLACE_GROUP_REACH) * $dbu)}]

# Cells whose output reaches only the given input pin, and theirs in turn
proc sole_drivers {iterm depth} {
  set net [$iterm getNet]
  if {$depth == 0 || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [[$driver getMaster] isBlock]
      || [string match SDFH* [[$driver getMaster] getName]]} {
    return {}
  }
  set found [list $driver]
  foreach input [$driver getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[sole_drivers $input [expr {$depth - 1}]]
    }
  }
  return $found
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set cone_cells 0
foreach word $::env(PLACE_GROUPS) {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "$word*" [string map {\\ {}} [$inst getName]]]
        && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] < 2} {
    error "place_groups: word $word has [llength $members] registers"
  }
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set mx [median $xs]
  set my [median $ys]
  set moved {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$distance > $reach} {
      set cone [sole_drivers [$inst findITerm D] 4]
      foreach cell [concat [list $inst] $cone] {
        $cell setLocation $mx $my
      }
      incr cone_cells [llength $cone]
      lappend moved [format "%s (%.1f um)" [$inst getName] [expr {$distance / double($dbu)}]]
    }
  }
  puts [format "place_groups: %s: %d registers, median at %.1f %.1f um, %d moved there: %s" \
          $word [llength $members] [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}] \
          [llength $moved] [join $moved {, }]]
}

puts "place_groups: $cone_cells cells that drive only a moved register's D pin moved with it"
