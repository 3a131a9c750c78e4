# Liberty view of the finished block at one corner (VIEW_CORNER)
set previous_stage 9_final
source [file join [file dirname [info script]] setup.tcl]
set corners [list [setting VIEW_CORNER slow]]
set handoff_dir [file normalize [setting HANDOFF_DIR $root/build/cavern_mts/handoff]]

# Constraints without driving cells
# The model would add the clock port's driver to every arc, and the top level
# counts its own drivers. Each corner has a session of its own, because with
# several corners loaded a view can take another corner's clock to output.
set view_dir $layout_dir/views
file mkdir $view_dir
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open $view_dir/[file tail $file] w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
  close $channel
}
set_mode views
source [file join [file dirname [info script]] corners.tcl]
read_spef $handoff_dir/$design.spef
set ::clock_tree_built 1
read_sdc $view_dir/[file tail $sdc_file]

# Model
set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
