# The ECO's list of Vt swaps (eco_swaps.txt), shared by the steps that add to it

# Makes every swap of the list on the loaded database and returns it as a dict
proc read_swaps {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
      error "eco: cannot make the swap '$line' of $path"
    }
    dict set swaps $name $master_name
  }
  close $handle
  return $swaps
}

# Each line is a Tcl list, so that a name's escaped brackets come back as
# they are in the database
proc write_swaps {path swaps} {
  set handle [open $path w]
  dict for {name master_name} $swaps {
    puts $handle [list $name $master_name]
  }
  close $handle
}
