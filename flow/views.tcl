# Liberty view of the finished block at one corner (VIEW_CORNER)
set previous_stage 9_final
source [file join [file dirname [info script]] setup.tcl]
set corner [setting VIEW_CORNER slow]
set handoff_dir [file normalize [setting HANDOFF_DIR $root/build/cavern_mts/handoff]]

# Constraints without driving cells
# The model would add the clock port's driver to every arc, and the top level
# counts its own drivers. Each corner has a session and a folder of its own,
# because with several corners loaded a view can take another corner's clock
# to output, and sessions may run side by side.
set view_dir $layout_dir/views/$corner
file mkdir $view_dir
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open $view_dir/[file tail $file] w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
  close $channel
}

# Corner libraries
# setup.tcl has read the slow corner. Another corner's cells are read on top
# of it, and the scene takes its delays from them. The macro has a typical
# view only and serves every corner.
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set pattern asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_*.lib*
    lappend libraries [lindex [glob $platform_dir/lib/NLDM/$pattern] 0]
  }
}
if {$corner ne "slow"} {
  foreach file $libraries {
    read_liberty $file
  }
}
set cell_library [lindex $libraries 0]
lappend libraries $platform_dir/lib/NLDM/$macro_master.lib

set_mode views
define_scene $corner -liberty $libraries
read_spef $handoff_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $view_dir/[file tail $sdc_file]

# Model
# It is written beside the constraints and reaches the hand-off only once
# the edits below have passed, so that a failed run leaves no view behind.
set model_file $view_dir/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner $model_file

# Operating conditions
# The model's header gives 0.70 V and 25 C at every corner. It is given the
# corner's own process, voltage and temperature from the cell library, so
# that a tool matching libraries by voltage pairs it with the right cells.
set channel [open "| gzip -dcf $cell_library"]
set cells [read $channel]
close $channel
set channel [open $model_file]
set model [read $channel]
close $channel
foreach key {nom_process nom_temperature nom_voltage} {
  if {![regexp "\\m$key\\s*:\\s*(\[0-9.\]+)" $cells -> value($key)]} {
    error "no $key in $cell_library"
  }
  if {![regsub "(\\m$key\\s*:\\s*)\[0-9.\]+" $model "\\1$value($key)" model]} {
    error "no $key in $model_file"
  }
}
if {![regsub {(voltage_map\s*\(\s*"?VDD"?\s*,\s*)[0-9.]+} $model "\\1$value(nom_voltage)" model]} {
  error "no VDD voltage_map in $model_file"
}

# Clock to output
# The model's setup and hold arcs carry the derates, but its clock-to-output
# arcs do not, which left the outputs 5% optimistic at each edge. Those arcs
# are scaled by the late derate, and the groups that hold the early times by
# the early one. This is exact while cells and nets share one derate, and no
# output path passes a macro.
set derates {}
foreach file [glob $view_dir/*.sdc] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind number]} {
      dict set derates $side $kind $number
    }
  }
  close $channel
}
foreach side {early late} {
  if {![dict exists $derates $side cell] || ![dict exists $derates $side net]
      || [dict get $derates $side cell] != [dict get $derates $side net]} {
    error "no single $side derate for cells and nets in the constraints"
  }
}

set scaled 0
set start 0
while {[regexp -indices -start $start {\n( *)timing\(\) \{\n} $model group indent]} {
  set end [string first "\n[string range $model {*}$indent]\}\n" $model [lindex $group 1]]
  if {$end < 0} {
    error "unterminated timing group in $model_file"
  }
  set text [string range $model [lindex $group 0] $end]
  set start [expr {[lindex $group 0] + 1}]
  if {![regexp {timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $text]} {
    continue
  }
  set side [expr {[regexp {\msdf_cond\s*:} $text] ? "early" : "late"}]
  set factor [dict get $derates $side cell]
  set pattern {(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^)]*)\)}
  set number {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
  set new ""
  set from 0
  foreach {whole head values} [regexp -all -inline -indices $pattern $text] {
    set values [string range $text {*}$values]
    regsub -all -- $number $values "\[format %.3f \[expr {&*$factor}\]\]" values
    append new [string range $text $from [lindex $head 1]] [subst -nobackslashes -novariables $values] ")"
    set from [expr {[lindex $whole 1] + 1}]
    incr scaled
  }
  append new [string range $text $from end]
  set model [string replace $model [lindex $group 0] $end $new]
  set start [expr {[lindex $group 0] + [string length $new]}]
}
if {$scaled == 0} {
  error "no clock-to-output arc in $model_file"
}

set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
file rename -force $model_file $handoff_dir/${design}_$corner.lib
