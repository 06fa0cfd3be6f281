# desman_rtsa, functional mode

# Clocks
create_clock -name clk_core -period 7.142 [get_ports clk_core]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Test mode is off in operation, so the core reset passes its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in operation, so every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# IQ input stream
# Buses are matched as name*, because this OpenROAD stops with 'stoi' on a name[*] pattern.
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 3.2 [get_ports {s_iq_tvalid s_iq_tdata*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {s_iq_tvalid s_iq_tdata*}]
set_output_delay {*}$core_clock -max 3.2 [get_ports s_iq_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_iq_tready]

# Spectrum output stream
set_input_delay {*}$core_clock -max 3.6 [get_ports m_spec_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_spec_tready]
set_output_delay {*}$core_clock -max 3.6 [get_ports {m_spec_tvalid m_spec_tdata* m_spec_tlast}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {m_spec_tvalid m_spec_tdata* m_spec_tlast}]

# Trigger
set_output_delay {*}$core_clock -max 3.9 [get_ports trigger]
set_output_delay {*}$core_clock -min 0.0 [get_ports trigger]

# Core reset
# rst_core_n is asynchronous and reaches only the reset synchronizer, so its input delay names no clock.
set_input_delay 0.0 [get_ports rst_core_n]
# The asynchronous core reset is bounded like a crossing instead of by a port budget.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_core_n]
# The reset synchronizer absorbs any arrival of rst_core_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# AHB-Lite port, interrupt and bus reset
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst*
  ahb_hprot* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$bus_clock -max 4.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 4.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# Scan ports
# A scan input feeds the first flop of its chain, whose clock depends on the stitching, so its input delay names no
# clock and the input is bounded like an asynchronous one.
set_input_delay 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock 0.0 [get_ports scan_out*]
# Scan data moves only in shift mode, which has its own constraints; in func the scan inputs keep only a bound.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports scan_in*]
# Scan data moves only in shift mode, so the scan inputs have no hold check in func.
set_false_path -hold -from [get_ports scan_in*]
# Scan data moves only in shift mode, which has its own constraints
set_false_path -to [get_ports scan_out*]

# Bridge crossings
# Every signal between hclk and clk_core passes a two-flop synchronizer or is held stable while one decides.
# Each crossing is therefore bounded to 7.0 ns of wire and logic and has no hold check.
set request_sync [get_cells u_bridge.u_request_sync.stage1_reg]
set acknowledge_sync [get_cells u_bridge.u_acknowledge_sync.stage1_reg]
set ready_sync [get_cells u_bridge.u_ready_sync.stage1_reg]
set irq_sync [get_cells u_bridge.u_irq_sync.stage1_reg]
set bus_hold [get_cells {u_bridge.address_hold_reg* u_bridge.write_hold_reg u_bridge.wdata_hold_reg*}]
set core_hold [get_cells {u_bridge.read_hold_reg* u_bridge.error_hold_reg}]

# Request into clk_core, through u_request_sync
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
# Request into clk_core: the synchronizer absorbs any arrival
set_false_path -hold -from [get_clocks hclk] -to $request_sync
# Acknowledge into hclk, through u_acknowledge_sync
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_sync
# Acknowledge into hclk: the synchronizer absorbs any arrival
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync
# Core reset state into hclk, through u_ready_sync
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to $ready_sync
# Core reset state into hclk: the synchronizer absorbs any arrival
set_false_path -hold -from [get_clocks clk_core] -to $ready_sync
# Interrupt into hclk, through u_irq_sync
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to $irq_sync
# Interrupt into hclk: the synchronizer absorbs any arrival
set_false_path -hold -from [get_clocks clk_core] -to $irq_sync
# Held address, direction and write data into clk_core, loaded only while request and acknowledge are low
set_max_delay 7.0 -ignore_clock_latency -from $bus_hold -to [get_clocks clk_core]
# Held address, direction and write data: stable for two synchronizer stages before the core samples them
set_false_path -hold -from $bus_hold -to [get_clocks clk_core]
# Held read data and response into hclk, loaded at the edge at which acknowledge rises, two synchronizer stages
# before the slave takes them
set_max_delay 7.0 -ignore_clock_latency -from $core_hold -to [get_clocks hclk]
# Held read data and response: stable for two synchronizer stages before the slave samples them
set_false_path -hold -from $core_hold -to [get_clocks hclk]

# Scan lockup latch
# The chain that starts in hclk passes into clk_core through a lockup latch, which is placed with the chains after
# global placement. Its path into clk_core carries scan data only.
set lockup_latch [get_cells -quiet scan_lockup_latch]
if {[llength $lockup_latch]} {
  # Lockup latch into clk_core, bounded like the other crossings
  set_max_delay 7.0 -ignore_clock_latency -from $lockup_latch -to [get_clocks clk_core]
  # Lockup latch into clk_core: shift mode clocks both domains in phase, so hold is judged there
  set_false_path -hold -from $lockup_latch -to [get_clocks clk_core]
}
