# ECO on the final database: SRAM pins, clock slew, port-register clocks, with an incremental route
source flow/setup.tcl
source flow/eco.tcl
source flow/fill.tcl
load_stage $build/6_final.odb 1 1
# The diode pass finds its master in the database, so it is read after it
source flow/diodes.tcl
set_thread_count 8
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
set block [ord::get_db_block]

# Clock net of a tree buffer's input, followed up through buffers to a port: 1 for the free-running tree
proc free_running {net} {
  foreach bterm [$net getBTerms] {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
      }
      return [free_running [[$inst findITerm A] getNet]]
    }
  }
  return 0
}

# Pins and places of every net, to find the nets that the ECO touches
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

report_stage 6_eco_before

# Nets that share a name with an instance
# Verilog keeps nets and instances in one name space, so a netlist with both fails to read. The final stage of
# final-t12-sdc named the nets of its split ties and scan input delays after their cells.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"
remove_fillers
set before [net_shapes]

# Global routes; the router follows every later edit
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
global_route -start_incremental

# SRAM inputs
# SRAM pins allow 0.595 ns of slew, and a few data and address pins slew near it at the end of long routes. Each
# pin over the threshold gets a buf_4 of its own beside it. The pass runs again after the repairs below, because
# repair_design can hang an SRAM input on a small new buffer (a buf_1 drove A_ADDR[7] of a persistence bank at
# 0.68 ns in eco-base1).
proc buffer_sram_inputs {threshold} {
  global sram_buffers
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $threshold} {
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name sram_input_buffer_$sram_buffers -net_name sram_input_$sram_buffers
        incr sram_buffers
      }
    }
  }
}
set sram_buffers 0
buffer_sram_inputs 0.45
puts "SRAM inputs buffered: $sram_buffers"

# SRAM outputs
# The SRAM outputs allow 64 fF, and a few DOUT nets run far enough to their flop to exceed it (76 fF in
# final-t12-sdc). Each DOUT net over 55 fF at the slow corner gets a buf_4 beside the pin.
set output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set load [expr {[$net capacitance [sta::find_scene slow] max] * 1e15}]
    if {$load > 55.0} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name sram_output_buffer_$output_buffers -net_name sram_output_$output_buffers
      incr output_buffers
    }
  }
}
puts "SRAM outputs buffered: $output_buffers"

# Port registers
# Port budgets count from the mean clock arrival of all registers, and sign-off holds the registers on port paths
# to within 500 ps of it. The free-running branch that carries the ports' flops arrives late at its far ends (up to
# 0.9 ns after the mean at the slow corner in final-t12-sdc). Port registers more than 0.2 ns off the mean are
# regrouped, at most 6 by location and within 100 um (a group across the die slewed 210 ps in eco-base1), and each
# group gets a buf_8 of its own, driven from the nearest net of the free-running tree whose driver's output
# arrives 0.15 to 0.45 ns ahead of the mean and has a load to spare.
set mean [mean_clock_arrival clk_core slow]
set inputs [get_ports -quiet {s_iq_*} -filter "direction == input"]
set outputs [get_ports -quiet {s_iq_* m_spec_* trigger} -filter "direction == output"]
lappend inputs {*}[get_ports m_spec_tready]
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -flat -only_cells -endpoints_only] \
                [get_fanin -to $outputs -flat -only_cells -startpoints_only]] {
  dict set port_cells [get_full_name $cell] 1
}
set off_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] && [string is double -strict $arrival] &&
      abs($arrival - $mean) > 0.2} {
    set iterm [sta::sta_to_db_pin $pin]
    if {[free_running [$iterm getNet]]} {
      lassign [$iterm getAvgXY] found x y
      lappend off_pins [list $iterm $x $y]
    }
  }
}
set sources {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 7 || ![free_running $net]} {
    continue
  }
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} {
    continue
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : ""}]
  if {[string is double -strict $arrival] && $arrival >= $mean - 0.45 && $arrival <= $mean - 0.15} {
    lassign [$driver getAvgXY] found x y
    dict set sources [$net getName] [list [expr {[llength [$net getITerms]] - 1}] $x $y]
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set port_buffers 0
set moved_cells {}
set port_groups {}
if {[llength $off_pins]} {
  set port_groups [compact_groups $off_pins 6 100.0]
}
foreach group $port_groups {
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set best ""
  set best_distance 1e12
  dict for {name values} $sources {
    lassign $values loads source_x source_y
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {$loads < 7 && $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "port registers: no source for a group of [llength $group] near $x $y"
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_port_$port_buffers"]
  set net [odb::dbNet_create $block "clk_port_$port_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $best]
  [$buffer findITerm X] connect $net
  foreach entry $group {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
    lappend moved_cells [get_cells [[$iterm getInst] getName]]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set sources $best [lreplace [dict get $sources $best] 0 0 [expr {[lindex [dict get $sources $best] 0] + 1}]]
  incr port_buffers
}
puts [format "port registers more than 0.2 ns off the mean (%.3f ns): %d, new clock buffers %d" $mean \
  [llength $off_pins] $port_buffers]

# Clock pins that slew
# Sign-off allows 150 ps of clock slew at the sinks at the typical corner. A few leaf nets spread their loads far
# enough for 187 ps (0.28 ns at the slow corner) in final-t12-sdc, and a net of the port-register moves for 210 ps
# in eco-base1, where the check stood before those moves and took 0.19 ns at the slow corner. It now comes after
# every clock edit, and each clock net with a sink slewing over 0.15 ns at the slow corner gets a copy of its
# driver beside half of its loads. Grouping the loads by 8 within 50 um instead made 611 copies and broke hold on
# 37 endpoints in a trial, so the halving stays. The driver itself moves to the middle of the loads it keeps: a
# tree buffer 320 um from its last read flop left 247 ps at that pin in a trial on eco-base1. A buffer behind a
# clock gate stays where it is, since the gate (a size-1 cell) then drove the wire to it at 1.08 ns of slew and
# clocked its registers 0.5 ns late, which broke hold on 17 endpoints in a second trial.
set slow_clock_nets {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > 0.15} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[lsearch -exact $slow_clock_nets $net] < 0} {
      lappend slow_clock_nets $net
    }
  }
}
proc tree_driven {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal]} {
          return [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]
        }
      }
    }
  }
  return 0
}
set clock_copies 0
set drivers_moved 0
foreach net $slow_clock_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set movable [tree_driven $inst]
  if {[llength $loads] < 2} {
    if {!$movable} {
      continue
    }
    lassign [lindex $loads 0] iterm x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr drivers_moved
    continue
  }
  set groups [place_groups $loads [expr {([llength $loads] + 1) / 2}]]
  set sum_x 0
  set sum_y 0
  foreach load [lindex $groups 0] {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  if {$movable} {
    $inst setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
    $inst setPlacementStatus PLACED
    incr drivers_moved
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_slew_$clock_copies"]
  set copy_net [odb::dbNet_create $block "[$net getName]_slew_$clock_copies"]
  $copy_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach load [lindex $groups 1] {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength [lindex $groups 1]]}] [expr {$sum_y / [llength [lindex $groups 1]]}]
  $copy setPlacementStatus PLACED
  incr clock_copies
}
puts "clock nets split for slew: $clock_copies, drivers moved to their loads: $drivers_moved"

split_clock_fanout 8

# Hold after the moves
# The hold delay cells between the data inputs and the moved registers were sized for their late clock, and now
# cost setup (three sd2 cells on the m_spec_tready input took 1.1 ns and left -0.58 ns in a trial of this ECO).
# Each becomes a plain buf_1 in place, and hold is repaired again. Removing them instead broke the incremental
# global route (GRT-0703).
set hold_cells {}
if {[llength $moved_cells]} {
  set from_inputs {}
  foreach cell [get_fanout -from $inputs -flat -only_cells] {
    dict set from_inputs [get_full_name $cell] 1
  }
  set moved_inputs [get_pins -of_objects $moved_cells -filter "direction == input"]
  foreach cell [get_fanin -to $moved_inputs -flat -only_cells] {
    set name [get_full_name $cell]
    if {[string match hold* $name] && [string match sg13g2_dlygate* [get_property $cell ref_name]] &&
        [dict exists $from_inputs $name]} {
      lappend hold_cells $name
    }
  }
}
set plain_buffer [[ord::get_db] findMaster sg13g2_buf_1]
foreach name $hold_cells {
  [$block findInst $name] swapMaster $plain_buffer
}
puts "hold cells made plain buffers between the inputs and the moved registers: [llength $hold_cells]"

# Slew, hold and setup after the edits
repair_electrical
repair_hold $::env(FINAL_HOLD_MARGIN)
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffering -max_passes 200
buffer_sram_inputs 0.45

# The new buffers at the SRAM pins, and the repair's, get their diodes
macro_diodes antenna_eco

# Legal rows and the incremental route
global_connect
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
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas] && $round < 2} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}
set antenna_nets [check_antennas -report_file $reports/6_eco_antennas.txt]
step_done eco

# Decap, fill and the final views again
fill_rows $reports/6_eco_fill.txt
check_placement -verbose
global_connect
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
set out [open $reports/6_eco.txt w]
puts $out "port registers more than 0.2 ns off the mean: [llength $off_pins], new clock buffers $port_buffers"
puts $out "SRAM inputs buffered $sram_buffers"
puts $out "SRAM outputs buffered $output_buffers"
puts $out "router violations [drt::detailed_route_num_drvs]"
puts $out "antenna nets $antenna_nets"
puts $out "nets routed again $rerouted"
close $out
report_plan_utilization $reports/6_final_util.txt
step_done write
