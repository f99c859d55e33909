# Tap cells

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] open.tcl]

open_stage pdn

# Place taps and end caps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
global_connect

# Count them
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
puts "taps: $taps tap and end cap cells"

save_stage taps
