# UNIT HIERARCHY
# The flat database keeps each instance's hierarchical path in its name. The module of each
# path is read from the synthesized netlist, which keeps the pcu_* modules.
proc ::unit_paths {netlist} {
  set children {}
  set modules {}
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
      lappend modules $module
      dict set children $module {}
    } elseif {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
      dict lappend children $module [list $master $name]
    }
  }
  close $stream

  set found {}
  set pending [list [list $::env(DESIGN_NAME) ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    foreach child [dict get $children $module] {
      lassign $child master name
      if {$master ni $modules} continue
      set child_path [expr {$path eq "" ? $name : "$path/$name"}]
      regexp {pcu_[A-Za-z0-9_]+} $master base
      dict lappend found $base $child_path
      lappend pending [list $master $child_path]
    }
  }
  dict for {module paths} $found { dict set found $module [lsort -dictionary $paths] }
  return $found
}

# Instances whose name lies under one of the paths. The database escapes brackets that are
# not bus indices, and the netlist does not.
proc ::plain_name {inst} { string map {\\ ""} [$inst getName] }

proc ::unit_instances {block paths} {
  set found {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach path $paths {
      if {[string first "$path/" $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc ::instance_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# The path among candidates that holds most loads of the macro's outputs.
proc ::consumer_path {macro candidates} {
  set votes {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set name [plain_name [$load getInst]]
      foreach path $candidates {
        if {[string first "$path/" $name] == 0} { dict incr votes $path }
      }
    }
  }
  set best ""
  set most 0
  dict for {path count} $votes {
    if {$count > $most} { set best $path; set most $count }
  }
  return $best
}

# STRIP FENCES
# Units fenced in strips across the core height, west strips from the west edge and east
# strips from the east edge. Each unit's cells fill its strip at the fence density.
set ::fence_density 0.55
set ::west_strips {config lanes_west pipe_a}
set ::east_strips {lanes_east pipe_b}

proc ::fence_paths {units} {
  set lanes [dict get $units pcu_lane]
  set half [expr {[llength $lanes] / 2}]
  set reset_core [lsearch -all -inline [dict get $units pcu_reset_sync] *reset_core*]
  set reset_reg [lsearch -all -inline -not [dict get $units pcu_reset_sync] *reset_core*]
  return [dict create \
    config [concat [dict get $units pcu_reg_port] [dict get $units pcu_config] $reset_reg] \
    reset_core $reset_core \
    lanes_west [lrange $lanes 0 [expr {$half - 1}]] \
    pipe_a [lindex [dict get $units pcu_force_pipe] 0] \
    pipe_b [lindex [dict get $units pcu_force_pipe] 1] \
    lanes_east [lrange $lanes $half end] \
    compactor [dict get $units pcu_compactor] \
    south [concat [dict get $units pcu_scatter] [dict get $units pcu_accum_bank] [dict get $units pcu_drain]]]
}

# Width of a strip of full rows that holds the given area, in steps of two rows' height.
proc ::strip_width {need height} {
  set step 0.54
  return [expr {ceil($need / ($height * $step) - 1e-6) * $step}]
}

# RELAYS
# The registers that relay neighbor and home records, +F and the lane selects to the lanes
# stand with the lanes they serve. Their long wire then lies on the input side, where the
# path has nothing else to do.
proc ::relay_side {name lanes} {
  if {[regexp {^u_stream/(west|east)_(nbr|home)_} $name -> side]} { return $side }
  if {[regexp {^u_scatter/(west|east)_(a|b)_data} $name -> side]} { return $side }
  if {[regexp {^u_scatter/lane_select\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 6 < $lanes / 2 ? "west" : "east"}]
  }
  return ""
}

proc ::fence_instances {block units} {
  set lanes [llength [dict get $units pcu_lane]]
  set found {}
  dict for {name paths} [fence_paths $units] {
    dict set found $name {}
    foreach inst [unit_instances $block $paths] {
      if {[relay_side [plain_name $inst] $lanes] eq ""} { dict lappend found $name $inst }
    }
  }
  foreach inst [$block getInsts] {
    set side [relay_side [plain_name $inst] $lanes]
    if {$side ne ""} { dict lappend found lanes_$side $inst }
  }
  return $found
}
