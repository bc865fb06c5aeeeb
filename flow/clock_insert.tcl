# CLOCK CELL INSERTION
# insert_buffer leaves a pin unchanged, without a message, when its instance name holds
# escaped brackets (g_bank\[0\].u_bank/...): in run P1 55 of 111 branches kept their
# arrival through eight rounds. Clock cells are therefore put in with the database calls
# that the trunk uses. The cell drives every load given.
proc ::pcu_insert_clock_cell {master_name load_names name} {
  set block [ord::get_db_block]
  set loads [lmap load_name $load_names { $block findITerm $load_name }]
  if {"NULL" in $loads} { utl::error FLW 905 "Clock: no pin among $load_names" }
  set net [[lindex $loads 0] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $new_net
  # At the first load's pin: a macro's origin lies far from its clock pin, and a cell there
  # reached an SRAM clock pin through 43 ps of wire at FF (run P1).
  set box [[lindex $loads 0] getBBox]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  return $cell
}
