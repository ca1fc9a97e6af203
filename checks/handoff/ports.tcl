# Port declarations from the header of a netlist that the flow wrote, one a line, as {direction msb lsb name}.
# A declaration that does not parse is an error.
proc read_netlist_ports {netlist} {
  set ports {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);\s*$} $line -> direction msb lsb name]} {
      lappend ports [list $direction $msb $lsb $name]
    } elseif {[regexp {^\s*(input|output|inout)\M} $line]} {
      close $file
      error "unparsed port declaration in $netlist: $line"
    }
  }
  close $file
  if {![llength $ports]} {
    error "no ports in $netlist"
  }
  return $ports
}

# Every bit of the ports, as {direction name}.
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction msb lsb name
    if {$msb eq ""} {
      lappend bits [list $direction $name]
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend bits [list $direction "$name\[$bit\]"]
    }
  }
  return $bits
}
