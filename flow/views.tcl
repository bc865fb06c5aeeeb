set corner $::env(CORNERS)
set views $::env(RESULTS_DIR)/views
file mkdir $views
set database $::env(RESULTS_DIR)/6_final.odb
set parasitics $::env(RESULTS_DIR)/6_final.spef

# REFERENCE REGISTERS
# The port budgets count from the register nearest the mean clock arrival, which the sign-off
# command's SDC library (at_mean_arrival) picks while the SDC is read. Sign-off reads each mode
# at each corner in a session of its own, on the extracted database with the clocks
# propagated, so the pick can differ between corners. Each mode is read here the same way, in
# a session of its own with this corner's libraries alone, and the constraints as the timer
# holds them are written out, from which the chosen pins are taken. views-check holds them to
# the pins that sign-off read.

# The kit's clock gate has a falling arc on the condition ENA + !ENA SE, which holds whenever
# scan_en is 1. The timer then disables the gate's default arc, so that in shift mode no rising
# edge passes a clock gate. Sign-off reads a copy of the Liberty without that condition, and
# so do these sessions.
set libs {}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[file extension $lib] eq ".lib"} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set lib $::env(OBJECTS_DIR)/views_[file tail $lib]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  lappend libs $lib
}

set references {}
foreach mode {func shift} {
  set script $::env(OBJECTS_DIR)/views_reference_${mode}_$corner.tcl
  set log $::env(LOG_DIR)/views_reference_${mode}_$corner.log
  set written $::env(OBJECTS_DIR)/views_reference_${mode}_$corner.sdc
  file delete -force $written
  set stream [open $script w]
  puts $stream "suppress_message STA 1212"
  foreach lib $libs {
    puts $stream [list read_liberty $lib]
  }
  puts $stream [list read_db $database]
  puts $stream [list read_spef $parasitics]
  puts $stream [list source /opt/signoff/sdc.tcl]
  puts $stream {set ::clock_tree_built 1}
  puts $stream [list cd $::env(PCU_PROJECT_DIR)]
  puts $stream [list source constraints/$mode.sdc]
  puts $stream [list write_sdc -no_timestamp $written]
  close $stream
  if {[catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >& $log } message]
      || ![file exists $written]} {
    utl::error FLW 960 "Views: the $mode reference session failed, see $log"
  }
  set stream [open $written]
  foreach line [split [read $stream] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^{}]+)\}\]} $line -> clock pin]} {
      utl::error FLW 961 "Views: a port delay without a reference register in $mode mode: $line"
    }
    if {[dict exists $references $mode $clock] && [dict get $references $mode $clock] ne $pin} {
      utl::error FLW 962 "Views: $mode mode counts $clock from two registers"
    }
    dict set references $mode $clock $pin
  }
  close $stream
  foreach clock {clk_core clk_reg} {
    if {![dict exists $references $mode $clock]} {
      utl::error FLW 963 "Views: no reference register for $clock in $mode mode, see $written"
    }
    puts "Views: $mode $corner $clock counts from [dict get $references $mode $clock]"
  }
}

# PLAIN CONSTRAINTS
# A mode's SDC is run in an interpreter of its own in which every object query returns its
# own text and at_mean_arrival the register found above. Variables, lists and loops thus
# resolve to literal values, and only SDC commands are written, with the source's comments.
proc plain_query {name args} {
  set words [list $name]
  foreach word $args {
    lappend words [plain_word $word]
  }
  return "\x01\[[join $words { }]\]"
}

proc plain_reference {references clock} {
  if {![dict exists $references $clock]} { error "no reference register for $clock" }
  return [list -clock $clock -reference_pin [plain_query get_pins [dict get $references $clock]]]
}

proc plain_word {word} {
  if {[string index $word 0] eq "\x01"} {
    set text [string range $word 1 end]
    if {[string first \x01 $text] >= 0} { error "a query inside a longer word: $text" }
    return $text
  }
  if {[string first \x01 $word] >= 0} { error "a query inside a longer word: [string map {\x01 {}} $word]" }
  if {[regexp {^[-\w.:/+]+$} $word]} { return $word }
  # A list of names is written with spaces between them, as in the source.
  if {[catch { set names [lmap name $word { set name }] }] || ![llength $names]} {
    error "cannot write {$word} as a literal"
  }
  foreach name $names {
    if {[regexp {[\s{}]|\\$} $name]} { error "cannot write {$word} as a literal" }
  }
  return "{[join $names { }]}"
}

proc plain_sdc {sdc references header} {
  set commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_case_analysis set_driving_cell set_drive
    set_input_transition set_load set_timing_derate set_input_delay set_output_delay
    set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout}
  set interp [interp create]
  foreach query {get_ports get_pins get_clocks get_cells get_lib_cells get_nets all_inputs all_outputs
                 all_registers all_clocks} {
    interp alias $interp $query {} plain_query $query
  }
  interp alias $interp at_mean_arrival {} plain_reference $references
  set stream [open $sdc]
  set source_lines [split [read $stream] \n]
  close $stream
  set clock_lines [lsearch -all -regexp $source_lines {^\s*create_clock\M}]
  set lines [list $header {}]
  set command ""
  set number 0
  foreach line $source_lines {
    incr number
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        if {![regexp {^(#.*)?$} [lindex $lines end]]} { lappend lines "" }
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend lines $line
        continue
      }
    }
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    regexp {^\s*(\S+)} $command -> name
    if {$name in {set lappend for foreach incr}} {
      interp eval $interp $command
    } elseif {$name eq "source"} {
      if {[lindex [string trim $command] 1] ne "/opt/signoff/sdc.tcl"} {
        error "$sdc line $number sources a file other than the SDC library"
      }
      lappend lines "# Port budgets count from the register nearest the mean clock arrival at this corner."
    } elseif {$name in $commands} {
      if {$name eq "set_timing_derate" && ![info exists analysis]} {
        set analysis 1
        lappend lines "set_operating_conditions -analysis_type on_chip_variation"
      }
      regsub {^\s*\S+} $command list script
      set words [list $name]
      foreach word [interp eval $interp $script] {
        lappend words [plain_word $word]
      }
      lappend lines [join $words { }]
      # The tree is built, so the clocks are propagated, as sign-off times them.
      if {$number - 1 == [lindex $clock_lines end]} {
        lappend lines "set_propagated_clock \[all_clocks\]"
      }
    } else {
      error "$sdc line $number: $name is not a command of the plain constraints"
    }
    set command ""
  }
  interp delete $interp
  if {$command ne ""} { error "$sdc ends inside a command" }
  if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
  return [join $lines \n]\n
}

set corner_name [dict get {slow SS fast FF} $corner]
foreach mode {func shift} {
  set header "# Generated by flow/views.tcl from constraints/$mode.sdc and the database,\
              for the $corner corner ($corner_name) only; do not edit"
  set text [plain_sdc $::env(PCU_PROJECT_DIR)/constraints/$mode.sdc [dict get $references $mode] $header]
  set stream [open $views/pcu_${mode}_$corner.sdc w]
  puts -nonewline $stream $text
  close $stream
  file delete -force $views/pcu_$mode.sdc
}

# TIMING MODEL CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, which makes hold
# at the top look better than it is. set_drive does not remove a driving cell in OpenSTA, so
# the model is written from a copy of the functional SDC without set_driving_cell.
set stream [open $views/pcu_func_$corner.sdc]
set model_sdc [open $views/timing_model_$corner.sdc w]
foreach line [split [string trimright [read $stream] \n] \n] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  puts $model_sdc $line
}
close $stream
close $model_sdc
file delete -force $views/timing_model.sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb views/timing_model_$corner.sdc
read_spef $parasitics
dict for {mode clocks} $references {
  dict for {clock pin} $clocks {
    if {[llength [get_pins -quiet [list $pin]]] != 1} {
      utl::error FLW 964 "Views: the $clock reference $pin of $mode mode is not one pin"
    }
  }
}

# TIMING MODEL
# The model must not hold the source latency either.
set_clock_latency -source 0 [all_clocks]
set generated $::env(OBJECTS_DIR)/views_model_$corner.lib
write_timing_model $generated

# MODEL ARCS
# write_timing_model times every arc without the derates and with ideal transitions at the
# ports. It gives each output the late clock-to-output alone, with the driver's transition
# rather than the port's. Each arc is therefore timed again on the block in this session. A
# check arc takes the constraints' derates, since the top cannot derate the paths inside it.
# A clock-to-output arc stays underated, since the top derates it as a cell delay, and its
# early value goes into pcu_<corner>_early.lib, which the top reads with read_liberty -min.

# Arcs and tables of the generator's file
proc model_tables {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set tables {}
  foreach line $lines {
    if {[regexp {^  lu_table_template\((\w+)\) \{$} $line -> template]} {
    } elseif {[regexp {^    index_1\("([^"]+)"\);$} $line -> numbers]} {
      dict set tables templates $template [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^    (pin|bus)\("([^"]+)"\) \{$} $line -> group name]} {
      set pin [expr {$group eq "pin" ? $name : ""}]
      set related ""
    } elseif {[regexp {^      capacitance : ([-0-9.]+);$} $line -> capacitance]} {
      dict set tables capacitance $pin $capacitance
    } elseif {[regexp {^        related_pin : "(\S+)";$} $line -> related]} {
    } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
      if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
        utl::error FLW 967 "Views: $file gives $pin a $type arc, which is not timed here"
      }
      if {$type eq "rising_edge"} {
        if {[dict exists $tables clocked $pin]} {
          utl::error FLW 966 "Views: $file gives $pin clock-to-output arcs from two clocks"
        }
        dict set tables clocked $pin $related
      }
      dict lappend tables arcs [list $pin $related $type]
    } elseif {[regexp {^        (\w+)\(\w+\) \{$} $line -> table]} {
      dict set tables [list $pin $type $table] index_1 {}
    } elseif {[regexp {^          (index_1|values)\("([^"]+)"\);$} $line -> key numbers]} {
      dict set tables [list $pin $type $table] $key [split [string map {" " ""} $numbers] ,]
    }
  }
  return $tables
}

# Linear in the load, extrapolated at both ends
proc table_value {index values x} {
  if {![llength $index]} { return [lindex $values 0] }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Setup and hold at each input port, from its arrival and slack. A port whose worst path is
# a timing exception takes its path ends instead, as write_timing_model does.
proc port_checks {ports exceptions} {
  sta::find_requireds
  set checks {}
  dict for {pin related} $ports {
    set port [get_ports $pin]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set period [get_property [get_clocks $related] period]
    foreach rf {rise fall} {
      if {$pin ni $exceptions} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf max]
        set slack [get_property $port slack_max_$rf]
        if {$path ne "NULL" && [string is double -strict $slack]} {
          set arrival [sta::time_sta_ui [$path arrival]]
          dict set checks "$pin setup_rising $rf" [expr {$period - $arrival - $slack}]
        }
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf min]
        set slack [get_property $port slack_min_$rf]
        if {$path ne "NULL" && [string is double -strict $slack]} {
          dict set checks "$pin hold_rising $rf" [expr {[sta::time_sta_ui [$path arrival]] - $slack}]
        }
        continue
      }
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100 \
                     -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"
            || [get_name [$end target_clk]] ne $related} continue
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]]
                        - [sta::time_sta_ui [[[$end path] start_path] arrival]]}]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {[$end min_max] eq "max"} {
          set key "$pin setup_rising $rf"
          set value [expr {$data - $clock + $margin}]
        } else {
          set key "$pin hold_rising $rf"
          set value [expr {$clock - $data + $margin}]
        }
        if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
          dict set checks $key $value
        }
      }
    }
  }
  return $checks
}

# Late and early clock-to-output at each output port, and the port's transition.
proc output_delays {outputs} {
  sta::find_requireds
  set delays {}
  foreach pin $outputs {
    set vertex [lindex [[sta::get_port_pin [get_ports $pin]] vertices] 0]
    foreach rf {rise fall} {
      foreach side {late early} min_max {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
        if {$path eq "NULL"} {
          utl::error FLW 965 "Views: no $side clock-to-output at $pin ($rf)"
        }
        dict set delays "$pin $rf $side" [sta::time_sta_ui [$path arrival]]
        dict set delays "$pin $rf ${side}_transition" [sta::time_sta_ui [$vertex slew $rf $min_max]]
      }
    }
  }
  return $delays
}

# Check arcs that differ from the generator's by more than 0.05 ps.
proc check_misses {tables check_ports checks} {
  set misses {}
  dict for {pin related} $check_ports {
    foreach type {setup_rising hold_rising} {
      foreach rf {rise fall} {
        set key [list $pin $type ${rf}_constraint]
        if {![dict exists $tables $key]} continue
        set value [lindex [dict get $tables $key values] 0]
        if {![dict exists $checks "$pin $type $rf"]
            || abs([dict get $checks "$pin $type $rf"] - $value) > 0.05} {
          lappend misses "$pin $type $rf"
        }
      }
    }
  }
  return $misses
}

set tables [model_tables $generated]
set check_ports {}
set outputs {}
foreach arc [dict get $tables arcs] {
  lassign $arc pin related type
  switch $type {
    setup_rising - hold_rising { dict set check_ports $pin $related }
    rising_edge { lappend outputs $pin }
  }
}

# Hazard: a net keeps the parasitics reduced for the load of its first timing, which was
# write_timing_model's, without the constraints' output load. The outputs stay unloaded.
set_load 0 [all_outputs]
set_clock_uncertainty 0 [all_clocks]
# The input delays count from a register whose clock path the capture registers share. An
# arc counts from the clock pin, so reconvergence pessimism is left out.
sta::set_crpr_enabled 0
set data_inputs [all_inputs -no_clocks]
set clock_inputs [get_ports [lsort -unique [dict values $check_ports]]]

# Ports that a timing exception starts at
set stream [open $views/timing_model_$corner.sdc]
set model_sdc [split [read $stream] \n]
close $stream
set exception {^set_(max_delay|min_delay|multicycle_path|false_path) .*-from \[get_ports (\{[^\}]*\}|[^\]\s]+)\]}
set exception_ports {}
foreach line $model_sdc {
  if {[regexp $exception $line -> command pattern]} {
    lappend exception_ports {*}[lmap port [get_ports [string trim $pattern "{}"]] { get_name $port }]
  }
}

# Generator's conditions
unset_timing_derate
set_input_transition 0 [concat $data_inputs $clock_inputs]
set misses [check_misses $tables $check_ports [port_checks $check_ports {}]]
set exceptions [lsort -unique [lmap miss $misses { lindex $miss 0 }]]
foreach pin $exceptions {
  if {$pin ni $exception_ports} {
    utl::error FLW 968 "Views: the check arcs of $pin differ from write_timing_model's under its\
                        conditions, and no timing exception starts at $pin"
  }
}
set misses [check_misses $tables $check_ports [port_checks $check_ports $exceptions]]
if {[llength $misses]} {
  utl::error FLW 968 "Views: [llength $misses] check arcs differ from write_timing_model's\
                      under its conditions: [lrange $misses 0 3]"
}

set transitions {5 20 40 80 160}
set delays {}
foreach clock_transition [concat 0 $transitions] {
  set_input_transition $clock_transition $clock_inputs
  dict set delays $clock_transition [output_delays $outputs]
}
foreach pin $outputs {
  foreach rf {rise fall} {
    set table [dict get $tables [list $pin rising_edge cell_$rf]]
    set capacitance [dict get $tables capacitance $pin]
    set value [table_value [dict get $table index_1] [dict get $table values] $capacitance]
    if {abs([dict get $delays 0 "$pin $rf late"] - $value) > 0.05} {
      utl::error FLW 969 "Views: the clock-to-output of $pin ($rf) differs from write_timing_model's\
                          under its conditions"
    }
  }
}
puts "Views: $corner arcs found again under write_timing_model's conditions,\
      [dict size $check_ports] inputs ([llength $exceptions] through exceptions: $exceptions),\
      [llength $outputs] outputs"

# Derated checks
set derates [lsearch -all -inline -regexp $model_sdc {^set_timing_derate }]
if {![llength $derates]} {
  utl::error FLW 970 "Views: no derates in timing_model_$corner.sdc"
}
foreach command $derates {
  eval $command
}
set grid {}
foreach clock_transition $transitions {
  set_input_transition $clock_transition $clock_inputs
  foreach data_transition $transitions {
    set_input_transition $data_transition $data_inputs
    dict set grid $clock_transition $data_transition [port_checks $check_ports $exceptions]
  }
}

# Model files
# A check table runs over the clock pin's transition, then the data pin's. A clock-to-output
# table runs over the clock pin's transition, then the load, and is the generator's, moved
# by the change of the arrival. Its transition is the port's at the block's own load, and
# grows with the load as the driver's does, root-sum-square.
proc write_model {generated file library header tables grid delays transitions side} {
  set stream [open $generated]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set axis [join $transitions ", "]
  set text [list "/* $header */"]
  set count 0
  set type ""
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^library \(\S+\) \{$} $line]} {
      lappend text "library ($library) \{"
    } elseif {[regexp {^  comment +: } $line]} {
      lappend text "  comment : \"$header\";"
    } elseif {[regexp {^  (type|cell) \(} $line] && ![info exists placed]} {
      set placed 1
      lappend text "  lu_table_template(transition_check) \{" \
        "    variable_1 : related_pin_transition;" "    variable_2 : constrained_pin_transition;" \
        "    index_1(\"$axis\");" "    index_2(\"$axis\");" "  \}"
      dict for {template loads} [dict get $tables templates] {
        lappend text "  lu_table_template(transition_$template) \{" \
          "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" \
          "    index_1(\"$axis\");" \
          "    index_2(\"[join $loads {, }]\");" "  \}"
      }
      lappend text $line
    } elseif {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      set type ""
      lappend text $line
    } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
      lappend text $line
    } elseif {[regexp {^(\s+)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf]
              && [regexp {^\s+values\("[^"]+"\);$} [lindex $lines $i+1]]
              && [regexp {^\s+\}$} [lindex $lines $i+2]]} {
      set rows {}
      foreach clock_transition $transitions {
        set row {}
        foreach data_transition $transitions {
          if {![dict exists $grid $clock_transition $data_transition "$pin $type $rf"]} {
            utl::error FLW 971 "Views: no $type of $pin ($rf) at transitions $clock_transition\
                                and $data_transition ps"
          }
          lappend row [format %.5f [dict get $grid $clock_transition $data_transition "$pin $type $rf"]]
        }
        lappend rows "\"[join $row {, }]\""
      }
      lappend text "$indent${rf}_constraint(transition_check) \{" "$indent  index_1(\"$axis\");" \
        "$indent  index_2(\"$axis\");" "$indent  values([join $rows {, }]);" "$indent\}"
      incr i 2
      incr count
    } elseif {$type eq "rising_edge"
              && [regexp {^(\s+)(cell_(rise|fall)|(rise|fall)_transition)\((\w+)\) \{$} $line \
                    -> indent table rf1 rf2 template]
              && [regexp {^\s+index_1\("[^"]+"\);$} [lindex $lines $i+1]]
              && [regexp {^\s+values\("[^"]+"\);$} [lindex $lines $i+2]]
              && [regexp {^\s+\}$} [lindex $lines $i+3]]} {
      set rf $rf1$rf2
      set loads [dict get $tables [list $pin $type $table] index_1]
      set values [dict get $tables [list $pin $type $table] values]
      if {$rf1 ne ""} {
        set rows {}
        foreach clock_transition $transitions {
          set shift [expr {[dict get $delays $clock_transition "$pin $rf $side"]
                           - [dict get $delays 0 "$pin $rf late"]}]
          lappend rows "\"[join [lmap value $values { format %.5f [expr {$value + $shift}] }] {, }]\""
        }
        lappend text "$indent$table\(transition_$template) \{" "$indent  index_1(\"$axis\");" \
          "$indent  index_2(\"[join $loads {, }]\");" "$indent  values([join $rows {, }]);" "$indent\}"
      } else {
        set port [dict get $delays 0 "$pin $rf ${side}_transition"]
        set own [table_value $loads $values [dict get $tables capacitance $pin]]
        set values [lmap value $values {
          format %.5f [expr {sqrt(max(0.0, $value * $value + $port * $port - $own * $own))}]
        }]
        lappend text "$indent$table\($template) \{" "$indent  index_1(\"[join $loads {, }]\");" \
          "$indent  values(\"[join $values {, }]\");" "$indent\}"
      }
      incr i 3
      incr count
    } else {
      lappend text $line
    }
  }
  set checks [llength [lsearch -all -regexp [dict get $tables arcs] {_rising$}]]
  set expected [expr {2 * $checks + 4 * [dict size [dict get $tables clocked]]}]
  if {$count != $expected} {
    utl::error FLW 972 "Views: $count of the $expected tables of $generated rewritten"
  }
  set stream [open $file w]
  puts $stream [join $text \n]
  close $stream
}

write_model $generated $views/pcu_$corner.lib pcu \
  "Generated by flow/views.tcl from write_timing_model and the block's own timing, $corner corner\
   ($corner_name); do not edit" \
  $tables $grid $delays $transitions late
write_model $generated $views/pcu_${corner}_early.lib pcu_early \
  "Generated by flow/views.tcl from write_timing_model and the block's own timing, $corner corner\
   ($corner_name), early clock-to-output for read_liberty -min; do not edit" \
  $tables $grid $delays $transitions early

# ABSTRACT, NETLIST, PARASITICS, LAYOUT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pcu.lef
  write_verilog $views/pcu.v
  file copy -force $parasitics $views/pcu.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/pcu.gds
}
puts "Views: $corner written to $views"
