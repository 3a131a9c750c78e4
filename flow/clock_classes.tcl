# Clock tree and hold repair by path class, on one stage's database
set previous_stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "6_cts"}]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_constraints_with_tree
set out_file [setting CLASS_REPORT $report_dir/${previous_stage}_classes.txt]
set out [open $out_file w]

# Parasitics
if {$previous_stage in {6_cts 5_place}} {
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# Clock source of a register: the clock gate above it, or the root
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return ""
}

set gate_of_net {}
proc gate_above {iterm} {
  global gate_of_net
  set net [$iterm getNet]
  set levels 0
  set path {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $gate_of_net $name]} {
      lassign [dict get $gate_of_net $name] gate depth
      set result [list $gate [expr {$depth + $levels}]]
      break
    }
    lappend path [list $name $levels]
    set driver [driver_of $net]
    if {$driver eq ""} {
      set result [list root $levels]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result [list [$inst getName] $levels]
      break
    }
    incr levels
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      set result [list root $levels]
      break
    }
    set net [$input getNet]
  }
  lassign $result gate depth
  foreach entry $path {
    lassign $entry name at
    dict set gate_of_net $name [list $gate [expr {$depth - $levels + $at}]]
  }
  return $result
}

proc inst_gate {inst} {
  set pin [clock_pin_of $inst]
  if {$pin eq ""} {
    return {none 0}
  }
  return [gate_above $pin]
}

proc stage_class {name} {
  foreach {pattern class} {
    u_bitonic* bitonic u_merger* merger u_chunk_buffers* chunk_buffers u_run_writer* run_writer
    u_trace_in* trace_in u_slot_buffer* slot_buffer u_continuity* continuity u_row_out* row_out
    u_pass_seq* pass_seq u_cdc* cdc u_ahb_regs* ahb_regs
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other
}

# Launch point of a path: the first data port or register output after the
# clock network (a path's pins run from its end back to the clock source)
proc path_start {path} {
  foreach pin [lreverse [$path pins]] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      if {$name in {core_clk fabric_clk}} {
        continue
      }
      return $pin
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {([$master isSequential] || [$master isBlock]) && [get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return [lindex [$path pins] end]
}

# Class of a path by its ends
proc path_class {start_pin end_pin} {
  if {[string first / [get_full_name $start_pin]] < 0} {
    if {[get_full_name $start_pin] in {core_clk fabric_clk}} {
      return clock_port
    }
    return port
  }
  if {[string first / [get_full_name $end_pin]] < 0} {
    return port
  }
  set start_inst [get_cells -quiet -of_objects $start_pin]
  set end_inst [get_cells -quiet -of_objects $end_pin]
  if {[llength $start_inst] == 0 || [llength $end_inst] == 0} {
    return port
  }
  set start_db [sta::sta_to_db_inst $start_inst]
  set end_db [sta::sta_to_db_inst $end_inst]
  if {[[$start_db getMaster] isBlock] || [[$end_db getMaster] isBlock]} {
    return macro_port
  }
  set start_name [$start_db getName]
  if {[regexp {^(core_rst|fabric_rst|u_core_reset_sync|u_fabric_reset_sync)} $start_name]} {
    return reset
  }
  set start_clock [lindex [inst_gate $start_db] 0]
  set end_clock [lindex [inst_gate $end_db] 0]
  if {[get_name $end_pin] eq "SI"} {
    set kind scan_link
  } else {
    set kind flop
  }
  if {$start_clock eq $end_clock} {
    return ${kind}_same_gate
  }
  return ${kind}_across_gates
}

proc note_line {text} {
  puts $text
  puts $::out $text
}

# Hold buffers by the ends they serve
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
proc loads_through {inst} {
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[string match hold* [$next getName]]} {
        lappend ends {*}[loads_through $next]
      } else {
        lappend ends $load
      }
    }
  }
  return $ends
}
set end_buffers {}
foreach inst $hold_buffers {
  set ends [lsort -unique [lmap iterm [loads_through $inst] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  foreach end $ends {
    set share [expr {1.0 / [llength $ends]}]
    if {[dict exists $end_buffers $end]} {
      set share [expr {$share + [dict get $end_buffers $end]}]
    }
    dict set end_buffers $end $share
  }
}

set class_buffers {}
set class_ends {}
set count 0
foreach end [dict keys $end_buffers] {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    continue
  }
  set path_ends [find_timing_paths -to $pin -path_delay min -scene fast -group_path_count 1]
  if {[llength $path_ends] == 0} {
    set class unconstrained
  } else {
    set path_end [lindex $path_ends 0]
    set path [$path_end path]
    set start [path_start $path]
    if {[catch {path_class $start $pin} class]} {
      error "no class for [get_full_name $start] to $end: $::errorInfo"
    }
  }
  dict incr class_ends $class
  set buffers [dict get $end_buffers $end]
  if {[dict exists $class_buffers $class]} {
    set buffers [expr {$buffers + [dict get $class_buffers $class]}]
  }
  dict set class_buffers $class $buffers
}
note_line "hold buffers [llength $hold_buffers] on [dict size $end_buffers] ends"
note_line [format "%-26s %8s %8s" class ends buffers]
foreach class [lsort [dict keys $class_ends]] {
  note_line [format "%-26s %8d %8.0f" $class [dict get $class_ends $class] [dict get $class_buffers $class]]
}

# Hold ends before repair, by class
# With CLASS_STRIP set, the hold buffers are taken out first, which shows what
# the repair was asked to mend.
if {[setting CLASS_STRIP 0]} {
  remove_buffers [lmap inst $hold_buffers {sta::db_to_sta_inst $inst}]
  estimate_parasitics -placement
  note_line "hold buffers removed: [llength $hold_buffers]"
}
foreach corner $corners {
  set hold_class {}
  set path_ends [find_timing_paths -path_delay min -scene $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path_end $path_ends {
    set pins [[$path_end path] pins]
    set class [path_class [path_start [$path_end path]] [lindex $pins 0]]
    dict lappend hold_class $class [expr {[$path_end slack] * 1e12}]
  }
  note_line ""
  note_line "hold ends under zero slack, $corner corner: [llength $path_ends]"
  note_line [format "%-26s %8s %10s %10s" class ends worst_ps mean_ps]
  foreach class [lsort [dict keys $hold_class]] {
    set slacks [dict get $hold_class $class]
    note_line [format "%-26s %8d %10.1f %10.1f" $class [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
      [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
  }
  report_checks -path_delay min -scene $corner -format full_clock_expanded -fields {cap slew} \
    > [file rootname $out_file]_hold_$corner.rpt
}

# Setup ends within 60 ps of failing, by class
set setup_ends [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 60]
set setup_class {}
foreach path_end $setup_ends {
  set path [$path_end path]
  set pins [$path pins]
  set start [path_start $path]
  set end [lindex $pins 0]
  set class [path_class $start $end]
  set slack [expr {[$path_end slack] * 1e12}]
  dict lappend setup_class $class $slack
}
note_line ""
note_line "setup ends under 60 ps of slack, slow corner: [llength $setup_ends]"
note_line [format "%-26s %8s %10s" class ends worst_ps]
foreach class [lsort [dict keys $setup_class]] {
  set slacks [dict get $setup_class $class]
  note_line [format "%-26s %8d %10.1f" $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# Tree: depth of each register below the root, and each gate against its sinks
set depths {}
set gate_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set pin [clock_pin_of $inst]
  if {$pin eq "" || [$pin getNet] eq "NULL"} {
    continue
  }
  lassign [gate_above $pin] gate depth
  dict lappend gate_sinks $gate $inst
}
note_line ""
note_line [format "%-60s %6s %6s %9s %9s %8s %8s" gate sinks levels arr_slow spread dist_um sink_box]
set gate_rows {}
foreach gate [dict keys $gate_sinks] {
  set sinks [dict get $gate_sinks $gate]
  set arrivals {}
  set xs {}
  set ys {}
  set level_max 0
  foreach inst $sinks {
    set pin [clock_pin_of $inst]
    lappend arrivals [clock_arrival [sta::db_to_sta_pin $pin] slow]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    set level_max [expr {max($level_max, [lindex [gate_above $pin] 1])}]
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set box [expr {max(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]), ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  if {$gate eq "root"} {
    set distance 0.0
  } else {
    lassign [[$block findInst $gate] getLocation] gx gy
    set distance [expr {abs($gx / double($dbu) - $cx) + abs($gy / double($dbu) - $cy)}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  lappend gate_rows [list $gate [llength $sinks] $level_max $mean $spread $distance $box]
}
foreach row [lsort -real -index 3 $gate_rows] {
  note_line [format "%-60s %6d %6d %9.1f %9.1f %8.1f %8.1f" {*}$row]
}
close $out
