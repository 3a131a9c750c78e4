# Placement: global placement, design and timing repair, detailed placement
set previous_stage 4_scan
source [file join [file dirname [info script]] setup.tcl]

# Global placement
# The scan chains were stitched on the first placement, so this one goes on
# from it and keeps each chain local.
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Input buffers
# Every input gets a buffer of its own next to its pin, which also takes the
# wire to its loads off the outside driver. Outputs come straight from their
# registers: buffers for the 258 row outputs would crowd the top of tier C,
# where the row wires come up over the macros, and overflowed there.
buffer_ports -inputs

# Outputs that share their net with logic
# The last flop of a scan chain can also feed logic (scan_out[3] and [9]), so
# such an output gets a buffer that drives the port alone.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer -net_name port_net
  }
}

# Repair
# Setup repair aims 25 ps past zero. Between the clock tree and the ECO the
# worst slack moved by up to 15 ps either way (runs route_03 and route_04),
# and an aim of zero left +12.8 ps after the tree.
set setup_margin 25
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Detailed placement
detailed_placement
improve_placement
check_placement
global_connect

# Results
write_db $layout_dir/5_place.odb
write_def $layout_dir/5_place.def
write_verilog $layout_dir/5_place.v

# Reports
estimate_parasitics -placement
source [file join [file dirname [info script]] report_placed.tcl]
