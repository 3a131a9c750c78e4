# ECO: last timing repairs on the routed block, on extracted parasitics
set previous_stage 7_route
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_constraints_with_tree

set rc_rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rc_rules
set summary [open $report_dir/8_eco_summary.txt w]
note $summary "before, extracted"
corner_summary $summary

# Repairs
# Only the ends under the hold margin are repaired. On extracted wires
# thousands of ends sit just above it, and padding those too took 4,100
# buffers for two misses. Sign-off read hold 2.6 to 4.2 ps worse than this
# stage's final figure (runs route_01 with signoff_01, route_02 with
# signoff_02), so the margin is 5 ps.
set eco_hold_margin 5

# Rounds
# The new wires of the edited nets move their hold by a few ps: in run
# route_05 an AHB input repaired to +5 ps came out at +1.2 ps once routed.
# The block is extracted again after each round, and another round follows
# while an end stays more than 1 ps under the margin.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  # Placement and connections before the edits
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
      dict set pins_before [$net getName] [$net getITermCount]
    }
  }

  # Repairs
  global_route -start_incremental
  repair_design_rules
  repair_timing -setup
  set hold_buffers [repair_hold $eco_hold_margin]

  # Legalizing
  # Cells that the repair left alone are locked, so that only new and resized
  # cells move and the wiring of the rest stays valid.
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

  # Wires of the nets that changed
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

  # Routing of the edits
  clear_congestion
  global_route -end_incremental -congestion_report_file $report_dir/8_eco_congestion.rpt
  detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
  global_connect

  extract_parasitics -for_timing -ext_model_file $rc_rules
  set worst_hold [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack -min -scene $corner}]]
  note $summary [format "round %d: worst hold %.1f ps" $round $worst_hold]
  if {$worst_hold >= $eco_hold_margin - 1.0} {
    break
  }
}

# Results
write_db $layout_dir/8_eco.odb
write_def $layout_dir/8_eco.def

# Reports
extract_parasitics -for_timing -ext_model_file $rc_rules
note $summary "after, extracted"
corner_summary $summary
note $summary "global route overflow [congestion_count] gcells"
note $summary "router violations [marker_count $report_dir/8_eco_drc.rpt]"
note $summary "slew, capacitance and fanout violations [report_design_rules $report_dir/8_eco_electrical.rpt]"
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $report_dir/8_eco_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $report_dir/8_eco_hold_$corner.rpt
}
close $summary
