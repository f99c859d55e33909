# Layout picture

source [file join [file dirname [info script]] settings.tcl]

set def_file [setting_from_env PICTURE_DEF $flow_dir/placed.def]
set image_file [setting_from_env PICTURE_PNG $flow_dir/placed.png]
set resolution [setting_from_env PICTURE_RESOLUTION 0.25]

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $def_file

# Save the whole die, with the grid and blockages above the cells hidden
set options {}
foreach control {Nets/Power Nets/Ground Blockages/Routing} {
  lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $image_file
puts "picture: wrote $image_file from $def_file"
