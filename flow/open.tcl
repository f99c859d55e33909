# Stage loading and saving

proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc read_timing_setup {} {
  read_sdc $::sdc_file
  source $::rc_script
  set_dont_use $::dont_use
}

proc open_stage {name} {
  puts "== open $name"
  read_libraries
  read_db $::flow_dir/$name.odb
  read_timing_setup
}

proc save_stage {name} {
  puts "== save $name"
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# Check inputs
foreach file [list $sdc_file {*}$liberty_files] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
if {[llength $liberty_files] < 11} {
  error "expected the SS Liberty set and the SRAM in $liberty_dir, found [llength $liberty_files] files"
}
file mkdir $flow_dir $report_dir
