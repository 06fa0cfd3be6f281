Hold exceptions in shift
========================

``constraints/shift.sdc`` carried ``set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]``.
It was meant for the functional paths from the bus domain into the core, which carry nothing while ``scan_en`` is
high, but it also took out the hold check of the scan lockup latch into the first ``clk_core`` flop of chain 6.
``constraints/func.sdc`` leaves that check to shift, so it was judged in neither mode.

The kit's scan flops check hold on D whatever their scan enable, which is why the functional crossings show up in
shift at all. We timed eco-t12-count in shift at the fast corner with its extracted parasitics and the exception
removed (``find_timing_paths -path_delay min -from [get_clocks hclk] -to [get_clocks clk_core]``). Of 290
endpoints, 289 are D pins of ``clk_core`` registers that take bus data: the register file (``u_regs.*_reg``, 288
pins) and the request synchronizer's first stage. They miss hold by up to 0.875 ns, because the hclk tree arrives
about 3 ns before the clk_core tree and the two are not balanced::

    u_bridge.u_request_sync.stage1_reg/D     from u_bridge.request_reg/Q          -0.875
    u_regs.burst_low_reg[9]/D                from u_bridge.wdata_hold_reg[9]/Q    -0.834
    ...
    u_regs.burst_low_reg[9]/SCD              from scan_lockup_latch/Q            +24.094

The last is the lockup latch's own path, with half a shift cycle of hold margin as intended. The exception now
names exactly those D pins::

    set bus_data_pins [get_pins {u_regs.*_reg*/D u_bridge.u_request_sync.stage1_reg/D}]
    set_false_path -hold -from [get_clocks hclk] -to $bus_data_pins

With it, the only hold path from hclk into clk_core left in shift is the lockup latch into ``SCD``, at +24.094 ns
on eco-t12-count. Setup across the domains stays timed in shift.

The other exceptions of both modes were read the same way. In func the crossings of the bridge (request,
acknowledge, core reset state and interrupt synchronizers, and the held address, write data, read data and
response) each have a ``set_max_delay -ignore_clock_latency`` of 7.0 ns and a hold false path to or from the named
registers only. The core reset's input has a 7.0 ns bound and no hold check, because it reaches only the reset
synchronizer. The scan inputs have a 7.0 ns bound and no hold check in func, and the scan outputs are cut in func,
since scan data moves only in shift, which times them against its own 10 ns budgets. The lockup latch into
``clk_core`` is bounded like a crossing in func, and its hold is judged in shift as shown above. No exception
names a whole clock in either mode now.
