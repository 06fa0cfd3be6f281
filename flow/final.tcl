# Repair on extracted parasitics with an incremental route, fill, then the final database, DEF and netlist
source flow/setup.tcl
source flow/eco.tcl
source flow/fill.tcl
load_stage $build/5_route.odb 1 1
# The diode pass finds its master in the database, so it is read after it
source flow/diodes.tcl
# The stage runs alone, so its router takes the whole allowance of 8 threads
set_thread_count 8
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route_$corner.spef
}
set block [ord::get_db_block]

# Pins and places of every net, to find the nets that the repair touches
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Routed timing
# Extraction can still find slew and setup misses that global route did not show, on the long nets that run
# between the channels of one SRAM stack. They are repaired here, and only the nets whose pins changed or moved
# are routed again.
report_stage 6_final_routed
set before [net_shapes]
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
global_route -start_incremental

# Tie nets first, so that no buffer lands behind a tie cell
split_slow_ties 0.3

# Repair can't rebuffer a routed net (makeBufferedNet fails and the pass never ends), so a strong buffer goes
# after every driver that slews over 1.0 ns at the slow corner, and after every driver of an SRAM input over 0.5 ns
# (the SRAM data inputs allow 0.6). The first are long nets between the channels of an SRAM stack, which global
# route estimated at half their capacitance before its Metal5 figure was corrected (one small gate took 3.6 ns on
# such a net in route-t12-sdc).
set long_nets 0
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0.5} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set memory_loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
  set memory_loads [lmap load $memory_loads {expr {[get_property [get_cells -of_objects $load] is_memory] ? $load : [continue]}}]
  if {$slew > 1.0 || [llength $memory_loads]} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name long_net_buffer_$long_nets -net_name long_net_$long_nets
    incr long_nets
  }
}
puts "long nets buffered: $long_nets"
repair_electrical
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffering -max_passes 200
repair_hold $::env(FINAL_HOLD_MARGIN)

# Scan inputs
# Hold from a scan input to the first register of its chain is timed in shift mode only, which the functional
# repair does not see. Each scan input gets a delay cell after its port buffer (0.06 ns were missing).
set delays 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    # The input port's antenna diode has no output
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets [$net getName]] -buffer_name scan_in_delay_$delays \
      -net_name scan_in_delayed_$delays
    incr delays
  }
}
split_clock_fanout 8
# The repair's buffers at the SRAMs get their diodes
macro_diodes antenna_final
detailed_placement
check_placement -verbose
set after [net_shapes]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "nets routed again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/6_final_drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas] && $round < 2} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $reports/6_final_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}
set antenna_nets [check_antennas -report_file $reports/6_final_antennas.txt]
step_done repair

# Decap and fill
fill_rows $reports/6_final_fill.txt
check_placement -verbose
global_connect
step_done fill

# Final views, written ahead of extraction, which drops the router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
set out [open $reports/6_final.txt w]
puts $out "router violations [drt::detailed_route_num_drvs]"
puts $out "antenna nets $antenna_nets"
puts $out "nets routed again after repair $rerouted"
close $out
report_plan_utilization $reports/6_final_util.txt
step_done write
