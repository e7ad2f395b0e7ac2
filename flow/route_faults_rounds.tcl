# Fault rounds of the top's route stage, each round and each check in an
# OpenROAD process of its own, so that the checker reads the written database
# and the two never hold memory together (the round about 18 GB, the check
# about 29 GB on the top)

proc faults_in {path} {
  set handle [open $path]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

proc step {script name round} {
  global stage_dir
  set log $stage_dir/logs/${name}_$round.log
  if {[catch {exec env FAULT_ROUND=$round openroad -no_init -no_splash -exit -threads $::env(THREADS) $script \
                > $log 2>@1} message]} {
    error "route_faults: $script failed in round $round ($message), log in $log"
  }
}

set stage_dir $::env(STAGE_DIR)
set faults [faults_in $stage_dir/reports/route_drc.rpt]
set summary [open $stage_dir/reports/route_faults.txt w]
puts $summary "route stage: $faults faults"
close $summary
for {set round 1} {$round <= $::env(FAULT_ROUNDS) && $faults > 0} {incr round} {
  step flow/route_faults.tcl route_faults_round $round
  step flow/route_faults_check.tcl route_faults_check $round
  set faults [faults_in $stage_dir/reports/route_drc.rpt]
  puts "route_faults: round $round, $faults faults left"
}
puts "route_faults: $faults faults left"
