# Ports of the hand-off netlist, read from its module header: {direction name msb lsb} each,
# msb and lsb empty for a single bit.
proc netlist_ports {netlist top} {
  set file [open $netlist]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {!$inside} {
      if {[regexp "^module $top\\M" $line]} { set inside 1 }
      continue
    }
    if {[regexp {^(wire|endmodule)\M} $line] || [regexp {^\S+\s+\S+\s*\(} $line]} break
    if {[regexp {^(input|output|inout)\s+\[(\d+):(\d+)\]\s+([^;\s]+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    } elseif {[regexp {^(input|output|inout)\s+([^;\s]+)\s*;} $line -> direction name]} {
      lappend ports [list $direction $name {} {}]
    }
  }
  close $file
  return $ports
}

proc port_bits {ports {wanted {}}} {
  set bits {}
  foreach port $ports {
    lassign $port direction name msb lsb
    if {$wanted ne "" && $direction ne $wanted} continue
    if {$msb eq ""} {
      lappend bits $name
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} { lappend bits "$name\[$bit\]" }
  }
  return $bits
}
