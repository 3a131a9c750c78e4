# Leakage recovery tried on a copy of the finished block
set previous_stage 9_final
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] leakage_recovery.tcl]
read_constraints_with_tree
foreach corner $corners {
  read_spef -corner $corner $layout_dir/9_final.spef
}

# The swaps keep every footprint, so the block's wires and parasitics stand.
set trial_dir [setting LEAKAGE_TRIAL_DIR $layout_dir/leakage_trial]
file mkdir $trial_dir
set summary [open $trial_dir/summary.txt w]
recover_leakage $summary 25
corner_summary $summary
close $summary
write_db $trial_dir/9_final.odb
