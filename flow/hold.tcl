# Hold: the last hold repair, at the fast corner alone, on extracted
# parasitics, once for each mode, with the port budgets as the timer reads them
set previous_stage 8_eco
set corners fast
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_constraints_with_tree

# Sign-off times each mode and corner in a session of its own, and the port
# budgets count from the register nearest that corner's mean clock arrival.
# With both corners loaded, the register picked for both arrived 7.6 ps early
# at the fast corner on route_07 (run hold_01), so this session has the fast
# corner only. The helper that picks the register takes another branch here
# than in the timer, and on route_16 the two picked registers whose early
# arrivals differ by 2.1 ps: this stage read scan_in[11] at +7.7 ps and
# sign-off at +5.5 (run hold_02). So after each extraction the timer reads the
# mode's SDC on the same DEF and parasitics (hold_timer.tcl), and this
# session reads the constraints as the timer wrote them. The timer's pick is a
# near tie among many registers, so inputs are repaired against the guard
# register that hold_timer.tcl names, the earliest of the tie.
set modes {func shift}
set constraints_dir [file dirname $sdc_file]
set summary [open $report_dir/8_hold_summary.txt w]

proc timer_env {task def spef mode out} {
  set ::env(TIMER_TASK) $task
  set ::env(TIMER_DEF) $def
  set ::env(TIMER_SPEF) $spef
  set ::env(TIMER_SDC) [file join $::constraints_dir $mode.sdc]
  set ::env(TIMER_OUT) $out
}

proc timer_constraints {stem mode} {
  timer_env reference $stem.def $stem.spef $mode ${stem}_$mode
  exec openroad -no_splash -no_init -threads $::threads -exit [file join $::root flow hold_timer.tcl] \
    > ${stem}_$mode.log 2>@1
  set in [open ${stem}_$mode.references]
  while {[gets $in line] >= 0} {
    if {![string match "#*" $line]} {
      lassign $line clock pin early late mean guard guard_early candidates
      note $::summary "$mode reference $clock $pin early $early late $late mean $mean ps"
      note $::summary "$mode guard $clock $guard early $guard_early ps, of $candidates within the tie"
    }
  }
  close $in
  set ::timer_sdc ${stem}_$mode.sdc
  set ::guard_sdc ${stem}_$mode.guard.sdc
  read_sdc $::guard_sdc
}

# Port hold as sign-off reads it (the timer's constraints) and as the stage
# repairs it (the guard's); the guard's stay loaded
proc port_readings {channel} {
  read_sdc $::timer_sdc
  port_summary $channel timer
  read_sdc $::guard_sdc
  port_summary $channel guard
}

# The stage's own reading of the extracted layout, in place of the shared one
proc read_extracted_parasitics {stem} {
  write_def $stem.def
  set ::env(EXTRACT_DEF) $stem.def
  set ::env(EXTRACT_SPEF) $stem.spef
  exec openroad -no_splash -no_init -exit [file join $::root flow extract.tcl] > $stem.extract.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner $stem.spef
  }
  timer_constraints $stem $::mode
}

# Hold at the ports, where the two readings part
proc port_summary {channel label} {
  foreach {side paths} [list \
      "scan_in\[11\]" [find_timing_paths -path_delay min -from [get_ports {scan_in[11]}] -group_path_count 1] \
      "inputs" [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 1 -sort_by_slack] \
      "outputs" [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1 -sort_by_slack]] {
    set path [lindex $paths 0]
    note $channel [format "%s %s hold %-12s %6.1f ps  %s -> %s" $::mode $label $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Setup at the slow corner, timed by the timer on the stage's input now and on
# its result at the end (hold_timer.tcl), since this session sees the fast
# corner only. Ends with less than 100 ps before and 60 ps after are listed,
# so an end missing from the first list lost more than 40 ps if it stands in
# the second.
set parasitics $layout_dir/8_hold_parasitics
timer_env setup $layout_dir/8_eco_parasitics.def $layout_dir/8_eco_parasitics.spef func \
  $layout_dir/8_hold_setup_before
set env(TIMER_WINDOW) 100
file delete $layout_dir/8_hold_setup_before.status
exec sh -c "openroad -no_splash -no_init -threads 1 -exit [file join $root flow hold_timer.tcl] \
  > $layout_dir/8_hold_setup_before.log 2>&1; echo \$? > $layout_dir/8_hold_setup_before.status" &

# Repairs
# The margin is the ECO stage's. Each mode reads the layout as it stands after
# the other's repair.
set hold_margin 7
set mode [lindex $modes 0]
read_extracted_parasitics $parasitics
foreach mode $modes {
  if {$mode ne [lindex $modes 0]} {
    timer_constraints $parasitics $mode
  }
  note $summary "$mode before, extracted"
  corner_summary $summary
  port_readings $summary
  repair_rounds $summary $parasitics 3 $hold_margin {
    repair_hold $hold_margin
  }
  note $summary "$mode after, extracted"
  corner_summary $summary
  port_readings $summary
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    > $report_dir/8_hold_hold_fast_$mode.rpt
}

proc stage_fail {text} {
  note $::summary "FAIL: $text"
  close $::summary
  error "hold: $text"
}

# The setup bar: no end of a register path under the window loses more than
# 1 ps against the stage's input, and no port path falls below +10 ps
while {![file exists $layout_dir/8_hold_setup_before.status]} {
  after 5000
}
if {[string trim [exec cat $layout_dir/8_hold_setup_before.status]] ne "0"} {
  stage_fail "the setup session on the stage's input failed (8_hold_setup_before.log)"
}
timer_env setup $parasitics.def $parasitics.spef func $layout_dir/8_hold_setup_after
set env(TIMER_WINDOW) 60
if {[catch {exec openroad -no_splash -no_init -threads 1 -exit [file join $root flow hold_timer.tcl] \
      > $layout_dir/8_hold_setup_after.log 2>@1} message]} {
  stage_fail "the setup session on the stage's result failed: $message"
}

# Returns the list's window and its ends with their slacks
proc read_slacks {file} {
  set slacks {}
  set window ""
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^# window (\S+)} $line -> window]} continue
    if {![string match "#*" $line]} {
      dict set slacks [lindex $line 0] [lindex $line 1]
      if {[lindex $line 2] eq "port"} {
        dict set ::port_ends [lindex $line 0] 1
      }
    }
  }
  close $in
  return [list $window $slacks]
}
set port_ends {}
lassign [read_slacks $layout_dir/8_hold_setup_before.endpoints] before_window before
lassign [read_slacks $layout_dir/8_hold_setup_after.endpoints] setup_window after
if {$before_window eq "" || $setup_window eq "" || ![dict size $before] || ![dict size $after]} {
  stage_fail "a setup list has no window or no ends"
}
# A hold repair on a port path costs that path setup at the slow corner; such
# an end is held to the port bar instead, and listed.
set setup_lost 0
set setup_worst_loss 0.0
dict for {end slack} $after {
  # An end missing from the list before the stage had at least that list's window.
  set was [expr {[dict exists $before $end] ? [dict get $before $end] : $before_window}]
  set loss [expr {$was - $slack}]
  if {$loss <= 1.0} continue
  if {[dict exists $port_ends $end]} {
    note $summary [format "setup loss on a port path %s: %.1f ps -> %.1f ps" $end $was $slack]
    if {$slack < 10.0} {
      stage_fail "the port path into $end has $slack ps of setup at the slow corner, under 10"
    }
    continue
  }
  incr setup_lost
  set setup_worst_loss [expr {max($setup_worst_loss, $loss)}]
  note $summary [format "setup loss %s: %.1f ps -> %.1f ps" $end $was $slack]
}
set ports [lindex [read_slacks $layout_dir/8_hold_setup_after.ports] 1]
if {[dict size $ports] != 2} {
  stage_fail "the port setup list is incomplete"
}
note $summary [format "setup at SS: worst %.1f ps before, %.1f ps after; ends of register paths under %s ps after that lost more than 1 ps: %d (most %.1f ps)" \
  [tcl::mathfunc::min {*}[dict values $before]] [tcl::mathfunc::min {*}[dict values $after]] \
  $setup_window $setup_lost $setup_worst_loss]
dict for {side slack} $ports {
  note $summary [format "setup at SS, port paths %s: %.1f ps" $side $slack]
}
if {$setup_lost > 0} {
  stage_fail "$setup_lost ends lost more than 1 ps of setup at the slow corner"
}
dict for {side slack} $ports {
  if {$slack < 10.0} {
    stage_fail "a port path ($side) has $slack ps of setup at the slow corner, under 10"
  }
}

# Results
write_db $layout_dir/8_hold.odb
write_def $layout_dir/8_hold.def

# Reports
note $summary "router violations [marker_count $report_dir/8_hold_parasitics_drc.rpt]"
close $summary
