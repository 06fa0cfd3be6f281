# desman_rtsa, scan shift mode

# Clocks
# The tester drives both clock ports at 20 MHz in phase, so the two domains are timed as one.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Test mode bypasses the core reset synchronizer, so the tester drives the core reset directly.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# Core clock ports, scan ports and the core reset
# Buses are matched as name*, because this OpenROAD stops with 'stoi' on a name[*] pattern.
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n s_iq_tvalid s_iq_tdata* m_spec_tready scan_in*}]
set core_outputs [get_ports {s_iq_tready m_spec_tvalid m_spec_tdata* m_spec_tlast trigger scan_out*}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Bus clock ports and the bus reset
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst*
  ahb_hprot* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$bus_clock -max 10.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 10.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# Bus and core domains
# Shift moves scan data only, and the one scan path from hclk into clk_core passes the lockup latch, whose hold is
# judged here. With scan_en high every scan flop loads its scan input, but the kit's scan flops check hold on D
# whatever the enable, and the two trees are not balanced against each other (hclk arrives about 3 ns before
# clk_core). The functional paths from hclk into the D pins of the core registers that take bus data (the
# register file and the request synchronizer) carry nothing in shift, so only their hold is not judged here.
set bus_data_pins [get_pins {u_regs.*_reg*/D u_bridge.u_request_sync.stage1_reg/D}]
set_false_path -hold -from [get_clocks hclk] -to $bus_data_pins
