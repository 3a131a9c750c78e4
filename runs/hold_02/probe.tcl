# Run hold_02: reference register, mean arrival and port hold at the loaded corner
# (sourced by the session scripts beside it)
proc probe_report {tag} {
  foreach clock {core_clk fabric_clk} {
    set words [at_mean_arrival $clock]
    set ref [lindex $words 3]
    puts [format "%s reference %s %s mean %.3f early %.3f late %.3f" $tag $clock [get_full_name $ref] \
      [mean_clock_arrival $clock] [get_property $ref arrival_min_rise] [get_property $ref arrival_max_rise]]
  }
  set p [find_timing_paths -path_delay min -from [get_ports {scan_in[11]}] -group_path_count 1]
  puts [format "%s scan_in11_hold %.3f end %s" $tag [get_property [lindex $p 0] slack] \
    [get_full_name [get_property [lindex $p 0] endpoint]]]
  foreach {label option ports} [list input -from [all_inputs -no_clocks] output -to [all_outputs]] {
    set p [find_timing_paths -path_delay min $option $ports -group_path_count 2 -sort_by_slack]
    puts [format "%s worst_%s_hold %.3f %s -> %s" $tag $label [get_property [lindex $p 0] slack] \
      [get_full_name [get_property [lindex $p 0] startpoint]] [get_full_name [get_property [lindex $p 0] endpoint]]]
  }
  report_checks -path_delay min -from [get_ports {scan_in[11]}] -format full_clock_expanded -digits 3 \
    > $tag.scan_in11.rpt
  report_checks -path_delay min -to [get_ports {scan_out[7]}] -format full_clock_expanded -digits 3 \
    > $tag.scan_out7.rpt
}

# The fast corner's libraries as sign-off's timing session listed them
proc signoff_libraries {} {
  set script $::env(SIGNOFF_OUT)/timing/$::env(MODE)/FF/sta.tcl
  set in [open $script]
  while {[gets $in line] >= 0} {
    if {[regexp {^set ::so::libs (.*)$} $line -> words]} {
      close $in
      return [subst $words]
    }
  }
  close $in
  error "no library list in $script"
}
