# Run hold_02, session A: the timer (OpenROAD) loaded as sign-off loads it,
# one mode and the fast corner, the SDC read after the parasitics with the tree
# built. Environment: SIGNOFF_OUT (a sign-off run's folder), CONSTRAINTS_DIR,
# MODE (func or shift), TAG.
source [file join [file dirname [info script]] probe.tcl]
foreach lib [signoff_libraries] { read_liberty $lib }
read_db $env(SIGNOFF_OUT)/layout/final.odb
read_spef $env(SIGNOFF_OUT)/parasitics/FF.spef
set ::clock_tree_built 1
read_sdc $env(CONSTRAINTS_DIR)/$env(MODE).sdc
probe_report $env(TAG)
