# Reference registers of the hand-off constraints

source [file join [file dirname [info script]] settings.tcl]

set mode [setting_from_env VIEW_MODE func]
set corner [setting_from_env VIEW_CORNER ss]
set views_dir [setting_from_env VIEWS_DIR build/views]
set out_file $views_dir/reference_${mode}_$corner.txt

# Read the routed netlist at one corner
# The extraction is the one that flow/views_sdc.tcl reads for the same corner.
switch $corner {
  ss { set files $liberty_files }
  ff { set files $liberty_files_fast }
  default { error "unknown corner $corner, expected ss or ff" }
}
foreach file $files {
  read_liberty $file
}
read_verilog $flow_dir/final.v
link_design $design
read_spef [expr {$corner eq "ss" ? "$views_dir/${design}_filled.spef" : "$flow_dir/final.spef"}]

# Let the block's own constraints pick each clock's reference register
# The hand-off constraints must time as these do in the sign-off timer, whose pick can differ from the layout
# tool's when two registers lie about equally near the mean arrival.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set out [open $out_file w]
foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$clock has no reference register: $words"
  }
  set pin [get_full_name [lindex $words $at+1]]
  puts $out "$clock $pin"
  puts "views_reference: $mode at $corner, $clock refers to $pin"
}
close $out
