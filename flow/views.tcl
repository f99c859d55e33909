# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

set view [setting_from_env VIEW lef]
set views_dir [setting_from_env VIEWS_DIR build/views]
file mkdir $views_dir

# Write the abstract
# The obstructions follow the block's own shapes rather than whole layers, so the reserved M7 tracks stay open to the top.
if {$view eq "lef"} {
  read_libraries
  read_db $flow_dir/final.odb
  write_abstract_lef $views_dir/$design.lef
  puts "views: abstract written to $views_dir/$design.lef"
  exit
}

# Load one corner alone
# With both corners loaded, the fast model would take the slow corner's clock-to-output and hide hold at the top.
switch $view {
  ss { set files $liberty_files }
  ff { set files $liberty_files_fast }
  default { error "unknown view $view, expected lef, ss or ff" }
}
foreach file $files {
  read_liberty $file
}
read_db $flow_dir/final.odb
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc $sdc_file
read_spef $flow_dir/final.spef

# Write the timing model
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
puts "views: timing model written to $views_dir/${design}_$view.lib"
