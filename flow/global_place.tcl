# Global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing at SS, derates and uncertainty from the constraints
global_placement -timing_driven -density $place_density

save_stage global_place
