# Fault reports shared by the fault rounds and their checks

# A router report as a list of faults: {nets {x0 y0 x1 y1} layer type}, the
# box in microns
proc router_faults {path} {
  if {![file exists $path]} {
    error "route_faults: no router report $path"
  }
  set handle [open $path]
  set faults {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: (.*)$} $line - type]} {
      lappend faults [list {} {} {} $type]
    } elseif {[regexp {^\s*srcs: (.*)$} $line - sources]} {
      set names {}
      foreach {- name} [regexp -all -inline {(?:^|\s)net:(\S+)} $sources] {
        lappend names $name
      }
      lset faults end 0 $names
    } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line - x0 y0 x1 y1 layer]} {
      lset faults end 1 [list $x0 $y0 $x1 $y1]
      lset faults end 2 $layer
    } elseif {[string trim $line] ne ""} {
      error "route_faults: cannot read the line '$line' of $path"
    }
  }
  close $handle
  foreach fault $faults {
    if {[llength [lindex $fault 1]] != 4} {
      error "route_faults: a fault without a box in $path"
    }
  }
  return $faults
}

proc dbu_box {box} {
  global dbu
  lmap value $box {expr {round($value * $dbu)}}
}

# Faults written back in the router's report format
proc write_faults {path faults} {
  set handle [open $path w]
  foreach fault $faults {
    lassign $fault names box layer type
    puts $handle "violation type: $type"
    puts $handle "\tsrcs: [join [lmap name $names {string cat net: $name}]]"
    lassign $box x0 y0 x1 y1
    puts $handle "\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
  }
  close $handle
}

# The segments and vias of a wire: {layer-or-via x0 y0 x1 y1} in dbu
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  global path_itr path path_shape
  set shapes {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
      } else {
        set via ""
      }
      lappend shapes [list [$path_shape cget -layer] $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
