# The timer's reading of the layout for the hold stage, one mode and one corner
#
# The port budgets count from the register nearest the mean clock arrival
# (common.sdc). The helper that common.sdc sources takes one branch in the
# timer and another in the place-and-route tool, and on route_16 the two means
# differed by 0.07 ps: the timer picked u_trace_in.g_pair[5].odd_key[0], the
# place-and-route tool a bitonic stage register, both within 0.1 ps of the
# mean by the midpoint of early and late arrival. Their early arrivals differ
# by 2.1 ps, and input hold counts from the reference's early arrival, so the
# hold stage read scan_in[11] at +7.7 ps where sign-off read +5.5 (run hold_02).
#
# This session loads the layout as sign-off loads it: one mode and one corner,
# the SDC read after the parasitics with the tree built. Two tasks:
# - reference (fast corner): write the constraints as read, reference
#   registers by name, to STEM.sdc; the same with each input budget counted
#   from the guard register (below) to STEM.guard.sdc, which the hold stage
#   repairs against; and each clock's reference pin, its early and late
#   arrival, the mean and the guard register to STEM.references (ps);
# - setup (slow corner): write each end with less setup slack than the window
#   to STEM.endpoints, with whether its worst path starts at a port or a
#   register, and the worst setup slack of paths from the inputs and to the
#   outputs to STEM.ports (ps).
#
# Inputs (environment): TIMER_TASK, TIMER_DEF, TIMER_SPEF, TIMER_SDC,
# TIMER_OUT (the stem of the results) and, for setup, TIMER_WINDOW (ps).
source [file join [file dirname [info script]] config.tcl]

foreach name {TIMER_TASK TIMER_DEF TIMER_SPEF TIMER_SDC TIMER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_timer: $name is not set"
  }
}
set task $::env(TIMER_TASK)
set process [dict get {reference FF setup SS} $task]
set out $::env(TIMER_OUT)

# The corner's libraries. In the kit's clock gates the clock arc holds only
# when ENA or SE is high, so with scan_en held at 1 the timer passes no rising
# edge through them and the gated registers drop out of the mean. Sign-off
# times them, so the clock gates' libraries are read from a copy without that
# condition, made here.
set copies [file dirname $out]/hold_liberty
file mkdir $copies
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set file [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_*.lib*] 0]
    if {$group eq "SEQ"} {
      if {[file extension $file] eq ".gz"} {
        error "hold_timer: $file is compressed; the platform's copy is expected plain"
      }
      set in [open $file]
      set text [read $in]
      close $in
      set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
      if {$count == 0} {
        error "hold_timer: no clock gate condition found in $file"
      }
      set file $copies/[file tail $file]
      set copy [open $file w]
      puts -nonewline $copy $text
      close $copy
    }
    read_liberty $file
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(TIMER_DEF)
read_spef $::env(TIMER_SPEF)

set ::clock_tree_built 1
read_sdc $::env(TIMER_SDC)

if {$task eq "setup"} {
  # Port paths first: in one trial the timer crashed on them after the long
  # list of ends.
  set report [open $out.ports w]
  puts $report "# worst setup slack of port paths at SS, [file tail $::env(TIMER_SDC)]: side slack_ps"
  puts "hold_timer: worst setup [format %.3f [worst_slack -max]] ps"
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach {side ports option} [list outputs $outputs -to inputs $inputs -from] {
    set slacks [lmap path [find_timing_paths -path_delay max $option $ports -group_path_count 1] {
      get_property $path slack
    }]
    if {![llength $slacks]} {
      error "hold_timer: no timed path on the $side"
    }
    puts $report [format "%s %.3f" $side [tcl::mathfunc::min {*}$slacks]]
  }
  close $report
  set window $::env(TIMER_WINDOW)
  set report [open $out.endpoints w]
  puts $report "# ends with less setup slack than the window at SS, [file tail $::env(TIMER_SDC)]: end slack_ps start_of_worst_path"
  puts $report "# window $window"
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $window] {
    set start [get_property $path startpoint]
    puts $report [format "%s %.3f %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [expr {[$start is_top_level_port] ? "port" : "register"}]]
    incr count
  }
  close $report
  if {$count == 0} {
    error "hold_timer: no end under $window ps of setup slack"
  }
  puts "hold_timer: setup, $count ends under $window ps"
} else {

  write_sdc -no_timestamp -digits 6 $out.sdc

  # The reference register of each clock, from the constraints as read
  set in [open $out.sdc]
  set references {}
  while {[gets $in line] >= 0} {
    if {[regexp {get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $in
  if {![dict size $references]} {
    error "hold_timer: no port budget has a reference pin; the tree is not seen"
  }

  # The guard register. The timer picks the register nearest the mean by the
  # midpoint of its early and late arrival, and many stand within a hair of
  # it: on route_16 after one resize, u_merger.g_way[6].u_way.queue_tail_q[13]
  # took the place of u_trace_in.g_pair[5].odd_key[0], their midpoints 0.001 ps
  # apart and their early arrivals 2.8 ps apart (run hold_02). Input hold
  # counts from the reference's early arrival, so the stage also reads the
  # inputs against the register with the earliest early arrival among those
  # within tie_ps of the mean, and repairs against it. Outputs keep the
  # timer's register: the place-and-route tool counts their hold from its late
  # arrival, the timer from its early one, which leaves the stage some 26 ps
  # on the safe side there.
  set tie_ps 0.05
  set report [open $out.references w]
  puts $report "# clock reference_pin early_ps late_ps mean_ps guard_pin guard_early_ps candidates, fast corner, [file tail $::env(TIMER_SDC)]; candidates within $tie_ps ps of the mean"
  set guards {}
  foreach clock [lsort [dict keys $references]] {
    set pins [dict keys [dict get $references $clock]]
    if {[llength $pins] != 1} {
      error "hold_timer: $clock has [llength $pins] reference pins: $pins"
    }
    set pin [get_pins [lindex $pins 0]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set mean [mean_clock_arrival $clock]
    set guard [get_full_name $pin]
    set guard_early $early
    set candidates 0
    foreach sink [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $sink]
      if {[string match fakeram* [get_property $cell ref_name]]} continue
      set sink_early [get_property $sink arrival_min_rise]
      set sink_late [get_property $sink arrival_max_rise]
      if {$sink_early eq "" || $sink_late eq ""} continue
      if {abs(($sink_early + $sink_late) / 2.0 - $mean) > $tie_ps} continue
      incr candidates
      if {$sink_early < $guard_early} {
        set guard [get_full_name $sink]
        set guard_early $sink_early
      }
    }
    if {$candidates == 0} {
      error "hold_timer: no register of $clock within $tie_ps ps of the mean, not even the reference"
    }
    dict set guards $clock [list [get_full_name $pin] $guard]
    set line [format "%s %s %.3f %.3f %.3f %s %.3f %d" $clock [get_full_name $pin] $early $late $mean \
      $guard $guard_early $candidates]
    puts $report $line
    puts "hold_timer: $line"
  }
  close $report

  # The constraints with the guard register in the input budgets
  set in [open $out.sdc]
  set guarded [open $out.guard.sdc w]
  set changed 0
  while {[gets $in line] >= 0} {
    if {[string match "set_input_delay *" $line]} {
      dict for {clock pair} $guards {
        lassign $pair reference guard
        if {[string first "get_clocks \{$clock\}" $line] >= 0} {
          set old "-reference_pin \[get_pins \{$reference\}\]"
          set new "-reference_pin \[get_pins \{$guard\}\]"
          if {[string first $old $line] < 0} {
            error "hold_timer: an input budget of $clock has another reference: $line"
          }
          set line [string map [list $old $new] $line]
          incr changed
        }
      }
    }
    puts $guarded $line
  }
  close $in
  close $guarded
  if {$changed == 0} {
    error "hold_timer: no input budget took the guard register"
  }
}
