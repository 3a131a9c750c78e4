# Libraries, design and parasitics for every layout stage
source [file join [file dirname [info script]] config.tcl]

set_thread_count $threads
file mkdir $layout_dir $report_dir

# Slow corner timing views
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

# Design, from the previous stage or from the netlist
if {[info exists previous_stage]} {
  read_db $layout_dir/$previous_stage.odb
} else {
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  read_verilog $netlist
  link_design $design
}

# Constraints, with ideal clocks until the tree is built
set clock_tree_built 0
read_sdc $sdc_file

# Parasitics and layers
source $platform_dir/setRC.tcl

# The platform prices clock wires at 51 ohm/um, nearly three times M5, where
# the tree is routed, so clock nets are estimated on M5 instead.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
if {[info exists previous_stage]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
