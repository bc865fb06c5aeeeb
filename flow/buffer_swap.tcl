# SYNTHESIS BUFFERS
# Synthesis maps its buffers to HB1xp67, the smallest buffer by area, which is a delay cell:
# 1,095 of them in run P1's netlist, and about 1,170 still in run P2's final netlist. On run
# Q1's worst path at global routing one with ten loads took 112 ps at SS. Each becomes a
# BUFx2 of the same flavour before placement. The delay cells stay free for hold repair,
# which inserts its own.
proc pcu_swap_synthesis_buffers {block} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^HB1xp67_ASAP7_75t_(L|R|SL)$} $name -> flavour]} continue
    set master [$db findMaster BUFx2_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 941 "Buffer swap: no BUFx2_ASAP7_75t_$flavour"
    }
    if {![$inst swapMaster $master]} {
      utl::error FLW 942 "Buffer swap: [$inst getName] did not take BUFx2_ASAP7_75t_$flavour"
    }
    incr swapped
  }
  puts "Buffer swap: $swapped synthesis buffers HB1xp67 -> BUFx2"
  return $swapped
}
pcu_swap_synthesis_buffers [ord::get_db_block]
