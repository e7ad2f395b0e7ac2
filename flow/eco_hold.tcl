# Hold repair by Vt swap on the routed database (ECO_REROUTE = 0)
#
# Detailed routing took up to 22 ps of hold from paths that global route had
# left 10 ps clear, and the top's ECO adds no buffers, since it keeps every
# wire (runs/top_eco_hold.rst). A slower Vt of the same footprint adds delay
# in place: the cells on each path under ECO_HOLD_PS of hold slack move to
# the next slower Vt (SLVT, LVT, RVT), last cell first, while the setup
# slack at the cell's output stays above ECO_HOLD_SETUP_PS, until the path
# clears. The swaps are added to the ECO's list, which flow/eco_swaps.tcl
# makes.

source flow/load.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_route.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(ECO_HOLD_PS)
set setup_floor $::env(ECO_HOLD_SETUP_PS)

# The swaps chosen so far
source flow/eco_list.tcl
set swaps [read_swaps $stage_dir/eco_swaps.txt]

proc slower {master_name} {
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "${from}\$" $master_name $to slower]} {
      return $slower
    }
  }
  return ""
}

# Endpoints under the margin, with the driver pins of their worst path; the
# path ends go stale at the next timing query, so everything is read first
proc hold_paths {} {
  global margin
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max $margin] {
    set drivers {}
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    lappend paths [list [[$path_end vertex] pin] $drivers]
  }
  return $paths
}

set paths [hold_paths]
puts "eco_hold: [llength $paths] endpoints under $margin ps of hold"
set swapped 0
set left 0
foreach entry $paths {
  lassign $entry endpoint drivers
  # from the capture end back to the launch
  foreach pin [lreverse $drivers] {
    if {[get_property $endpoint slack_min] >= $margin} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [$inst getMaster]
    set target [slower [$master getName]]
    if {$target eq "" || [$db findMaster $target] eq "NULL"
        || [get_property $pin slack_max] < $setup_floor} {
      continue
    }
    set slower_master [$db findMaster $target]
    if {[$slower_master getWidth] != [$master getWidth] || ![$inst swapMaster $slower_master]} {
      error "eco_hold: cannot swap [$inst getName] to $target"
    }
    # a swap that takes setup under the floor anywhere on the cell is undone
    if {[get_property $pin slack_max] < $setup_floor} {
      $inst swapMaster $master
      continue
    }
    dict set swaps [$inst getName] $target
    incr swapped
  }
  if {[get_property $endpoint slack_min] < 0} {
    incr left
    puts [format "eco_hold: %s left at %.1f ps" [get_full_name $endpoint] [get_property $endpoint slack_min]]
  }
}
puts "eco_hold: $swapped swaps to a slower Vt; $left endpoints still under 0 ps"

write_swaps $stage_dir/eco_swaps.txt $swaps
