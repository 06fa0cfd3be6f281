# Drop revision: ECO on the flow's final database for SRAM inputs that a cell drives over a long new wire
#
# The flow's last ECO repairs hold after its edits, and its hold cells are new nets, which have no extracted
# parasitics in that session. In drop3 it hung data inputs of capture buffers 2 and 3 on hold delay cells
# (sg13g2_dlygate4sd2_1) 340 to 460 um away, which the extraction after the ECO then read at up to 1.23 ns of slew
# against the SRAM pins' 0.595 ns. This stage reads the extracted final database, gives every such net a buf_8
# beside its driver, so that the driver keeps its short wire and the buffer drives the long one, and routes the
# touched nets again. Every other cell stays where it is.
#
# BUILD_DIR is the ECO's own folder; ECO_FROM is the flow's build folder, whose 6_final database and SPEF it reads.
source flow/setup.tcl
set from $::env(ECO_FROM)
load_stage $from/6_final.odb 1 1
set_thread_count 8
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $from/6_final_$corner.spef
}
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set threshold 0.45

report_stage 6_drop_eco_before

# Nets with an SRAM input over the threshold at any corner, on the extracted parasitics
set slow_nets {}
foreach inst [$block getInsts] {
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
      set net [$iterm getNet]
      dict lappend slow_nets [$net getName] [format "%s %.3f" [get_full_name $pin] $slew]
    }
  }
}

remove_fillers
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
global_route -start_incremental

# A buf_8 beside the driver of each such net takes all of its loads
set count 0
set lines {}
dict for {name pins} $slow_nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "drop ECO: net $name has no driving cell"
  }
  lassign [$driver getAvgXY] found x y
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name drop_eco_buffer_$count -net_name drop_eco_net_$count
  lappend lines "$name driven by $driver_name ([[[$driver getInst] getMaster] getName]): [join $pins {, }]"
  incr count
}
puts "SRAM input nets buffered at their driver: $count"
foreach line $lines {
  puts "  $line"
}

# The new buffers (insert_buffer appends a number to the names given) and the nets on both sides of them
set buffers {}
set touched {}
foreach inst [$block getInsts] {
  if {[string match drop_eco_buffer_* [$inst getName]]} {
    lappend buffers [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
if {[llength $buffers] != $count} {
  error "drop ECO: [llength $buffers] new buffers found for $count nets"
}

# Only the new buffers move: every other cell is held while the rows are legalised
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $buffers && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_drop_eco_drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas] && $round < 2} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $reports/6_drop_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}
set antenna_nets [check_antennas -report_file $reports/6_drop_eco_antennas.txt]
step_done drop_eco

filler_placement $fill_cells
check_placement -verbose
global_connect
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
set out [open $reports/6_drop_eco.txt w]
puts $out "SRAM input nets over $threshold ns buffered at their driver: $count"
foreach line $lines {
  puts $out "  $line"
}
puts $out "router violations [drt::detailed_route_num_drvs]"
puts $out "antenna nets $antenna_nets"
close $out
report_plan_utilization $reports/6_final_util.txt
step_done write
