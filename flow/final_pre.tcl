# UPPER METAL RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the power grid analysis. These are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NET NAMES
# A net that bears the name of a cell makes the written netlist unreadable to Yosys ("Cannot
# add cell ... a signal with the same name"): run N's trunk nets were named after the buffers
# that drive them. Such a net takes the suffix _net.
set pcu_block [ord::get_db_block]
set pcu_renamed 0
foreach net [$pcu_block getNets] {
  if {[$pcu_block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr pcu_renamed
  }
}
puts "Net names: $pcu_renamed nets renamed apart from their cells"
source $::env(PCU_FLOW_DIR)/slew_fix.tcl
pcu_port_net_names

# LEAKAGE RECOVERY
# Cells on paths with slack to spare go to a slower flavour (flow/vt_recover.tcl). The final
# stage writes the closed database without it; make recover runs this report again on the
# closed database, in a work folder of its own, with PCU_VT_RECOVER=1.
# The recovery extracts in a session of its own: on run Q3H an in-session extraction had
# re-encoded the wires (OpenRCX), and the written database failed sign-off's routing, DRC
# and LVS checks.
if {[info exists ::env(PCU_VT_RECOVER)] && $::env(PCU_VT_RECOVER) eq "1"} {
  source $::env(PCU_FLOW_DIR)/vt_recover.tcl
} else {
  puts "Vt recovery: left out (PCU_VT_RECOVER is not 1)"
}
