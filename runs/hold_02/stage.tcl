# Run hold_02, session C: the hold stage as it was at route_16 (8d7de45): the
# flow's libraries, the fast corner alone, the flow's own extraction read for
# the corner and the SDC read again, in the place-and-route tool, on a
# finished layout. Run from a checkout of that commit with LAYOUT_DIR at the
# layout's folder and SDC_FILE at the mode's SDC; environment TAG.
set previous_stage 9_final
set corners fast
source flow/setup.tcl
source flow/corners.tcl
read_constraints_with_tree
read_spef -corner fast $layout_dir/9_final.spef
read_sdc $sdc_file
source [file join [file dirname [info script]] probe.tcl]
probe_report $env(TAG)
