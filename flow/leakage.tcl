# Leakage by Vt class of the finished block at one corner (LEAKAGE_CORNER)
source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set corner [setting LEAKAGE_CORNER slow]
set database [file normalize [setting LEAKAGE_DB $layout_dir/9_final.odb]]
set parasitics [file normalize [setting LEAKAGE_SPEF $layout_dir/9_final.spef]]
set leakage_dir [file normalize [setting LEAKAGE_DIR $root/build/cavern_mts/leakage]]
file mkdir $leakage_dir

# Corner libraries
# Only this corner's cells are read, so that no cell can take its leakage
# from another corner. The macro has a typical view only and serves every
# corner, so its figure is the same at each.
set corner_process {slow SS typical TT fast FF}
if {![dict exists $corner_process $corner]} {
  error "leakage: no corner $corner, only [dict keys $corner_process]"
}
set process [dict get $corner_process $corner]
set library_class {}

proc read_library {file} {
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $file
  set added [lmap library [get_libs -quiet *] {
    if {[get_name $library] in $before} continue
    get_name $library
  }]
  if {[llength $added] != 1} {
    error "leakage: $file gave [llength $added] libraries"
  }
  return [lindex $added 0]
}

foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "leakage: [llength $files] $group libraries of flavor $flavor at $process"
    }
    dict set library_class [read_library [lindex $files 0]] [dict get {L LVT SL SLVT} $flavor]
  }
}
dict set library_class [read_library $platform_dir/lib/NLDM/$macro_master.lib] macros

# Library cells by class
set classes {LVT SLVT macros other}
set cell_class {}
foreach class {LVT SLVT macros} {
  set count 0
  dict for {name library_of_class} $library_class {
    if {$library_of_class ne $class} {
      continue
    }
    foreach lib_cell [get_lib_cells -quiet $name/*] {
      dict set cell_class [get_name $lib_cell] $class
      incr count
    }
  }
  if {$count == 0} {
    error "leakage: the $process libraries hold no $class cells"
  }
}

# Design and parasitics
read_db $database
set clock_tree_built 1
read_sdc $sdc_file
read_spef $parasitics
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Leakage of each instance
# Fill and taps have no Liberty view and count as other, with no leakage. Any
# other cell without a view at this corner stops the report.
foreach class $classes {
  dict set cells $class 0
  dict set area $class 0.0
  dict set leakage $class 0.0
}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $cell_class $name]} {
    set class [dict get $cell_class $name]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    set class other
  } else {
    error "leakage: [$inst getName] ($name) has no $process library cell"
  }
  set power [sta::instance_power [sta::db_to_sta_inst $inst] $scene]
  dict incr cells $class
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set leakage $class [expr {[dict get $leakage $class] + [lindex $power 2]}]
}

# Totals
# design_power gives the totals first, in the order internal, switching,
# leakage and total.
set total [lindex [sta::design_power $scene] 2]
set sum [tcl::mathop::+ {*}[dict values $leakage]]
if {!($total > 0.0)} {
  error "leakage: no leakage figure at $corner"
}
if {abs($sum - $total) > 1e-6 * $total} {
  error [format "leakage: classes give %.6e W and the block %.6e W at %s" $sum $total $corner]
}

# Report
set standard_cells [expr {[dict get $cells LVT] + [dict get $cells SLVT]}]
set channel [open $leakage_dir/$corner.txt w]
foreach class $classes {
  puts $channel [format "%-8s %-3s %-7s %8d %10.1f %9.4f %6.1f%%" $corner $process $class \
    [dict get $cells $class] [dict get $area $class] [expr {[dict get $leakage $class] * 1e3}] \
    [expr {100.0 * [dict get $leakage $class] / $total}]]
}
puts $channel [format "%-8s %-3s %-7s %8d %10.1f %9.4f %6.1f%%" $corner $process total \
  [tcl::mathop::+ {*}[dict values $cells]] [tcl::mathop::+ {*}[dict values $area]] [expr {$total * 1e3}] 100.0]
puts $channel [format "%-8s %-3s SLVT share %.1f%% of %d standard cells" $corner $process \
  [expr {100.0 * [dict get $cells SLVT] / $standard_cells}] $standard_cells]
close $channel
