# Pin and net lookups of flow/eco.tcl, on names as the router writes them
#
# Run from the project's root: openroad -exit runs/eco_pin_names.tcl, with
# ECO_PIN_DB set to a routed database. The router logs a pin, and its fault
# report a net, by the database name, escapes included, so a bus register's
# pin reads like u_config.g_secret\[2\].low\[51\]_reg/SE. The old lookups
# took the escapes out first and found no such pin or net; the stage's
# lookups (flow/eco_names.tcl, sourced here as the stage sources it) try the
# name as written, then without escapes. The script fails if a stage lookup
# misses, and it reports the old lookup's result beside it, which on an
# escaped name is the bad input that the old lookup fails.

source flow/eco_names.tcl
read_db $::env(ECO_PIN_DB)
set block [ord::get_db_block]

proc old_lookup {pin} {
  global block
  return [$block findITerm [string map {\\ {}} $pin]]
}
proc stage_lookup {pin} {
  global block
  return [eco_find_iterm $block $pin]
}

# One escaped and one plain register pin from the database, as the log writes them
set names {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set escaped [string match {*\\*} [$inst getName]]
  if {($escaped && ![info exists have_escaped]) || (!$escaped && ![info exists have_plain])} {
    lappend names [$inst getName]/SE
    set [expr {$escaped ? "have_escaped" : "have_plain"}] 1
  }
  if {[info exists have_escaped] && [info exists have_plain]} {
    break
  }
}
set failed 0
foreach pin $names {
  set old [expr {[old_lookup $pin] eq "NULL" ? "not found" : "found"}]
  set new [expr {[stage_lookup $pin] eq "NULL" ? "not found" : "found"}]
  puts "eco_pin_names: $pin: old lookup $old, stage lookup $new"
  if {$new ne "found"} {
    set failed 1
  }
}

# One escaped and one plain signal net, as the router's report writes them
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set escaped [string match {*\\*} [$net getName]]
  if {($escaped && ![info exists net_escaped]) || (!$escaped && ![info exists net_plain])} {
    lappend nets [$net getName]
    set [expr {$escaped ? "net_escaped" : "net_plain"}] 1
  }
  if {[info exists net_escaped] && [info exists net_plain]} {
    break
  }
}
foreach name $nets {
  set old [expr {[$block findNet [string map {\\ {}} $name]] eq "NULL" ? "not found" : "found"}]
  set net [eco_find_net $block $name]
  set new [expr {$net eq "NULL" ? "not found" : "found"}]
  puts "eco_pin_names: net $name: old lookup $old, stage lookup $new"
  if {$new ne "found"} {
    set failed 1
  }
}
# With ECO_FAULT_REPORT set, every net that a router fault report names
# (the way's reports/eco_drc.rpt), as the report writes it
if {[info exists ::env(ECO_FAULT_REPORT)]} {
  set handle [open $::env(ECO_FAULT_REPORT)]
  set report_nets [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} [read $handle]] {set name}]]
  close $handle
  if {[llength $report_nets] == 0} {
    error "eco_pin_names: no net named in $::env(ECO_FAULT_REPORT)"
  }
  foreach name $report_nets {
    set old [expr {[$block findNet [string map {\\ {}} $name]] eq "NULL" ? "not found" : "found"}]
    set new [expr {[eco_find_net $block $name] eq "NULL" ? "not found" : "found"}]
    puts "eco_pin_names: report net $name: old lookup $old, stage lookup $new"
    if {$new ne "found"} {
      set failed 1
    }
  }
}
if {[llength $names] != 2 || [llength $nets] != 2 || $failed} {
  error "eco_pin_names: the stage lookup missed a pin or a net"
}
