# PORT REGISTERS
# The clk_core registers on the position and force ports' paths: those that capture from a
# data input, and those on the paths to a data output. Their clocks must stay near their
# mean, from which the port budgets count.
proc ::pcu_port_registers {} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {[regexp {^(clk_|rst_|scan_|test_mode|reg_)} [get_full_name $port]]} continue
    lappend data_inputs $port
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {[regexp {^(scan_|reg_)} [get_full_name $port]]} continue
    lappend data_outputs $port
  }
  set registers {}
  foreach instance [all_registers -cells -clock clk_core] { dict set registers [get_full_name $instance] 1 }
  set port_registers {}
  foreach path_end [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [[$path_end pin] instance]]
    if {[dict exists $registers $name]} { dict set port_registers $name 1 }
  }
  foreach path_end [find_timing_paths -to $data_outputs -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $registers $name]} { dict set port_registers $name 1 }
    }
  }
  return $port_registers
}
