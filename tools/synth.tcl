# gatesyn script for cavern_mts, run by tools/flow.mk

set top $env(DESIGN)
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $env(SYNTH_DIR)
set netlist $env(SYNTH_NETLIST)
file mkdir $out_dir
set_thread_count $env(FLOW_THREADS)

# Slow corner libraries
# The first file sets the units (ps, fF), so the macro, in ns and pF, comes last.
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one $group $flavor SS library, found: $files"
    }
    read_liberty $files
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Cells
# Weak xp cells are left out as in the stock platform, to ease routing congestion.
# Flops are limited to DFFHQNx1 to x3, which the layout swaps for SDFHx1 to x3.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Every register of the RTL keeps its own flop and polarity, so that the
# netlist pairs with the RTL by name in equivalence and sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Design
set parameters {}
if {[info exists env(SORT_BLOCK)] && $env(SORT_BLOCK) ne ""} {
  lappend parameters -parameter SORT_BLOCK=$env(SORT_BLOCK)
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_SOURCES)

# Count by unit
# A second build that keeps every module, for the unit breakdown of the plan
# only; its netlist is not used.
set by_unit [expr {[info exists env(SYNTH_BY_UNIT)] && $env(SYNTH_BY_UNIT) ne ""}]
if {$by_unit} {
  set_keep_hierarchy -all
}
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so ports
# are timed here against the edge at the registers, with no tree in between.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages
write_netlist $netlist
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

# Reports
report_results > $out_dir/results.txt
report_self_check > $out_dir/self_check.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
if {$by_unit} {
  report_cell_usage > $out_dir/cell_usage_by_unit.txt
}
report_check_types > $out_dir/electrical.txt

# Counts
set kinds {total 0 buffer 0 inverter 0 tie 0 flop 0 clock_gate 0 macro 0 slvt 0 other_flop {}}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr kinds total
  switch -glob -- $master {
    BUF* { dict incr kinds buffer }
    INV* - CKINV* { dict incr kinds inverter }
    TIE* { dict incr kinds tie }
    DFFHQNx* { dict incr kinds flop }
    ICG* { dict incr kinds clock_gate }
    fakeram* { dict incr kinds macro }
    DFF* - SDF* - DHL* - DLL* { dict lappend kinds other_flop $master }
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr kinds slvt
  }
}
set logic [expr {[dict get $kinds total] - [dict get $kinds buffer] - [dict get $kinds tie]}]
set slvt_share [expr {100.0 * [dict get $kinds slvt] / [dict get $kinds total]}]
set report [open $out_dir/counts.txt w]
foreach key {total buffer inverter tie flop clock_gate macro slvt} {
  puts $report [format "%-24s %8d" $key [dict get $kinds $key]]
}
puts $report [format "%-24s %8d" without_buffers_and_ties $logic]
puts $report [format "%-24s %8.1f" slvt_percent $slvt_share]
close $report
puts "counts: [join [split [string trim [read [set channel [open $out_dir/counts.txt]]]] \n] {, }]"
close $channel

if {[llength [dict get $kinds other_flop]]} {
  error "storage cells without a scan twin: [lsort -unique [dict get $kinds other_flop]]"
}
if {$slvt_share >= 25.0} {
  error "SLVT is [format %.1f $slvt_share]% of instances, over the 25% limit"
}
