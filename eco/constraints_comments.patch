The comments of the capture and shift constraints say what the clock gates do in each mode once they take
scan_en. No constraint changes, and the copy serves only the hand-off's constraint files.

diff --git a/constraints/capture.sdc b/constraints/capture.sdc
index adf044e..5c4dd81 100644
--- a/constraints/capture.sdc
+++ b/constraints/capture.sdc
@@ -10,9 +10,10 @@ source constraints/crossings.sdc
 # captured on another in the same pattern. Paths between domains keep only their crossing bounds.
 set_clock_groups -asynchronous -allow_paths -group core_clk -group if_clk -group ring_clk
 
-# test_mode is high through scan, so clock gates are forced on and the reset pins reach the flops through the bypasses
+# test_mode is high through scan, so the reset pins reach the flops through the bypasses
 set_case_analysis 1 [get_ports test_mode]
-# scan_en is low for the capture edge, so every scan flop takes its functional input
+# scan_en is low for the capture edge, so every scan flop takes its functional input and every clock gate follows
+# its enable
 set_case_analysis 0 [get_ports scan_en]
 
 source constraints/ports.sdc
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index 7753d1b..262b7a9 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -16,9 +16,9 @@ set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
 # no chain passes from core to ring, so hold is not timed there
 set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
 
-# test_mode is high in shift mode, so clock gates are forced on and reset synchronizers are bypassed
+# test_mode is high in shift mode, so reset synchronizers are bypassed
 set_case_analysis 1 [get_ports test_mode]
-# scan_en is high in shift mode, so every scan flop takes its scan input
+# scan_en is high in shift mode, so every scan flop takes its scan input and every clock gate is on
 set_case_analysis 1 [get_ports scan_en]
 
 source constraints/ports.sdc
