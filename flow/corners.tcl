# Timing corners and the reports that the stages after placement share

# Scenes
# setup.tcl reads the slow corner only. The fast libraries are read here, and
# each corner becomes a scene of its own. The macro has a typical view only
# and serves both, which the SDC covers with its wider derate.
if {![info exists corners]} {
  set corners {slow fast}
}
set corner_process {slow SS fast FF}

foreach corner $corners {
  set corner_libraries($corner) {}
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set pattern asap7sc7p5t_${group}_${flavor}VT_[dict get $corner_process $corner]_nldm_*.lib*
      lappend corner_libraries($corner) [lindex [glob $platform_dir/lib/NLDM/$pattern] 0]
    }
  }
  if {$corner ne "slow"} {
    foreach file $corner_libraries($corner) {
      read_liberty $file
    }
  }
  lappend corner_libraries($corner) $platform_dir/lib/NLDM/$macro_master.lib
}

foreach corner $corners {
  define_scene $corner -liberty $corner_libraries($corner)
}

proc note {channel text} {
  puts $text
  puts $channel $text
}

# Slews on a net held by case analysis read as zero, so repairs and reports
# would pass over the scan enable tree. The case is lifted while the design
# rules are repaired or reported, and set again as the functional SDC has it.
proc repair_design_rules {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

proc report_design_rules {file} {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                   + [sta::max_fanout_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

# Hold repair
# The delay cells are barred with the other weak cells, but an end that needs
# much delay takes one of them in place of a string of buffers. A delay cell
# on a node that a setup path shares took 23 ps of setup slack in one trial,
# so the repairs at the tree and at global route keep every end above
# setup_guard. Returns the number of cells added.
proc repair_hold {margin {setup_guard 0}} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only -setup_margin $setup_guard
  set_dont_use $::hold_cells
  return [expr {[llength [$block getInsts]] - $before}]
}

# Extracted parasitics
# The routed block is extracted in OpenROAD from its DEF, and the SPEF is read
# for each corner on its own, as sign-off reads it. The router's own
# extraction read the fast corner's hold 1.2 ps better than sign-off on
# route_07 (run hold_01). The SDC is then read again, as sign-off reads it
# after the parasitics: the port budgets count from the register nearest the
# mean clock arrival, and with the arrivals of the placement estimate another
# register was picked, which read an AHB input's hold 1.2 ps better than
# sign-off run 7.
proc read_extracted_parasitics {stem} {
  write_def $stem.def
  set ::env(EXTRACT_DEF) $stem.def
  set ::env(EXTRACT_SPEF) $stem.spef
  exec openroad -no_splash -no_init -exit [file join $::root flow extract.tcl] > $stem.extract.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner $stem.spef
  }
  if {$::clock_tree_built} {
    read_sdc $::sdc_file
  }
}

# Repair rounds on the routed block
# Each round runs the repair script, legalizes only new and resized cells,
# routes again every net whose pins changed or moved, and extracts. The new
# wires move hold by a few ps (in run route_05 an AHB input repaired to +5 ps
# came out at +1.2 ps once routed), so another round follows while the worst
# hold stays more than 1 ps under the margin.
proc repair_rounds {summary stem rounds hold_margin repair} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    set pins_before {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins_before [$net getName] [$net getITermCount]
      }
    }

    global_route -start_incremental
    set hold_buffers [uplevel #0 $repair]

    # Cells that the repair left alone are locked, so that only new and
    # resized cells move and the wiring of the rest stays valid.
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement

    # A net keeps its old wires after its pins move or change, and the router
    # would take them as sound, so they are removed and the net is routed again.
    set touched {}
    set edited 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq
          [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} {
        continue
      }
      incr edited
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
        }
      }
    }
    foreach net [$block getNets] {
      set name [$net getName]
      if {[$net getSigType] in {SIGNAL CLOCK}
          && (![dict exists $pins_before $name] || [dict get $pins_before $name] != [$net getITermCount])} {
        dict set touched $name $net
      }
    }
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    note $summary "round $round: edited cells $edited, of them hold buffers $hold_buffers, nets routed again [dict size $touched]"
    if {$edited == 0} {
      global_route -end_incremental
      break
    }

    clear_congestion
    global_route -end_incremental -congestion_report_file $::report_dir/[file tail $stem]_congestion.rpt
    detailed_route -output_drc $::report_dir/[file tail $stem]_drc.rpt -bottom_routing_layer M2 \
      -top_routing_layer $::top_layer
    global_connect

    read_extracted_parasitics $stem
    set worst_hold [tcl::mathfunc::min {*}[lmap corner $::corners {worst_slack -min -scene $corner}]]
    note $summary [format "round %d: worst hold %.1f ps" $round $worst_hold]
    if {$worst_hold >= $hold_margin - 1.0} {
      break
    }
  }
}

# Port budgets follow the tree, so once it stands the SDC is read again
proc read_constraints_with_tree {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
}

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Slack at each corner
proc corner_summary {channel} {
  foreach corner $::corners {
    foreach {check side} {setup max hold min} {
      note $channel [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
        [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    }
  }
}

# Insertion delay and spread of each clock at its registers, and how far the
# registers on port paths stand from the mean (their budgets count from it)
proc clock_summary {channel} {
  set port_registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_property $pin instance]] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
  foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
        lappend pins $pin
      }
    }
    foreach corner $::corners {
      set arrivals {}
      set port_arrivals {}
      foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        lappend arrivals $arrival
        if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
          lappend port_arrivals $arrival
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set port_offset 0.0
      foreach arrival $port_arrivals {
        set port_offset [expr {max($port_offset, abs($arrival - $mean))}]
      }
      note $channel [format "%-5s %-10s registers %6d  insertion %6.1f ps (%6.1f to %6.1f)  port registers %5d within %5.1f ps" \
        $corner [get_name $clock] [llength $pins] $mean [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [llength $port_arrivals] $port_offset]
    }
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    note $channel [format "%-10s clock pin slew at most %5.1f ps, worst corner" [get_name $clock] $slew]
  }
}

# Each SRAM clock must lead the port registers that drive its inputs by this
# much at the fast corner (ps), so that its 50 ps of input hold is met.
set macro_clock_lead 40

proc macro_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK"} {
      return [sta::db_to_sta_pin $iterm]
    }
  }
  error "[$inst getName] has no clock pin"
}

# How far each macro clock leads the port registers that drive the macro, by
# mean arrivals, against the earliest of them
proc macro_clock_leads {channel master limit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set macro_cell [sta::db_to_sta_inst $inst]
    set macro_pin [macro_clock_pin $inst]
    set registers {}
    foreach cell [get_fanin -to [get_pins -of_objects $macro_cell -filter "direction == input"] \
                    -startpoints_only -flat -only_cells] {
      if {$cell ne $macro_cell && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        lappend registers [get_pins -of_objects $cell -filter "is_register_clock"]
      }
    }
    set leads {}
    foreach corner {fast slow} {
      set earliest [tcl::mathfunc::min {*}[lmap pin $registers {clock_arrival $pin $corner}]]
      dict set leads $corner [expr {$earliest - [clock_arrival $macro_pin $corner]}]
    }
    set line [format "macro %-44s port registers %3d  lead fast %5.1f ps  slow %5.1f ps" \
      [$inst getName] [llength $registers] [dict get $leads fast] [dict get $leads slow]]
    if {[dict get $leads fast] < $limit} {
      append line "  under $limit ps"
    }
    note $channel $line
  }
}

# Entries of a congestion or DRC report
proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Congestion markers that global routing leaves in the database. The old ones
# are removed first, since a route without congestion stores none.
proc clear_congestion {} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      odb::dbMarkerCategory_destroy $category
    }
  }
}

proc congestion_count {} {
  set count 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      incr count [$category getMarkerCount]
    }
  }
  return $count
}
