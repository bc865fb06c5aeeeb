# Run in sta from the project root. TOP_VIEW is model or netlist, TOP_CORNER slow or fast,
# VIEWS_DIR holds the hand-off views, TOP_NETLIST the top's elaborated netlist and TOP_WORK a
# folder for the top's wire parasitics. The model session takes the stand-in clock latency
# that the netlist session of its corner measured, in TOP_CORE_INSERTION and TOP_REG_INSERTION.
set view $::env(TOP_VIEW)
set corner $::env(TOP_CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# LIBRARIES
# The corner's cells of all three flavours, and the macros' typical views with the netlist.
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                    OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
if {$view eq "model"} {
  read_liberty $views/pcu_$corner.lib
  # An early model, where the views hold one, times the early paths.
  if {[file exists $views/pcu_${corner}_early.lib]} {
    read_liberty -min $views/pcu_${corner}_early.lib
    puts "TOP $corner $view early_model pcu_${corner}_early.lib"
  }
} else {
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $views/pcu.v
}

# TOP
read_verilog $::env(TOP_NETLIST)
link_design pcu_top

# TOP WIRES
# Every net between the block and the top is 26 um of M5 by the platform's layer RC, 0.5 kOhm
# and 4.5 fF. With the stand-in receiver's pin a block output sees about the 5 fF that the
# block's constraints load it with. The wires are read before the block's parasitics, which
# OpenSTA then joins to them at the block's pins. Without them each port net of the netlist
# has no driver in its parasitics, and OpenSTA drops them.
set names {}
proc spef_name {name} {
  upvar names names
  if {![dict exists $names $name]} { dict set names $name [expr {[dict size $names] + 1}] }
  return "*[dict get $names $name]"
}
set nets {}
foreach pin [get_pins u_pcu/*] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  set outside {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical] || [string match u_pcu/* [get_full_name $other]]} continue
    if {[$other is_top_level_port]} {
      lappend outside [spef_name [get_full_name $other]]
    } else {
      set instance [get_full_name [$other instance]]
      lappend outside "[spef_name $instance]:[string range [get_full_name $other] [string length $instance/] end]"
    }
  }
  $iterator finish
  set net_name [spef_name [get_full_name $net]]
  set body "*D_NET $net_name 4.5\n*CAP\n1 $net_name:1 2.25\n2 $net_name:2 2.25\n*RES\n"
  set count 0
  foreach node $outside {
    append body "[incr count] $node $net_name:1 0.001\n"
  }
  append body "[incr count] $net_name:1 $net_name:2 0.5\n"
  append body "[incr count] $net_name:2 [spef_name u_pcu]:[string range [get_full_name $pin] [string length u_pcu/] end] 0.001\n*END\n"
  lappend nets $body
}
set wires $::env(TOP_WORK)/wires_${corner}_$view.spef
set file [open $wires w]
puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"pcu_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"tests/top/top.tcl\"\n*VERSION \"\""
puts $file "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $file "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 UH\n\n*NAME_MAP"
dict for {name index} $names { puts $file "*$index $name" }
puts $file "\n[join $nets \n]"
close $file
read_spef $wires
if {$view eq "netlist"} {
  # The coupling capacitors are kept. Read under -path without them, a port net loses each
  # coupling capacitor that the SPEF lists from the other net's node (3.2 of the 5.6 fF on
  # reg_rdata[14] in run X1), while the block's own sessions count it to ground.
  read_spef -path u_pcu -keep_capacitive_coupling $views/pcu.spef
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  lappend failures "parasitic annotation report not understood"
} elseif {$partial} {
  lappend failures "$partial drivers with partial parasitics"
}
puts "TOP $corner $view wires [llength $nets] nets, partially annotated drivers [expr {[info exists partial] ? $partial : "unknown"}]"

# STAND-IN CLOCK LATENCY
# The netlist session measures the block's mean register arrival, midway between early and
# late, with the constraints in place, and then reads them again with that latency on the
# stand-in registers.
proc mean_register_arrival {clock} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_pcu/* $name]} continue
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {![string match DFF* $cell] && ![string match SDF* $cell]} continue
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} { error "no clock arrival at $name" }
    set sum [expr {$sum + ([$late arrival] + [$early arrival]) / 2}]
    incr count
  }
  if {!$count} { error "no register of the block on $clock" }
  return [list [sta::time_sta_ui [expr {$sum / $count}]] $count]
}

if {$view eq "netlist"} {
  set core_insertion 0
  set reg_insertion 0
  read_sdc tests/top/top.sdc
  lassign [mean_register_arrival clk_core] core_insertion core_registers
  lassign [mean_register_arrival clk_reg] reg_insertion reg_registers
  puts [format "TOP %s %s mean_arrival clk_core %.1f registers %d" $corner $view $core_insertion $core_registers]
  puts [format "TOP %s %s mean_arrival clk_reg %.1f registers %d" $corner $view $reg_insertion $reg_registers]
} else {
  set core_insertion $::env(TOP_CORE_INSERTION)
  set reg_insertion $::env(TOP_REG_INSERTION)

  # The model's scalar clock-tree arcs, rise, beside the measured mean.
  set file [open $views/pcu_$corner.lib]
  set text [read $file]
  close $file
  foreach clock {clk_core clk_reg} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set section [string range $text $start $end]
    set arcs {}
    foreach role {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list ROLE $role] {ROLE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
      if {$start >= 0 && [regexp $pattern $section -> value]} {
        lappend arcs $value
      }
    }
    if {[llength $arcs] != 2} {
      lappend failures "no clock-tree arcs on $clock in pcu_$corner.lib"
      continue
    }
    puts [format "TOP %s %s clock_tree_arcs %s %.1f %.1f" $corner $view $clock {*}$arcs]
  }
}
read_sdc tests/top/top.sdc
# An experiment may add constraints of its own.
if {[info exists ::env(TOP_EXTRA_SDC)]} {
  read_sdc $::env(TOP_EXTRA_SDC)
}

# CLOCK PIN TRANSITION
# The model's arcs are scalars in the clock pin's transition, so the transition that the top
# drives in is shown beside them.
puts [format "TOP %s %s clock_pin_slew clk_core %.1f clk_reg %.1f" $corner $view \
  [get_property [get_pins core_clock_driver/Y] slew_max] [get_property [get_pins reg_clock_driver/Y] slew_max]]

# BOUNDARIES
# Each boundary is named by the stand-in pins on its side of the block: the drivers of the
# block's inputs, or the receivers of its outputs. Every path through them crosses the
# boundary once.
set boundaries {
  position_in  clk_core launch  65 {u_cache/launch*driver/Y}     {u_pcu/pos_valid u_pcu/pos_data[*]}
  pos_ready    clk_core capture 1  {u_cache/ready_receiver/A}    {u_pcu/pos_ready}
  force_out    clk_core capture 73 {u_integration/capture*receiver/A} {u_pcu/force_valid u_pcu/force_data[*]}
  force_ready  clk_core launch  1  {u_integration/ready_driver/Y} {u_pcu/force_ready}
  register_in  clk_reg  launch  46 {u_host/launch*driver/Y}      {u_pcu/reg_req u_pcu/reg_write u_pcu/reg_addr[*] u_pcu/reg_wdata[*]}
  register_out clk_reg  capture 33 {u_host/capture*receiver/A}   {u_pcu/reg_ack u_pcu/reg_rdata[*]}
}
set periods {clk_core 888.9 clk_reg 5000}
set setup_uncertainty {clk_core 27 clk_reg 150}
set insertion [dict create clk_core $core_insertion clk_reg $reg_insertion]

foreach {boundary clock side expected patterns block_patterns} $boundaries {
  set pins [get_pins $patterns]
  if {[llength $pins] != $expected} {
    lappend failures "$boundary has [llength $pins] stand-in pins, not $expected"
    continue
  }

  # Setup and hold slack of the worst path through the boundary.
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [$end pin]]
        set startpoint [get_full_name [[[$end path] start_path] pin]]
      }
    }
    if {$worst eq ""} {
      lappend failures "no constrained $delay path through $boundary"
      continue
    }
    puts [format "TOP %s %s path %s %s from %s to %s" $corner $view $boundary $delay $startpoint $endpoint]
    lappend slacks $worst
  }
  if {[llength $slacks] != 2} continue
  if {$side eq "launch"} {
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
    puts [format "TOP %s %s input_slew %s %.1f" $corner $view $boundary $slew]
  }
  if {$view eq "netlist"} {
    puts [format "TOP %s %s boundary %s setup %.1f hold %.1f" $corner $view $boundary {*}$slacks]
    continue
  }

  # The model's pins are the boundary itself. The share of the budget used outside is the
  # time from the stand-in's clock to the block's input, or from the block's output to the
  # stand-in's clock less the uncertainty, on the late path.
  set used {}
  set block_pins [get_pins $block_patterns]
  if {[llength $block_pins] != $expected} {
    lappend failures "$boundary has [llength $block_pins] block pins, not $expected"
    continue
  }
  foreach block_pin $block_pins {
    set vertex [lindex [$block_pin vertices] 0]
    if {$side eq "launch"} {
      set path [sta::vertex_worst_arrival_path $vertex max]
      if {$path eq "NULL"} continue
      set time [expr {[sta::time_sta_ui [$path arrival]] - 1.05 * [dict get $insertion $clock]}]
    } else {
      set path [sta::vertex_worst_slack_path $vertex max]
      if {$path eq "NULL"} continue
      set required [expr {[sta::time_sta_ui [$path arrival]] + [get_property $block_pin slack_max]}]
      set capture [expr {[dict get $periods $clock] + 0.95 * [dict get $insertion $clock] - [dict get $setup_uncertainty $clock]}]
      set time [expr {$capture - $required}]
    }
    if {$used eq "" || $time > $used} { set used $time }
  }
  if {$used eq ""} {
    lappend failures "no late path at the block's pins of $boundary"
    continue
  }
  puts [format "TOP %s %s boundary %s setup %.1f hold %.1f used %.1f" $corner $view $boundary {*}$slacks $used]
}

if {[llength $failures]} {
  puts "TOP SESSION FAIL ($corner $view): [join $failures {; }]"
  exit 1
}
puts "TOP SESSION PASS ($corner $view)"
