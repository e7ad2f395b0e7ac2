# Names as the router writes them, looked up in the database
#
# The router's log and its fault report write a name as the database holds
# it, escapes included, so a bus register's pin reads like
# u_config.g_secret\[2\].low\[51\]_reg/SE and a bus net like
# g_bank\[0\].u_bank.u_result_sram.macro_wdata\[47\]. A name is looked up as
# written first, and without its escapes only if that finds nothing.
# runs/eco_pin_names.tcl shows both lookups on such names.

proc eco_find_iterm {block name} {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $name]]
  }
  return $iterm
}

proc eco_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}
