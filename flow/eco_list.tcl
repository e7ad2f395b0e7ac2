# The ECO's list of Vt swaps (eco_swaps.txt), shared by the steps that add to
# it, and what those steps read alike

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

# Loads the routed database with its parasitics at both corners, makes the
# swaps of the list on it and returns them as a dict
proc load_routed {stage_dir} {
  set ::clock_tree_built 1
  load_stage $stage_dir/5_route.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/5_route.spef
  }
  return [read_swaps $stage_dir/eco_swaps.txt]
}

# Endpoints under margin ps of slack (path_delay max for setup, min for
# hold), each with the output pins of the cells on the data part of its worst
# path, from the endpoint back to the launch, and the path's start point.
# With from, only paths from those pins or ports count. The pins of a path
# run on through the launch clock's tree, which is left out: a clock buffer
# moves the capture of other paths too, which no check here reads. The path
# ends go stale at the next timing query, so everything is read first.
proc path_drivers {path_delay margin count {from {}}} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max $margin {*}[expr {$from eq "" ? {} : [list -from $from]}]] {
    lappend ends [list [[$path_end vertex] pin] [[$path_end path] pins]]
  }
  return [lmap entry $ends {
    lassign $entry endpoint pins
    set drivers {}
    set start ""
    foreach pin $pins {
      if {[get_property $pin clocks] ne ""} {
        break
      }
      set start $pin
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    list $endpoint $drivers $start
  }]
}

# Swaps the cells behind pins, in the order given, each to the Vt that the
# procedure pick names for its master, until the slack that the command
# slack returns reaches margin. A cell whose other slack (property guard,
# slack_min or slack_max) at its output is under floor is left, and a swap
# that takes it under floor is undone. Adds the swaps to the global list
# swaps and returns the number made and the number undone.
proc swap_along {slack margin pins pick guard floor step} {
  global swaps
  set db [ord::get_db]
  set swapped 0
  set undone 0
  foreach pin $pins {
    if {[{*}$slack] >= $margin} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [$inst getMaster]
    set target [$pick [$master getName]]
    if {$target eq "" || [$db findMaster $target] eq "NULL"
        || [get_property $pin $guard] < $floor} {
      continue
    }
    set new_master [$db findMaster $target]
    if {[$new_master getWidth] != [$master getWidth] || ![$inst swapMaster $new_master]} {
      error "$step: cannot swap [$inst getName] to $target"
    }
    if {[get_property $pin $guard] < $floor} {
      $inst swapMaster $master
      incr undone
      continue
    }
    dict set swaps [$inst getName] $target
    incr swapped
  }
  return [list $swapped $undone]
}
