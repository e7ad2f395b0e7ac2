# Static drop repair on the routed database: clock cells away from crowded
# rail crossings
#
# Study script of runs/top_ir_spread.rst, not called by the flow: it was
# written as the last step of the top's ECO stage (run from the project's
# root with the stage's environment: LEVEL, STAGE_DIR, BLOCKS, THREADS,
# CLOCK_SPREAD_UW, CLOCK_SPREAD_REACH; SPREAD_LIMIT_UW and SPREAD_REACH
# when it ran), and its route of the moved buffers' nets left 669 router faults in run top_r13_spread.
#
# The moves are flow/clock_spread.tcl, which the tree stage now runs before
# routing; this session adds the route of the moved buffers' nets.

source flow/load.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_2_eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_2_eco.spef
}
set block [ord::get_db_block]

source flow/clock_spread.tcl
set moved_insts {}
foreach name $moved {
  lassign [dict get $buffers $name] inst
  lappend moved_insts $inst
}

# Wires of the moved buffers' nets are rebuilt
global_route -start_incremental
set touched [dict create]
foreach inst $moved_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_spread: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/reports/eco_spread_congestion.rpt

# The router can stop with DRT-1231 on a pin of a net that was not touched,
# as in flow/eco.tcl: the wires of every net on that pin's cell are destroyed
# as well, and the route runs again, at most four times
for {set attempt 1} {1} {incr attempt} {
  set route_log $stage_dir/logs/eco_spread_route_$attempt.log
  file delete $stage_dir/reports/eco_spread_drc.rpt
  if {![catch {tee -file $route_log [list detailed_route -output_drc $stage_dir/reports/eco_spread_drc.rpt \
                                       -droute_end_iter 20 -verbose 1]} message]} {
    break
  }
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  if {$attempt > 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text - pin]} {
    error "eco_spread: detailed route failed: $message"
  }
  # the log keeps the database's escapes in the name
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "eco_spread: detailed route failed on unknown pin $pin: $message"
  }
  puts "eco_spread: DRT-1231 on $pin, attempt $attempt: routing the nets of [[$iterm getInst] getName] again"
  global_route -start_incremental
  foreach other [[$iterm getInst] getITerms] {
    set net [$other getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $stage_dir/reports/eco_spread_congestion.rpt
}

set faults 0
if {[file exists $stage_dir/reports/eco_spread_drc.rpt]} {
  set handle [open $stage_dir/reports/eco_spread_drc.rpt]
  set faults [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
}
write_db $stage_dir/5_2_eco.odb
if {$faults > 0} {
  error "eco_spread: $faults router faults left"
}
if {![design_is_routed -verbose]} {
  error "eco_spread: nets left unrouted"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/5_2_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_2_eco.spef
}
stage_reports eco
