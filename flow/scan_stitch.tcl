# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set lane [expr {round($::env(SCAN_LANE) * [$block getDefUnits])}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan: $count flops for $chains chains"
}
# Chains over the limit are still stitched, so that the layout goes on, and
# the floorplan check reports them
if {$count > $chains * $::env(SCAN_MAX_LENGTH)} {
  puts "scan: $count flops need chains of more than $::env(SCAN_MAX_LENGTH)"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# The scan-out port keeps its buffer, which now takes the chain's end instead
# of the constant that the RTL drives there
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port_net [port_net $name]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
  } else {
    set old "NULL"
    if {$driver ne "NULL"} {
      set old $port_net
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buffer"]
    [$buffer findITerm Y] connect $port_net
    set input [$buffer findITerm A]
  }
  $input connect $net

  # drop the tie cell once nothing reads it
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# Chains take equal slices of the flops from south to north, and each runs
# along lanes of alternate direction
set flops [lsort -integer -index 2 $flops]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set report [open $::env(STAGE_DIR)/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set group [lrange $flops $first $last]

  # The last lane runs towards the scan-out port, because the output budget
  # leaves less room for wire than the input budget
  set out_pin [lindex [[$block findBTerm "test_scan_out\[$chain\]"] getBPins] 0]
  set to_east [expr {[[$out_pin getBBox] xMin] > $middle}]
  set lanes [dict create]
  foreach flop $group {
    dict lappend lanes [expr {[lindex $flop 2] / $lane}] $flop
  }
  set order {}
  set westward [expr {[dict size $lanes] % 2 ? !$to_east : $to_east}]
  foreach key [lsort -integer [dict keys $lanes]] {
    set sorted [lsort -integer -index 1 [dict get $lanes $key]]
    if {$westward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set westward [expr {!$westward}]
  }

  set previous [port_net "test_scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si connect $previous
    set previous [output_net $inst]
  }
  drive_port "test_scan_out\[$chain\]" $previous
  puts $report "chain $chain: [llength $order] flops, [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
}
close $report
puts "scan: $count flops in $chains chains"
