# Hold: the last hold repair, at the fast corner alone, on extracted parasitics
set previous_stage 8_eco
set corners fast
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_constraints_with_tree

# Sign-off times each corner in a session of its own, and the port budgets
# count from the register nearest that corner's mean clock arrival. With both
# corners loaded, the register picked for both arrived 7.6 ps early at the
# fast corner on route_07, so input hold read 7.6 ps worse there and output
# hold as much better (run hold_01). This session has the fast corner only.
set parasitics $layout_dir/8_hold_parasitics
read_extracted_parasitics $parasitics
set summary [open $report_dir/8_hold_summary.txt w]
note $summary "before, extracted"
corner_summary $summary

# Repairs
# The margin is the ECO stage's. Setup at the slow corner is not seen here,
# so the finishing stage and sign-off judge it.
set hold_margin 7
repair_rounds $summary $parasitics 3 $hold_margin {
  repair_hold $hold_margin
}

# Results
write_db $layout_dir/8_hold.odb
write_def $layout_dir/8_hold.def

# Reports
note $summary "after, extracted"
corner_summary $summary
note $summary "router violations [marker_count $report_dir/8_hold_parasitics_drc.rpt]"
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > $report_dir/8_hold_hold_fast.rpt
close $summary
