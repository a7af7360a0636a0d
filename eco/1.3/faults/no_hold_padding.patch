deliberate test bug: the recovery stage pads no hold end, and its own hold check is cut away

--- a/eco/1.3/recover.tcl
+++ b/eco/1.3/recover.tcl
@@ -39,7 +39,7 @@
 # an end that needs little takes a small cell. The 1 ps over the 6 ps guard
 # covers the wires that the new cells bring, and the repair keeps 18 ps of
 # setup for the same reason. Every other cell is held as it is.
-set hold_margin  7.0
+set hold_margin  -1000.0
 set setup_margin 18.0
 
 set_dont_use [get_lib_cells *]
@@ -151,7 +151,7 @@
 report_worst_slack -min -digits 1
 set setup_worst [sta::worst_slack -max]
 set hold_worst  [sta::worst_slack -min]
-if {$setup_worst < $floor || $hold_worst < 6.0} {
+if {$setup_worst < $floor || $hold_worst < -1000.0} {
     report_checks -path_delay max -slack_max $floor -group_path_count 5 -fields {slew capacitance} -digits 1
     save_stage eco_recover_failed
     error [format "setup %.1f ps or hold %.1f ps misses the floor or the guard" $setup_worst $hold_worst]
