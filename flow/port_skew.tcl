# PORT REGISTER SKEW
# Port budgets count from the mean clock arrival at the port registers, and each of them
# must be clocked near that mean. Port registers that arrive early are moved onto a buffer
# of their own, one level at a time, grouped by the net that clocks them.
source $::env(PCU_FLOW_DIR)/port_registers.tcl
set port_registers [pcu_port_registers]

source $::env(PCU_FLOW_DIR)/clock_insert.tcl
set window 25.0
set moved 0
for {set level 0} {$level < 3} {incr level} {
  set arrivals {}
  foreach name [dict keys $port_registers] {
    set pin [get_pins $name/CLK]
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set early {}
  dict for {name arrival} $arrivals {
    if {$arrival < $mean - $window} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $name/CLK]]] [get_pins $name/CLK]
    }
  }
  if {![dict size $early]} break
  dict for {net pins} $early {
    set names [lmap pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    pcu_insert_clock_cell BUFx4f_ASAP7_75t_L [concat {*}$names] port_clock_buffer_${level}_$moved
    incr moved
  }
  estimate_parasitics -placement
  puts [format "Clock: port registers level %d, mean %.1f ps, %d early nets buffered" $level \
    $mean [dict size $early]]
}
puts "Clock: $moved buffers for [dict size $port_registers] port registers"
