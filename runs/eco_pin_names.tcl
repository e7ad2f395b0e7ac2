# Pin lookup of flow/eco.tcl after DRT-1231, on names as the router logs them
#
# Run from the project's root: openroad -exit runs/eco_pin_names.tcl, with
# ECO_PIN_DB set to a routed database. The router logs a pin by its database
# name, escapes included, so a bus register's pin reads like
# u_config.g_secret\[2\].low\[51\]_reg/SE. The old lookup took the escapes
# out first and found no such pin; the stage's lookup tries the name as
# logged, then without escapes.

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
if {[llength $names] != 2 || $failed} {
  error "eco_pin_names: the stage lookup missed a pin"
}
