# Run in openroad from the project root. VIEWS_DIR holds the hand-off views, VIEWS_CORNER names
# the timing model's corner (slow or fast) and VIEWS_WORK a folder for the wrapper netlist.
source [file dirname [info script]]/ports.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set top [expr {[info exists ::env(VIEWS_TOP)] ? $::env(VIEWS_TOP) : "pcu"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# WRAPPER
# One instance of the block, every port wired to a port of the same name, so that the
# abstract and the timing model are read as a top level would read them.
set ports [netlist_ports $views/$top.v $top]
if {![llength $ports]} {
  puts "VIEWS MODEL FAIL: no ports of module $top in $views/$top.v"
  exit 1
}
file mkdir $::env(VIEWS_WORK)
set wrapper $::env(VIEWS_WORK)/views_top_$corner.v
set file [open $wrapper w]
set names {}
set connections {}
foreach port $ports {
  lassign $port direction name msb lsb
  lappend names $name
  lappend connections ".$name\($name\)"
}
puts $file "module views_top ([join $names {, }]);"
foreach port $ports {
  lassign $port direction name msb lsb
  puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $file "  $top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$top.lef
read_liberty $views/${top}_$corner.lib
read_verilog $wrapper
link_design views_top

# ABSTRACT AND MODEL AGAINST THE NETLIST
set bits [port_bits $ports]
set master [[ord::get_db] findMaster $top]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend lef_pins [$mterm getName]
}
set missing {}
foreach bit $bits {
  if {$bit ni $lef_pins} { lappend missing $bit }
}
set extra {}
foreach pin $lef_pins {
  if {$pin ni $bits} { lappend extra $pin }
}
if {[llength $missing] || [llength $extra]} {
  lappend failures "abstract: [llength $missing] netlist ports missing ([lrange $missing 0 4]), [llength $extra] extra pins ([lrange $extra 0 4])"
}
set cell [lindex [get_lib_cells */$top] 0]
if {$cell eq ""} {
  lappend failures "no cell $top in ${top}_$corner.lib"
} else {
  set unmodelled {}
  foreach bit $bits {
    if {[$cell find_liberty_port $bit] eq "NULL"} { lappend unmodelled $bit }
  }
  if {[llength $unmodelled]} {
    lappend failures "timing model: [llength $unmodelled] netlist ports missing ([lrange $unmodelled 0 4])"
  }
}
puts "netlist ports [llength $bits], abstract pins [llength $lef_pins], [$master getWidth] x [$master getHeight] dbu"

# CLOCK TO OUTPUT
# Outputs are loaded like the constraints' outputs, and their arrival is read at the block's
# pin for the late and the early path.
set clocks [expr {[info exists ::env(VIEWS_CLOCKS)] ? $::env(VIEWS_CLOCKS) : "clk_core 888.9 clk_reg 5000"}]
dict for {clock period} $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach bit [port_bits $ports output] {
  set pin [get_pins "u_block/$bit"]
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path eq "NULL"} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$side eq "max"} {
        if {![info exists late] || $arrival > $late} { set late $arrival; set late_pin $bit }
      } else {
        if {![info exists early] || $arrival < $early} { set early $arrival; set early_pin $bit }
      }
    }
  }
}
if {![info exists late] || ![info exists early]} {
  lappend failures "no clock reaches an output through the timing model"
} else {
  puts [format "VIEWS %s late_clock_to_output %.1f %s" $corner $late $late_pin]
  puts [format "VIEWS %s early_clock_to_output %.1f %s" $corner $early $early_pin]
}

if {[llength $failures]} {
  puts "VIEWS MODEL FAIL ($corner): [join $failures {; }]"
  exit 1
}
puts "VIEWS MODEL PASS ($corner)"
