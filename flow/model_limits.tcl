# Input limits of a timing model: copies the model that write_timing_model
# wrote (source) to target, giving each data input pin and bus pin_slew_ps
# as its max_transition, and clk clk_slew_ps (none where that is 0). Returns
# the number of pins and buses that got a limit. Read by flow/views.tcl and
# flow/handoff_views.tcl.
proc write_model_limits {source target pin_slew_ps clk_slew_ps} {
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle
  set handle [open $target w]
  set group ""
  set limits 0
  foreach line $lines {
    regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> group
    puts $handle $line
    if {[regexp {^(\s*)direction : input;} $line -> indent]} {
      if {$group ne "clk"} {
        puts $handle "${indent}max_transition : $pin_slew_ps;"
        incr limits
      } elseif {$clk_slew_ps > 0} {
        puts $handle "${indent}max_transition : $clk_slew_ps;"
        incr limits
      }
    }
  }
  close $handle
  return $limits
}
