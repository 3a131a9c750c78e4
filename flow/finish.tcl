# Finish: fill, final database and netlist, parasitics, constraints and abstract
set previous_stage 8_hold
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_constraints_with_tree

set handoff_dir [file normalize [setting HANDOFF_DIR $root/build/cavern_mts/handoff]]
set final_def [file normalize [setting FINAL_DEF $root/build/cavern_mts/final.def]]
file mkdir $handoff_dir

# Fill
# Every row is filled, as the DRC deck asks, with fillers of each flavor
# since SLVT cells need their own implant beside them. Decap cells stay out,
# because placed after routing they can come too close to the wires.
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement
global_connect

# Final database
write_db $layout_dir/9_final.odb
write_def $layout_dir/9_final.def
file copy -force $layout_dir/9_final.def $final_def
write_verilog -remove_cells {FILLER* TAPCELL*} $handoff_dir/$design.v

# Parasitics
# The kit has one set of RC rules, so this extraction serves every corner.
# The hand-off gets a copy of it under each corner's name.
read_extracted_parasitics $layout_dir/9_final

# Constraints
# write_sdc names the library of each driving cell, which is the slow
# corner's. The name is dropped so that the file also reads at the other
# corners, where the cell is found in whichever library is loaded.
proc write_mode_sdc {mode} {
  set file $::handoff_dir/${::design}_$mode.sdc
  write_sdc -map_hpins $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

write_mode_sdc func

# Reports
set summary [open $report_dir/9_final_summary.txt w]
clock_summary $summary
macro_clock_leads $summary $macro_master $macro_clock_lead
corner_summary $summary
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/9_final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/9_final_hold_$corner.rpt
}

note $summary "slew, capacitance and fanout violations [report_design_rules $report_dir/9_final_electrical.rpt]"
drt::check_drc -output_file $report_dir/9_final_drc.rpt
note $summary "design rule markers [marker_count $report_dir/9_final_drc.rpt]"

set counts [dict create cells 0 fill 0 taps 0 macros 0]
set spare_instances 0
set spare_groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(spare_[^_]+)_} [$inst getName] -> group]} {
    incr spare_instances
    dict set spare_groups $group 1
  }
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match FILLER* [$master getName]]} {
    dict incr counts fill
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
dict for {kind count} $counts {
  note $summary [format "%-8s %8d" $kind $count]
}
# The spares are among the cells above.
note $summary "spares $spare_instances instances in [dict size $spare_groups] groups"
close $summary

# Abstract
# Every layer in use is blocked over the L. The writer blocks the bounding
# box, notch included, so its obstructions are replaced by the two legs of the
# L, and the notch stays free on every layer for the block placed in it.
set lef_file $handoff_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set channel [open $lef_file]
set text [read $channel]
close $channel
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  error "no obstructions in $lef_file"
}
set legs [format "     RECT  0 0 %.3f %.3f ;\n     RECT  %.3f 0 %.3f %.3f ;" \
  $notch_x $die_height $notch_x $die_width $notch_y]
set blocked {}
foreach {line layer} [regexp -all -inline -line {^\s*LAYER (\S+) ;} $obstructions] {
  lappend blocked "    LAYER $layer ;\n$legs"
}

# The L itself goes on the overlap layer, which tells a top level that the
# notch is free even though SIZE gives the bounding box.
lappend blocked "    LAYER OVERLAP ;\n[format "     POLYGON  0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f ;" \
  $die_width $die_width $notch_y $notch_x $notch_y $notch_x $die_height $die_height]"
set text [string map [list $obstructions [join $blocked "\n"]] $text]
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel

# Scan shift constraints
# Switching the mode drops the functional constraints, so this comes last.
set_mode shift
read_sdc [setting SHIFT_SDC $root/constraints/shift.sdc]
write_mode_sdc shift
