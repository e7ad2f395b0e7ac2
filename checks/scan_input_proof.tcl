# Proof of the func and mbist modes' false path from the scan inputs
# (constraints/ste_func.sdc), sourced by checks/flat_timing.tcl once the
# mode's SDC is read: each of the 40 scan inputs reaches at least one
# sequential pin, and every sequential pin that a scan input reaches, through
# buffers, inverters and the ways' hierarchy, is the SI pin of a scan flop
# whose SE pin the mode's case analysis holds at 0. No scan input then
# reaches state in the mode. A load on any other kind of cell, or an output
# port on the way, fails the proof.

# Leaf input pins and output ports on a net, across the hierarchy
proc scan_input_loads {net} {
  set loads {}
  foreach pin [sta::net_connected_pins_sorted $net] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    if {[get_property $pin is_port]} {
      if {[get_property $pin direction] eq "output"} {
        lappend ::scan_input_port_loads [get_full_name $pin]
      }
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

# Returns a verdict line that starts with PASS or FAIL
proc scan_input_proof {} {
  set ports [get_ports -quiet test_scan_in*]
  if {[llength $ports] != 40} {
    return "FAIL scan-input false path: [llength $ports] test_scan_in ports found, not 40"
  }
  set endpoints [dict create]
  set lonely {}
  set bad {}
  set passed 0
  set ::scan_input_port_loads {}
  foreach port $ports {
    set reached 0
    set front [scan_input_loads [get_nets [get_full_name $port]]]
    set seen [dict create]
    while {[llength $front] > 0} {
      set next {}
      foreach pin $front {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        if {[regexp {^(BUF|INV|HB)} $cell]} {
          # on through the buffer, to the loads of its output
          foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            lappend next {*}[scan_input_loads [get_nets -of_objects $out]]
          }
          continue
        }
        incr reached
        dict set endpoints $name 1
        set se [get_pins -quiet [get_full_name $inst]/SE]
        if {![string match SDFH* $cell] || [get_property $pin lib_pin_name] ne "SI" || [llength $se] != 1} {
          lappend bad "$name ($cell)"
          continue
        }
        set value [sta::pin_sim_logic_value $se]
        if {$value ne "0"} {
          lappend bad "$name (SE at $value)"
          continue
        }
        incr passed
      }
      set front $next
    }
    if {$reached == 0} {
      lappend lonely [get_full_name $port]
    }
  }
  foreach name [lsort -unique $::scan_input_port_loads] {
    lappend bad "$name (an output port)"
  }
  if {[llength $lonely] > 0 || [llength $bad] > 0 || $passed == 0} {
    return "FAIL scan-input false path: [llength $lonely] scan inputs reach no sequential pin ([lrange $lonely 0 4]); [llength $bad] of [dict size $endpoints] pins reached are not an SI pin with SE at 0 ([lrange $bad 0 4])"
  }
  return "PASS scan-input false path: the 40 scan inputs reach [dict size $endpoints] pins, each the SI pin of a scan flop with SE held at 0"
}
