# Pin and net lookups of flow/eco.tcl, on names as the router writes them
#
# Run from the project's root: openroad -exit runs/eco_pin_names.tcl, with
# ECO_PIN_DB set to a routed database. The router logs a pin by its database
# name, escapes included, so a bus register's pin reads like
# u_config.g_secret\[2\].low\[51\]_reg/SE. The old lookup took the escapes
# out first and found no such pin; the stage's lookup tries the name as
# logged, then without escapes. The fault rounds of the way's ECO still look
# up the nets that the router's report names without their escapes: the
# same fix there changed the way's routed database (a run of the stage on
# way_r11's route gave another database), so it waits for the next way run.

read_db $::env(ECO_PIN_DB)
set block [ord::get_db_block]

proc old_lookup {pin} {
  global block
  return [$block findITerm [string map {\\ {}} $pin]]
}
proc stage_lookup {pin} {
  global block
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  return $iterm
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
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  set new [expr {$net eq "NULL" ? "not found" : "found"}]
  puts "eco_pin_names: net $name: old lookup $old, stage lookup $new"
  if {$new ne "found"} {
    set failed 1
  }
}
if {[llength $names] != 2 || [llength $nets] != 2 || $failed} {
  error "eco_pin_names: the stage lookup missed a pin or a net"
}
