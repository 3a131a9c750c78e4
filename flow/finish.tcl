# Finish: fill, final database and netlist, parasitics, constraints and abstract
set previous_stage 8_eco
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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/$design.spef
read_spef $handoff_dir/$design.spef

# Constraints
write_sdc -map_hpins $handoff_dir/$design.sdc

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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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
close $summary

# Abstract
# The notch carries obstructions on every layer to keep our own cells and
# wires out. They are dropped here (the database is already written), so
# that the abstract leaves the notch free for the block placed in it.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= round($notch_x * $dbu) && [$box yMin] >= round($notch_y * $dbu)} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $handoff_dir/$design.lef
