--- a/constraints/fpc_top.func.sdc
+++ b/constraints/fpc_top.func.sdc
@@ -78,10 +78,11 @@
 set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
 
 # RESERVED RESULT BITS
-# The banks tie result bits 63 to 58 low in this revision, and their timing views have no arcs for those pins.
+# The banks drive bit 58 with the fast-reroute flag and tie result bits 63 to 59 low, and their timing views have no
+# arcs for those five pins.
 set reserved_pins {}
 foreach reserved_bank {u_bank0 u_bank1 u_bank2 u_bank3} {
-  foreach reserved_bit {58 59 60 61 62 63} {
+  foreach reserved_bit {59 60 61 62 63} {
     lappend reserved_pins $reserved_bank/res_data\[$reserved_bit\]
   }
 }
--- a/constraints/fpc_top.shift.sdc
+++ b/constraints/fpc_top.shift.sdc
@@ -76,10 +76,11 @@
 set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
 
 # RESERVED RESULT BITS
-# The banks tie result bits 63 to 58 low in this revision, and their timing views have no arcs for those pins.
+# The banks drive bit 58 with the fast-reroute flag and tie result bits 63 to 59 low, and their timing views have no
+# arcs for those five pins.
 set reserved_pins {}
 foreach reserved_bank {u_bank0 u_bank1 u_bank2 u_bank3} {
-  foreach reserved_bit {58 59 60 61 62 63} {
+  foreach reserved_bit {59 60 61 62 63} {
     lappend reserved_pins $reserved_bank/res_data\[$reserved_bit\]
   }
 }
