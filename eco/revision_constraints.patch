Long-life revision: hold uncertainty 10 ps and data transition 110 ps in every mode, clock transition 110 ps as before.
The flow SDCs take no figure of their own, so they source the revised functional SDC in place of the base one.

--- a/constraints/ard_lane_flow.sdc
+++ b/constraints/ard_lane_flow.sdc
@@ -1,5 +1,5 @@
 # ard_lane constraints for the flow: the functional mode with scan_en free
-source $::env(PROJECT_DIR)/constraints/ard_lane_func.sdc
+source $::env(PROJECT_DIR)/build/revision/constraints/ard_lane_func.sdc
 
 # Scan enable
 # The functional mode holds scan_en at 0, which would leave its net to every scan flop unbuffered and its hold
--- a/constraints/ard_lane_func.sdc
+++ b/constraints/ard_lane_func.sdc
@@ -3,7 +3,7 @@
 # clk_core
 create_clock -name clk_core -period 1111 [get_ports clk_core]
 set_clock_uncertainty -setup 33 [get_clocks clk_core]
-set_clock_uncertainty -hold 5 [get_clocks clk_core]
+set_clock_uncertainty -hold 10 [get_clocks clk_core]
 set_max_transition -clock_path 110 [get_clocks clk_core]
 
 # Test controls
@@ -21,7 +21,7 @@
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
 
 # Data transition
-set_max_transition 150 [current_design]
+set_max_transition 110 [current_design]
 
 # Port drive and load
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
--- a/constraints/ard_lane_shift.sdc
+++ b/constraints/ard_lane_shift.sdc
@@ -3,7 +3,7 @@
 # clk_core
 create_clock -name clk_core -period 10000 [get_ports clk_core]
 set_clock_uncertainty -setup 33 [get_clocks clk_core]
-set_clock_uncertainty -hold 5 [get_clocks clk_core]
+set_clock_uncertainty -hold 10 [get_clocks clk_core]
 set_max_transition -clock_path 110 [get_clocks clk_core]
 
 # Test controls
@@ -21,7 +21,7 @@
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
 
 # Data transition
-set_max_transition 150 [current_design]
+set_max_transition 110 [current_design]
 
 # Port drive and load
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
--- a/constraints/ard_walk_flow.sdc
+++ b/constraints/ard_walk_flow.sdc
@@ -1,5 +1,5 @@
 # ard_walk constraints for the flow: the functional mode with scan_en free
-source $::env(PROJECT_DIR)/constraints/ard_walk_func.sdc
+source $::env(PROJECT_DIR)/build/revision/constraints/ard_walk_func.sdc
 
 # Scan enable
 # The functional mode holds scan_en at 0, which would leave its net to every scan flop unbuffered and its hold
--- a/constraints/ard_walk_func.sdc
+++ b/constraints/ard_walk_func.sdc
@@ -3,7 +3,7 @@
 # clk_core
 create_clock -name clk_core -period 1111 [get_ports clk_core]
 set_clock_uncertainty -setup 33 [get_clocks clk_core]
-set_clock_uncertainty -hold 5 [get_clocks clk_core]
+set_clock_uncertainty -hold 10 [get_clocks clk_core]
 set_max_transition -clock_path 110 [get_clocks clk_core]
 
 # Test controls
@@ -21,7 +21,7 @@
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
 
 # Data transition
-set_max_transition 150 [current_design]
+set_max_transition 110 [current_design]
 
 # Port drive and load
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
--- a/constraints/ard_walk_shift.sdc
+++ b/constraints/ard_walk_shift.sdc
@@ -3,7 +3,7 @@
 # clk_core
 create_clock -name clk_core -period 10000 [get_ports clk_core]
 set_clock_uncertainty -setup 33 [get_clocks clk_core]
-set_clock_uncertainty -hold 5 [get_clocks clk_core]
+set_clock_uncertainty -hold 10 [get_clocks clk_core]
 set_max_transition -clock_path 110 [get_clocks clk_core]
 
 # Test controls
@@ -21,7 +21,7 @@
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
 
 # Data transition
-set_max_transition 150 [current_design]
+set_max_transition 110 [current_design]
 
 # Port drive and load
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
--- a/constraints/koshi_ard_flow.sdc
+++ b/constraints/koshi_ard_flow.sdc
@@ -1,5 +1,5 @@
 # koshi_ard constraints for the flow: the functional mode with scan_en free
-source $::env(PROJECT_DIR)/constraints/koshi_ard_func.sdc
+source $::env(PROJECT_DIR)/build/revision/constraints/koshi_ard_func.sdc
 
 # Scan enable
 # The functional mode holds scan_en at 0, which would leave its net to every scan flop unbuffered and its hold
--- a/constraints/koshi_ard_func.sdc
+++ b/constraints/koshi_ard_func.sdc
@@ -9,7 +9,7 @@
 create_generated_clock -name clk_reg -source [get_ports clk_core] -divide_by 2 [get_pins u_clock_div.u_clock_buffer/Y]
 
 set_clock_uncertainty -setup 33 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 set_max_transition -clock_path 110 [all_clocks]
 
 # Test controls
@@ -23,7 +23,7 @@
 set_timing_derate -late -net_delay 1.05
 
 # Data transition
-set_max_transition 150 [current_design]
+set_max_transition 110 [current_design]
 
 # Port drive and load
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
--- a/constraints/koshi_ard_shift.sdc
+++ b/constraints/koshi_ard_shift.sdc
@@ -3,7 +3,7 @@
 # clk_core, which also clocks the register domain through the divider's test bypass
 create_clock -name clk_core -period 10000 [get_ports clk_core]
 set_clock_uncertainty -setup 33 [get_clocks clk_core]
-set_clock_uncertainty -hold 5 [get_clocks clk_core]
+set_clock_uncertainty -hold 10 [get_clocks clk_core]
 set_max_transition -clock_path 110 [get_clocks clk_core]
 
 # Test controls
@@ -17,7 +17,7 @@
 set_timing_derate -late -net_delay 1.05
 
 # Data transition
-set_max_transition 150 [current_design]
+set_max_transition 110 [current_design]
 
 # Port drive and load
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
