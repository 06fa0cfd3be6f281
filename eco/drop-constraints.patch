diff -ruN base/constraints/shift.sdc drop/constraints/shift.sdc
--- base/constraints/shift.sdc
+++ drop/constraints/shift.sdc
@@ -42,5 +42,7 @@
 # whatever the enable, and the two trees are not balanced against each other (hclk arrives about 3 ns before
 # clk_core). The functional paths from hclk into the D pins of the core registers that take bus data (the
 # register file and the request synchronizer) carry nothing in shift, so only their hold is not judged here.
-set bus_data_pins [get_pins {u_regs.*_reg*/D u_bridge.u_request_sync.stage1_reg/D}]
+# In the drop revision the channel-power unit's settings (band edges and enables, limits, main band and MAIN_MIN,
+# interrupt enables) take the bridge's held write data in the same way, qualified by the core's write strobe.
+set bus_data_pins [get_pins {u_regs.*_reg*/D u_bridge.u_request_sync.stage1_reg/D u_chanpower.*_reg*/D}]
 set_false_path -hold -from [get_clocks hclk] -to $bus_data_pins
