--- a/flow/reserved_coupling.tcl
+++ b/flow/reserved_coupling.tcl
@@ -97,7 +97,8 @@
 }
 
 # Collect the clock nets
-# The tracks beside the block's clock wires carry only quiet top-level nets, so their couplings count once.
+# Their couplings count once in the filled cases, and twice in the clock case, since the top may switch its nets
+# beside them.
 set clock_net_names [dict create]
 foreach net [$block getNets] {
   if {[$net getSigType] eq "CLOCK"} {
@@ -117,6 +118,12 @@
 set clock_spef $coupling_dir/final_filled_x${coupling_scale}_clock.spef
 scale_couplings $filled_spef $clock_spef $coupling_scale $coupling_scale
 
+# Count the block's wires crossing the top's wires twice as well
+# The extraction gives such a crossing only as ground capacitance, once in every other case.
+set crossing_spef $coupling_dir/final_filled_x${coupling_scale}_crossing.spef
+puts [exec python3 [file join [file dirname [info script]] crossing_couplings.py] $filled_spef $flow_dir/final.spef \
+  $clock_spef $crossing_spef --prefix ${top_net_name}_]
+
 # Find the worst slack, total negative slack and endpoint slacks of a scene
 proc scene_slack {scene delay} {
   set worst ""
@@ -217,6 +224,7 @@
 time_case filled_x$coupling_scale $scaled_spef
 time_case filled_x0 $free_spef
 time_case clock_x$coupling_scale $clock_spef
+time_case crossing_x$coupling_scale $crossing_spef
 
 # Take the worse of one and zero couplings for hold
 set hold_case filled
@@ -279,20 +287,21 @@
 puts $out [format "setup with the filled extraction: %.1f ps (x1), %.1f ps (%s)" $setup_filled $setup_worst $setup_case]
 puts $out [format "hold with the filled extraction: %.1f ps (%s, the worse of x1 and x0)" $hold_worst $hold_case]
 
-# Judge the quiet-track requirement
-# Where the clock case meets every limit too, the top need not keep its nets beside the block's clock wires quiet.
+# Report the clock case and the bound on crossings
 set clock_case clock_x$coupling_scale
-set clock_met [expr {[dict get $cases $clock_case setup_worst] >= 0 && [dict get $cases $clock_case hold_worst] >= 0 &&
-  [llength [dict get $cases $clock_case slew_violations]] == 0}]
-puts $out [format "with clock couplings scaled by %s too: setup %.1f ps, hold %.1f ps, %d pins over their slew limit, quiet tracks %s" \
-  $coupling_scale [dict get $cases $clock_case setup_worst] [dict get $cases $clock_case hold_worst] \
-  [llength [dict get $cases $clock_case slew_violations]] [expr {$clock_met ? "not needed" : "needed"}]]
+set crossing_case crossing_x$coupling_scale
+foreach {name text} [list $clock_case "clock couplings scaled by $coupling_scale too" \
+  $crossing_case "crossings counted $coupling_scale times as well"] {
+  puts $out [format "with %s: setup %.1f ps, hold %.1f ps, %d pins over their slew limit" $text \
+    [dict get $cases $name setup_worst] [dict get $cases $name hold_worst] [llength [dict get $cases $name slew_violations]]]
+}
 close $out
 puts "reserved_coupling: wrote $report"
 
-# Fail on negative slack or a slew over its limit in any of the four cases
+# Fail on negative slack or a slew over its limit in any of the five cases
+# The crossing case bounds a coupling that the other cases count once, and is reported, not judged.
 set missed {}
-foreach name [list normal filled $setup_case filled_x0] {
+foreach name [list normal filled $setup_case filled_x0 $clock_case] {
   set figures [dict get $cases $name]
   set slew_over [llength [dict get $figures slew_violations]]
   if {[dict get $figures setup_worst] < 0 || [dict get $figures hold_worst] < 0 || $slew_over > 0} {
@@ -303,4 +312,4 @@
 if {[llength $missed] > 0} {
   error "limits missed: [join $missed {, }]"
 }
-puts "reserved_coupling: slack and slews met with the tracks empty and filled"
+puts "reserved_coupling: slack and slews met with the tracks empty and filled, clock couplings counted twice too"
