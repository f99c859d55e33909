# Stage netlist

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

set stage [setting_from_env STAGE placed]
set netlist_file [setting_from_env STAGE_NETLIST $flow_dir/$stage.v]

# Write the stage's cells and nets without supplies
open_stage $stage
file mkdir [file dirname $netlist_file]
write_verilog $netlist_file
puts "write_netlist: $stage written to $netlist_file"
