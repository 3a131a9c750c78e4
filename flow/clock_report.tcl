# core_clk insertion and skew per mode and corner on the routed block, and
# the hold buffers of each stage, as one line for runs/runs.csv
set previous_stage 9_final
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set registers {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
  if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    lappend registers $pin
  }
}
if {[llength $registers] == 0} {
  error "no core_clk registers"
}

set fields {}
foreach mode {func shift} {
  read_sdc [file join [file dirname $sdc_file] $mode.sdc]
  foreach corner $corners {
    set arrivals [lmap pin $registers {clock_arrival $pin $corner}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-5s %-5s core_clk registers %d insertion %.1f ps (%.1f to %.1f), skew %.1f ps" \
      $mode $corner [llength $arrivals] $mean $low $high [expr {$high - $low}]]
    lappend fields [format "%.1f" $mean] [format "%.1f" [expr {$high - $low}]]
  }
}

# Hold buffers by stage, from the stage summaries (the ECO in rounds)
foreach {stage pattern} {6_cts {^hold buffers ([0-9]+)} 7_route {^hold buffers ([0-9]+)}
                         8_eco {of them hold buffers ([0-9]+)}} {
  set channel [open $report_dir/${stage}_summary.txt]
  set text [read $channel]
  close $channel
  set counts [regexp -all -inline -line $pattern $text]
  if {[llength $counts] == 0} {
    error "no hold buffer count in the $stage summary"
  }
  set count 0
  foreach {line number} $counts {
    incr count $number
  }
  puts "hold buffers $stage $count"
  lappend fields $count
}
puts "csv insertion_func_slow,skew_func_slow,insertion_func_fast,skew_func_fast,insertion_shift_slow,skew_shift_slow,insertion_shift_fast,skew_shift_fast,hold_cts,hold_route,hold_eco"
puts "csv [join $fields ,]"
