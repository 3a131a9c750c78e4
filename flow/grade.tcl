# Setup paths of a finished or placed layout at another core clock period
source [file join [file dirname [info script]] config.tcl]
set period [setting GRADE_PERIOD 625]
set stage [setting GRADE_STAGE 9_final]
set grade_dir [file normalize [setting GRADE_DIR $root/build/cavern_mts/grade_$period]]
set class_count [setting GRADE_CLASSES 20]
set slack_limit [setting GRADE_SLACK_LIMIT 0]
set path_count [setting GRADE_PATH_COUNT 200000]
file mkdir $grade_dir

# The constraints at the new period come from grade_sdc.py and are read in
# place of the functional SDC.
set previous_stage $stage
source [file join [file dirname [info script]] setup.tcl]
set period_file [file join [file dirname $sdc_file] core_period.sdc]
if {[exec grep -c "^set core_period $period\$" $period_file] != 1} {
  error "grade: $period_file does not set the core period to $period ps"
}

# The setup uncertainty of core_clk, for the clock variation that a path sees
if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]} [exec cat $sdc_file] -> setup_uncertainty]} {
  error "grade: no setup uncertainty for core_clk in $sdc_file"
}

# Parasitics
# A routed stage is timed as sign-off times it: the OpenROAD SPEF of the slow
# corner, then the constraints again, so that the port budgets count from the
# propagated tree. A placed stage has ideal clocks and placement estimates.
set routed [file exists $layout_dir/$stage.spef]
if {$routed} {
  read_spef $layout_dir/$stage.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
} else {
  estimate_parasitics -placement
}

set report [open $grade_dir/${stage}_paths.txt w]
proc out {text} {
  puts $text
  puts $::report $text
}
out "stage $stage, core period $period ps, [expr {$routed ? {slow corner, extracted} : {slow corner, placement estimate, ideal clocks}}]"
out "constraints $sdc_file"

# Size, counted as the placement report counts it
set cells 0
set slvt 0
set spares 0
set hold_count 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [$master getType] eq "CORE_WELLTAP"
      || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
  }
}
out [format "cells %d (spares %d, hold buffers %d), SLVT %d (%.1f%%), cell area %.0f um2 without taps" \
  $cells $spares $hold_count $slvt [expr {100.0 * $slvt / $cells}] [expr {$cell_area / double($dbu * $dbu)}]]

# Register groups
# A register's group is its name with the bit and generate indices taken out,
# so that the 64 lanes of one bitonic stage form one group.
proc group_name {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_[A-Z_]+_[A-Z]*(_N)?$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {_[0-9]+_$} $name "" name
  return $name
}

# Units as the plan names them, by register group
set categories {
  {^u_merger\.g_(leaf|inner)}                        {merge tree node}
  {^u_merger\.g_way}                                 {way pointer and prefetch buffer}
  {^u_merger\.g_bank}                                {crossbar and bank read}
  {^u_chunk_buffers\.g_sram\[\*\]\.rdata_q}          {crossbar and bank read}
  {^u_chunk_buffers\.g_sram\[\*\]\.u_sram}           {SRAM inputs and outputs}
  {^u_chunk_buffers}                                 {SRAM inputs and outputs}
  {^u_merger}                                        {merge writer}
  {^u_bitonic}                                       {bitonic stage}
  {^u_trace_in}                                      {key former}
  {^u_slot_buffer}                                   {slot buffer}
  {^u_run_writer}                                    {run writer}
  {^u_continuity}                                    {continuity generator}
  {^u_pass_seq}                                      {pass sequencer}
  {^u_row_out}                                       {row output}
  {^u_(ahb_regs|cdc)}                                {registers and crossings}
  {^port }                                           {ports}
}

proc category {group} {
  if {[string match "* ENA" $group] || [string match "*u_icg*" $group]} {
    return "clock gate enable"
  }
  foreach {pattern name} $::categories {
    if {[regexp $pattern $group]} {
      return $name
    }
  }
  return "other"
}

# Group of a path's start or end pin
proc pin_group {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {[*]}]"
  }
  set cell [get_property $pin instance]
  set master [get_property $cell ref_name]
  set group [group_name [get_full_name $cell]]
  if {[string match "ICG*" $master]} {
    return "$group [get_property $pin lib_pin_name]"
  }
  if {$master eq $::macro_master} {
    return "$group [regsub {_in\[[0-9]+\]$|_out\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]"
  }
  return $group
}

# Location of a pin in um
proc pin_xy {pin} {
  if {[get_property $pin is_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc clock_pin {cell} {
  set pins [get_pins -of_objects $cell -filter "is_register_clock"]
  if {[llength $pins] == 0} {
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $candidate]} {
        return $candidate
      }
    }
    error "grade: [get_full_name $cell] has no clock pin"
  }
  return [lindex $pins 0]
}

# Rising clock arrival at a register's clock pin, early and late
proc clock_arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "grade: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Wire and total capacitance of the net a pin drives, in fF
proc net_capacitance {pin} {
  with_output_to_variable text {report_net -digits 4 [get_nets -of_objects $pin]}
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]
      || ![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> total]} {
    error "grade: no capacitance for the net of [get_full_name $pin]"
  }
  return [list $wire $total]
}

# Depth, delay shares, distance and skew of one path
# The wire share of the delay counts only the delay from a driver's pin to its
# load's pin. A driver's own delay grows with the wire's capacitance, so the
# share of wire in the capacitance that the path drives is given as well.
# Skew is the capture clock's mean arrival less the launch clock's, so a
# positive skew gives the path time. The clock variation is what the derates
# take from the path on the branches that launch and capture do not share,
# after the common path's credit.
proc path_detail {path_end} {
  set points [get_property $path_end points]
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set first [lindex $points 0]
  set launch [get_property $first arrival]
  set clock_to_output 0.0
  set skew ""
  set variation ""
  if {![get_property $start_pin is_port]} {
    lassign [clock_arrivals [clock_pin [get_property $start_pin instance]]] launch_early launch
    set clock_to_output [expr {[get_property $first arrival] - $launch}]
    if {$::routed && ![get_property $end_pin is_port]} {
      lassign [clock_arrivals [get_property $path_end endpoint_clock_pin]] capture_early capture_late
      set skew [expr {($capture_early + $capture_late - $launch_early - $launch) / 2.0}]
      set capture_seen [expr {([$path_end data_required_time] + [$path_end margin]) * 1e12
                              + $::setup_uncertainty - $::period}]
      set variation [expr {$skew - ($capture_seen - $launch)}]
    }
  }
  if {!$::routed} {
    set skew 0.0
    set variation 0.0
  }

  set cell_delay $clock_to_output
  set wire_delay 0.0
  set wire_cap 0.0
  set total_cap 0.0
  set depth 0
  set distance 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      set same_cell [expr {![get_property $pin is_port] && ![get_property $previous_pin is_port]
                           && [get_property $pin instance] eq [get_property $previous_pin instance]}]
      if {$same_cell} {
        set cell_delay [expr {$cell_delay + $step}]
        incr depth
      } else {
        set wire_delay [expr {$wire_delay + $step}]
        lassign [pin_xy $previous_pin] x0 y0
        lassign [pin_xy $pin] x1 y1
        set distance [expr {$distance + abs($x1 - $x0) + abs($y1 - $y0)}]
        lassign [net_capacitance $previous_pin] wire total
        set wire_cap [expr {$wire_cap + $wire}]
        set total_cap [expr {$total_cap + $total}]
      }
    }
    set previous [list $pin $arrival]
  }
  lassign [pin_xy $start_pin] x0 y0
  lassign [pin_xy $end_pin] x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set total [expr {$cell_delay + $wire_delay}]
  return [dict create depth $depth cell $cell_delay wire $wire_delay total $total distance $distance \
            span $span skew $skew variation $variation wire_cap [expr {$total_cap > 0 ? 100.0 * $wire_cap / $total_cap : 0.0}] \
            start [format "%.0f,%.0f" $x0 $y0] end [format "%.0f,%.0f" $x1 $y1]]
}

proc value_or {dictionary key default} {
  if {[dict exists $dictionary {*}$key]} {
    return [dict get $dictionary {*}$key]
  }
  return $default
}

# Failing endpoints
set failing [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max $slack_limit -sort_by_slack]
set seen {}
set failing_count 0
set classes {}
set pairs {}
set clock_tns {}
foreach path_end $failing {
  set end_pin [get_property $path_end endpoint]
  set end_name [get_full_name $end_pin]
  if {[dict exists $seen $end_name]} {
    continue
  }
  dict set seen $end_name 1
  set slack [get_property $path_end slack]
  set clock [get_name [get_property $path_end endpoint_clock]]
  if {$slack < 0} {
    incr failing_count
    dict incr clock_tns "$clock count"
    dict set clock_tns "$clock tns" [expr {[value_or $clock_tns [list "$clock tns"] 0.0] + $slack}]
  }
  set start_group [pin_group [get_property $path_end startpoint]]
  set end_group [pin_group $end_pin]
  set key [list $start_group $end_group]
  if {![dict exists $classes $key]} {
    dict set classes $key [dict create count 0 tns 0.0 worst $slack path $path_end endpoint $end_name]
  }
  dict with classes $key {
    incr count
    set tns [expr {$tns + $slack}]
  }
  set pair [list [category $start_group] [category $end_group]]
  dict set pairs $pair count [expr {[value_or $pairs [list $pair count] 0] + 1}]
  dict set pairs $pair tns [expr {[value_or $pairs [list $pair tns] 0.0] + $slack}]
  if {![dict exists $pairs $pair worst] || $slack < [dict get $pairs $pair worst]} {
    dict set pairs $pair worst $slack
  }
}

out ""
out [format "setup WNS %.1f ps, TNS %.1f ps, failing endpoints %d (count check %d)" \
  [worst_slack -max] [total_negative_slack -max] $failing_count [sta::endpoint_violation_count max]]
if {$failing_count != [sta::endpoint_violation_count max]} {
  error "grade: $failing_count failing endpoints found, the timer counts [sta::endpoint_violation_count max]"
}
foreach clock [lsort [all_clocks]] {
  set name [get_name $clock]
  out [format "  %-10s failing endpoints %6d  TNS %10.1f ps" $name [value_or $clock_tns [list "$name count"] 0] \
    [value_or $clock_tns [list "$name tns"] 0.0]]
}
out [format "hold WNS %.1f ps (the constraints' hold is unchanged by the period)" [worst_slack -min]]

# Classes by unit
out ""
out "endpoints under $slack_limit ps by start and end unit"
out [format "%-34s %-34s %7s %9s %11s" start end count "worst ps" "TNS ps"]
set rows {}
dict for {pair figures} $pairs {
  lappend rows [list {*}$pair [dict get $figures count] [dict get $figures worst] [dict get $figures tns]]
}
foreach row [lsort -real -index 3 $rows] {
  out [format "%-34s %-34s %7d %9.1f %11.1f" {*}$row]
}

# Classes by register group
set rows {}
dict for {key figures} $classes {
  lappend rows [list $key [dict get $figures worst]]
}
set rows [lsort -real -index 1 $rows]
out ""
out "endpoints under $slack_limit ps by start and end register group, worst first ([llength $rows] groups)"
set rank 0
foreach row $rows {
  set key [lindex $row 0]
  set figures [dict get $classes $key]
  incr rank
  out [format "%3d %8.1f %6d %10.1f  %s -> %s" $rank [dict get $figures worst] [dict get $figures count] \
    [dict get $figures tns] {*}$key]
}

out ""
out "worst path of the $class_count worst groups"
out [format "%3s %8s %5s %8s %7s %7s %7s %8s %8s %7s %7s  %s" rank "slack" depth "path ps" "cell %" "wire %" "wire C%" "wire um" "span um" "skew ps" "OCV ps" "endpoint (start -> end um)"]
set rank 0
foreach row [lrange $rows 0 [expr {$class_count - 1}]] {
  incr rank
  set figures [dict get $classes [lindex $row 0]]
  set detail [path_detail [dict get $figures path]]
  set total [dict get $detail total]
  set skew [dict get $detail skew]
  out [format "%3d %8.1f %5d %8.1f %7.0f %7.0f %7.0f %8.0f %8.0f %7s %7s  %s (%s -> %s)" $rank [dict get $figures worst] \
    [dict get $detail depth] $total [expr {100.0 * [dict get $detail cell] / $total}] \
    [expr {100.0 * [dict get $detail wire] / $total}] [dict get $detail wire_cap] [dict get $detail distance] [dict get $detail span] \
    [expr {$skew eq "" ? "-" : [format %.1f $skew]}] \
    [expr {[dict get $detail variation] eq "" ? "-" : [format %.1f [dict get $detail variation]]}] [dict get $figures endpoint] [dict get $detail start] [dict get $detail end]]
}
close $report

# Hold buffers
# The hold repair names its buffers hold<N>. Each chain is followed through
# further hold buffers to the pins that it feeds, and the pin says what the
# buffer protects: a scan input, a register's data input, an SRAM input or
# logic ahead of a register.
if {!$routed} {
  exit
}
set report [open $grade_dir/${stage}_hold_buffers.txt w]
set block [ord::get_db_block]
set hold_insts [lmap inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set inst
}]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "grade: [$inst getName] has no output"
}

proc chain_loads {inst} {
  set loads {}
  set net [[output_iterm $inst] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^hold[0-9]+$} [$load getName]]} {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads [list $load [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  return $loads
}

proc load_kind {load} {
  lassign $load inst pin
  if {$inst eq "port"} {
    return "output port"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[string match "ICG*" [$master getName]]} {
    return "clock gate input"
  }
  if {[$master isSequential]} {
    return [expr {$pin eq "SI" ? "scan input" : "register data input"}]
  }
  return "logic"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "grade: [$inst getName] has no input"
}

# Where the paths through a load pin start
proc path_start {pin} {
  set found {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      dict set found "input port" 1
    } elseif {[get_property [get_property $start instance] ref_name] eq $::macro_master} {
      dict set found "SRAM output" 1
    } else {
      dict set found "register" 1
    }
  }
  return [dict keys $found]
}

proc tally {name key} {
  upvar #0 $name table
  dict set table $key [expr {[value_or $table [list $key] 0] + 1}]
}

set kinds {}
set sources {}
set by_unit {}
set by_group {}
set failing_by_unit {}
set failing_buffers {}
foreach inst $hold_insts {
  set kind_set {}
  set unit_set {}
  set start_set {}
  foreach load [chain_loads $inst] {
    set kind [load_kind $load]
    if {$kind eq "output port"} {
      dict set kind_set $kind 1
      dict set unit_set ports 1
      continue
    }
    if {$kind eq "logic"} {
      set cell [sta::db_to_sta_inst [lindex $load 0]]
      foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
        if {[get_property $end is_port]} {
          dict set kind_set "logic, then output port" 1
          continue
        }
        set end_cell [get_property $end instance]
        set end_master [get_property $end_cell ref_name]
        set pin_name [get_property $end lib_pin_name]
        set sub [expr {$end_master eq $macro_master ? "SRAM input" : ($pin_name eq "SI" ? "scan input" : "register data input")}]
        dict set kind_set "logic, then $sub" 1
        dict set unit_set [group_name [get_full_name $end_cell]] 1
        foreach start [path_start $end] {
          dict set start_set $start 1
        }
      }
      continue
    }
    dict set kind_set $kind 1
    dict set unit_set [group_name [[lindex $load 0] getName]] 1
    set load_pin [sta::db_to_sta_pin [[lindex $load 0] findITerm [lindex $load 1]]]
    foreach start [path_start $load_pin] {
      dict set start_set $start 1
    }
  }
  set kind [join [lsort [dict keys $kind_set]] " + "]
  set groups [lsort [dict keys $unit_set]]
  set unit [join [lsort -unique [lmap group $groups {category $group}]] " + "]
  set source [join [lsort [dict keys $start_set]] " and "]
  tally kinds $kind
  tally sources $source
  tally by_unit [list $unit $kind $source]
  tally by_group [list [join $groups " + "] $kind $source]
  set slack [get_property [sta::db_to_sta_pin [output_iterm $inst]] slack_max]
  if {$slack < 0} {
    lappend failing_buffers [list [$inst getName] $slack $unit $kind]
    tally failing_by_unit [list $unit $kind]
  }
}

puts $report "stage $stage, core period $period ps: [llength $hold_insts] hold buffers"
puts $report ""
puts $report "what each buffer's chain feeds"
dict for {kind count} $kinds {
  puts $report [format "  %6d  %s" $count $kind]
}
puts $report ""
puts $report "where the paths into the protected pins start"
dict for {source count} $sources {
  puts $report [format "  %6d  %s" $count $source]
}
puts $report ""
puts $report "by unit of the loads, what they feed and where its paths start"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts $report [format "  %6d  %-34s %-32s from %s" $count {*}$key]
}
puts $report ""
puts $report "by register group of the loads, the 15 largest"
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_group] 0 29] {
  puts $report [format "  %6d  %-60s %-24s from %s" $count {*}$key]
}
puts $report ""
puts $report "hold buffers on a path that fails setup at $period ps: [llength $failing_buffers]"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $failing_by_unit] {
  puts $report [format "  %6d  %-34s %s" $count {*}$key]
}
puts $report ""
puts $report "the 20 worst"
foreach entry [lrange [lsort -real -index 1 $failing_buffers] 0 19] {
  puts $report [format "  %-12s %8.1f ps  %-34s %s" {*}$entry]
}
close $report
puts [exec cat $grade_dir/${stage}_hold_buffers.txt]
