# koshi_ard functional mode

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]

# clk_reg
# Created on the buffer after the divider, not on the divider flop, because the tree builder crashes on a clock
# created on a divider flop's own output.
create_generated_clock -name clk_reg -source [get_ports clk_core] -divide_by 2 [get_pins u_clock_div.u_clock_buffer/Y]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 110 [all_clocks]

# Test controls
# Functional mode runs with scan shift off and without the test bypasses.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Data transition
set_max_transition 150 [current_design]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Resets
# rst_core_n and rst_reg_n are asynchronous, so their wires to the synchronizers get a bound of one core period
# in place of a budget against a clock.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_core_n rst_reg_n}]
# An asynchronous pin has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Input stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -max 500 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Output stream
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 555 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_input_delay {*}$core_outside -max 555 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# Register phase, half the period outside
set_output_delay {*}$core_outside -max 555 [get_ports reg_phase]
set_output_delay {*}$core_outside -min 0 [get_ports reg_phase]

# Scan chains, half the period outside
set_input_delay {*}$core_outside -max 555 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
# With scan_en at 0 no scan flop samples its SI pin, so nothing that enters on scan_in is captured in this
# mode. The cells' SI checks hold only while SE is 1, but OpenSTA also times their unconditioned arc, so setup
# from these ports is declared false here. Hold stays timed, as at every clocked port, and
# scripts/flat_timing.sh checks that every endpoint that scan_in reaches is an SI pin whose SE is held at 0.
set_false_path -setup -from [get_ports scan_in*]
set_output_delay {*}$core_outside -max 555 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# scan_out is read only in shift mode (Interface, top ports), where its setup is timed against the
# 10 ns test clock. Here it shows the last flop of each chain, and no receiver samples it, so its setup
# is declared false as well. Hold stays timed.
set_false_path -setup -to [get_ports scan_out*]

# Register port on clk_reg
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
  s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$reg_outside -max 890 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 890 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs
