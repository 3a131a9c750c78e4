# Placed timing, cell counts and utilization at the slow corner
set summary [open $report_dir/5_place_summary.txt w]

proc note {channel text} {
  puts $text
  puts $channel $text
}

# Timing by clock
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/5_place_setup.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 20 -format end \
  > $report_dir/5_place_core_clk_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place_electrical.rpt

foreach clock {core_clk fabric_clk} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    } else {
      break
    }
  }
  note $summary [format "%-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
}

# Cells
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 macros 0 slvt 0]
set spare_instances 0
set spare_groups [dict create]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    dict incr counts macros
    incr macro_area $area
    continue
  }
  incr cell_area $area
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[regexp {^(spare_[^_]+)_} [$inst getName] -> group]} {
    incr spare_instances
    dict set spare_groups $group 1
    continue
  }
  if {[string match SDFH* $name]} {
    dict incr counts scan_flops
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
dict for {kind count} $counts {
  note $summary [format "%-12s %8d" $kind $count]
}
note $summary [format "spares %d instances in %d groups" $spare_instances [dict size $spare_groups]]
note $summary [format "slvt share   %7.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# Utilization of the L
set area_unit [expr {double($dbu) * $dbu}]
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
note $summary [format "cell area    %8.0f um2 (taps included)" [expr {$cell_area / $area_unit}]]
note $summary [format "macro area   %8.0f um2" [expr {$macro_area / $area_unit}]]
note $summary [format "L area       %8.0f um2" $l_area]
note $summary [format "utilization  %7.1f%% of the L" [expr {100.0 * ($cell_area + $macro_area) / $area_unit / $l_area}]]
close $summary
