# ECO: last setup and hold repairs on the routed block, on extracted parasitics
set previous_stage 7_route
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_constraints_with_tree

set parasitics $layout_dir/8_eco_parasitics
read_extracted_parasitics $parasitics
set summary [open $report_dir/8_eco_summary.txt w]
note $summary "before, extracted"
corner_summary $summary

# Repairs
# Only the ends under the hold margin are repaired. On extracted wires
# thousands of ends sit just above it, and padding those too took 4,100
# buffers for two misses. The top level's flat timing takes 6 ps of the
# block's hold, so the margin is 7 ps with a picosecond to spare. Port paths
# are judged again by the hold stage, one corner alone, since their budgets
# count from a register that this session picks for both corners at once.
set eco_hold_margin 7
repair_rounds $summary $parasitics 3 $eco_hold_margin {
  repair_design_rules
  repair_timing -setup
  repair_hold $eco_hold_margin
}

# Results
write_db $layout_dir/8_eco.odb
write_def $layout_dir/8_eco.def

# Reports
note $summary "after, extracted"
corner_summary $summary
note $summary "global route overflow [congestion_count] gcells"
note $summary "router violations [marker_count $report_dir/8_eco_parasitics_drc.rpt]"
note $summary "slew, capacitance and fanout violations [report_design_rules $report_dir/8_eco_electrical.rpt]"
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $report_dir/8_eco_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $report_dir/8_eco_hold_$corner.rpt
}
close $summary
