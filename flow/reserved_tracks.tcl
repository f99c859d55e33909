# Reserved M7 track list

source [file join [file dirname [info script]] settings.tcl]

# Count tracks across the die from the block origin
set track_count [expr {int(floor(($die_width - $reserved_offset) / $reserved_pitch + 1e-6)) + 1}]

file mkdir $flow_dir
set out [open $reserved_list w]
puts $out "# $reserved_layer tracks kept free for the top level: x = $reserved_offset + $reserved_pitch * index um, every $reserved_every from index 0"
puts $out "# die $die_width x $die_height um, $track_count tracks"
puts $out "# index x_um"

# Write every third track
set reserved 0
for {set index 0} {$index < $track_count} {incr index $reserved_every} {
  puts $out [format "%d %.3f" $index [expr {$reserved_offset + $reserved_pitch * $index}]]
  incr reserved
}
close $out
puts "reserved_tracks: $reserved of $track_count $reserved_layer tracks written to $reserved_list"
