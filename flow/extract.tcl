# Extraction of a routed DEF, for the timing of the stages after routing
source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the
# platform's values, as the timing stages do. Its units come from Liberty.
read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*] 0]
source $platform_dir/setRC.tcl
foreach layer {V1 V4 V6} {
  puts "cut $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
