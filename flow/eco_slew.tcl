# Slew repair by Vt swap on the routed database (ECO_REROUTE = 0)
#
# The drivers of pins whose routed slew exceeds ECO_SLEW_PS, below the 320 ps
# limit, move to the fastest Vt of their footprint. The swaps are added to
# the setup ECO's list, which flow/eco_swaps.tcl makes in place. Run
# clean_fc7ef51 routed an INVx2 (RVT) onto a 140 um net whose far pin read
# 326 ps, where global route had estimated it under 320 ps
# (runs/top_eco_slew.rst).

source flow/load.tcl
source flow/eco_list.tcl
set swaps [load_routed $stage_dir]
set block [ord::get_db_block]
set db [ord::get_db]

proc slew_violations {file} {
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_slew: cannot read the line '$line' of $file"
    }
  }
  close $handle
  return $pins
}

set_max_transition $::env(ECO_SLEW_PS) [current_design]
set report $stage_dir/reports/eco_slew.txt
set pins [slew_violations $report]
puts "eco_slew: [llength $pins] pins over $::env(ECO_SLEW_PS) ps"

# Each pin's driver to its fastest Vt
set swapped 0
foreach pin $pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "eco_slew: no pin $pin in the database"
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    puts "eco_slew: $pin is driven by a port, left as it is"
    continue
  }
  set master [$driver getMaster]
  if {![regsub {_(L|R|SL)$} [$master getName] {_SL} fastest] || $fastest eq [$master getName]} {
    puts "eco_slew: $pin: driver [$driver getName] ([$master getName]) has no faster Vt"
    continue
  }
  set faster [$db findMaster $fastest]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || ![$driver swapMaster $faster]} {
    error "eco_slew: cannot swap [$driver getName] to $fastest"
  }
  dict set swaps [$driver getName] $fastest
  puts "eco_slew: $pin: driver [$driver getName] from [$master getName] to $fastest"
  incr swapped
}

set left [slew_violations $report]
puts "eco_slew: $swapped drivers swapped; [llength $left] pins still over $::env(ECO_SLEW_PS) ps"
write_swaps $stage_dir/eco_swaps.txt $swaps
