# Layout picture from a stage's DEF
source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def [setting PICTURE_DEF $layout_dir/5_place.def]

set picture [file normalize [setting PICTURE_PNG $layout_dir/cavern_mts.png]]
set grid [expr {[setting PICTURE_GRID 0] != 0}]
save_image -resolution [setting PICTURE_RESOLUTION 0.25] -display_option [list Nets/Power $grid] \
  -display_option [list Nets/Ground $grid] $picture
puts "wrote $picture"
