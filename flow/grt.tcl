# Global routing on Metal2 to Metal5, repair on routed parasitics and antenna repair
source flow/setup.tcl
load_stage $build/4_cts.odb 1 1
set_dont_use $dont_use_cells

# Antenna diodes
# Every SRAM input, tied ones too, and every gate that an SRAM output drives gets a diode beside it
# (flow/diodes.tcl), and so does every input port, whose wire the chip routes.
source flow/diodes.tcl
set block [ord::get_db_block]
lassign [macro_diodes antenna_sram] sram_diodes gate_diodes

set port_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  add_diode antenna_port_$port_diodes $net [$box xMin] [$box yMin]
  incr port_diodes
}
detailed_placement
global_connect
puts "antenna diodes: $sram_diodes at SRAM inputs, $gate_diodes at gates that SRAM outputs drive, $port_diodes at input ports"
step_done antenna_diodes

# Global route
# A route with any overflow stops the flow
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $reports/5_grt_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
step_done global_route

estimate_parasitics -global_routing
report_stage 5_grt_routed

# Electrical and timing repair on routed parasitics, each followed by legalization and an incremental route
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
step_done repair_design

# Setup repair can string dozens of rebuffer cells along a side branch and then fail on it (45 in a row here).
# Chains longer than 4 go, by name, and setup is repaired once more. An empty list would strip every buffer.
proc rebuffer_chains {limit} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set head 1
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set head 0
      }
    }
    if {!$head} {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while {1} {
      set next ""
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] > $limit} {
      lappend names {*}$chain
    }
  }
  return $names
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set chains [rebuffer_chains 4]
puts "rebuffer chain cells removed: [llength $chains]"
if {[llength $chains]} {
  remove_buffers {*}$chains
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering
}
repair_hold $::env(HOLD_MARGIN)
global_route -start_incremental
# The repairs' buffers at the SRAMs get their diodes
macro_diodes antenna_grt
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
step_done repair_timing

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/5_grt_antennas.txt
step_done repair_antennas

estimate_parasitics -global_routing
report_stage 5_grt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $reports/5_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  >> $reports/5_grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.txt
report_wire_length -global_route -summary

save_stage 5_grt
