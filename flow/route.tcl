# Routing: global route, repair on global routes, detailed route
set previous_stage 6_cts
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_constraints_with_tree

# Global routing
# Detailed routing closes quickly on this block, so only a small share of the
# tracks is held back: a tenth on M2 and M3, where the pins are reached, and
# half that on M5 to M7. M4 keeps all its tracks, because the gcells that
# overflowed there lie above the macro tiers, next to the macro pins. The
# stock quarter left 900 gcell edges over the derated capacity.
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5-M7 0.05
clear_congestion
global_route -congestion_report_file $report_dir/7_congestion.rpt -verbose
set first_overflow [congestion_count]
if {$first_overflow > 0} {
  error "global route leaves $first_overflow gcells over capacity"
}

# Repair on global routes
# The placement has to route without overflow (above). The repair then adds
# some 600 hold buffers, and its incremental route may leave a gcell or two a
# track over the derated capacity while tracks are still free there. That
# count is reported, and the detailed router settles it.
# Setup repair aims 10 ps past zero. At 625 ps a repair that aimed at zero
# left -8.9 ps on the global routes, and a clock gate enable stayed 0.8 ps
# short after the ECO (run route_15).
set route_hold_margin 2
set route_setup_guard 15
set route_setup_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_rules
repair_timing -setup -setup_margin $route_setup_margin
set hold_buffers [repair_hold $route_hold_margin $route_setup_guard]
detailed_placement
clear_congestion
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repaired.rpt
check_placement
write_db $layout_dir/7_groute.odb

estimate_parasitics -global_routing
set summary [open $report_dir/7_route_summary.txt w]
note $summary "global route, overflow $first_overflow gcells, after repair [congestion_count] gcells"
note $summary "hold buffers $hold_buffers"
corner_summary $summary

# Detailed routing
detailed_route -output_drc $report_dir/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
global_connect

# Results
write_db $layout_dir/7_route.odb
write_def $layout_dir/7_route.def

# Reports
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
note $summary "detailed route, extracted"
corner_summary $summary
note $summary "router violations [marker_count $report_dir/7_route_drc.rpt]"
close $summary
