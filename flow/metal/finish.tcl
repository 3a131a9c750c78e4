# Finished block of a metal-only change: database, netlist, parasitics and reports
set previous_stage spliced
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] .. corners.tcl]
read_constraints_with_tree

set handoff_dir [file normalize [setting HANDOFF_DIR $root/build/metal/handoff]]
set final_def [file normalize [setting FINAL_DEF $root/build/metal/final.def]]
file mkdir $handoff_dir

# Final database
# The change adds no cell and moves no pin, so fill, abstract and the mode
# constraints stay those of the base layout, which make copies.
global_connect
write_db $layout_dir/9_final.odb
write_def $layout_dir/9_final.def
file copy -force $layout_dir/9_final.def $final_def
write_verilog -remove_cells {FILLER* TAPCELL*} $handoff_dir/$design.v
read_extracted_parasitics $layout_dir/9_final

# Reports
set summary [open $report_dir/9_final_summary.txt w]
corner_summary $summary
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/9_final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/9_final_hold_$corner.rpt
}
set patch_nets {}
set channel [open $layout_dir/nets.txt]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend patch_nets [lindex $line 0]
  }
}
close $channel
set endpoints {}
foreach name $patch_nets {
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    lappend endpoints $pin
  }
}
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -through $endpoints -group_path_count 5 \
    -format full_clock_expanded > $report_dir/9_final_patch_$corner.rpt
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -through $endpoints] 0]
    note $summary [format "%-5s %-5s patch paths worst %8.1f ps" $corner \
      [dict get {max setup min hold} $side] [get_property $path slack]]
  }
}
note $summary "slew, capacitance and fanout violations [report_design_rules $report_dir/9_final_electrical.rpt]"
drt::check_drc -output_file $report_dir/9_final_drc.rpt
note $summary "design rule markers [marker_count $report_dir/9_final_drc.rpt]"
close $summary
