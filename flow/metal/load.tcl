# The spliced DEF of the metal change, as a database for the finishing step
source [file join [file dirname [info script]] .. config.tcl]

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(ECO_SPLICED_DEF)
write_db $layout_dir/spliced.odb
