# ECO on the extracted final database: SRAM inputs that a cell drives over a long new wire, setup, and hold to
# 60 ps
#
# The flow's last ECO repairs hold after its edits, and its hold cells are new nets, which have no extracted
# parasitics in that session. In drop3 it hung data inputs of capture buffers 2 and 3 on hold delay cells
# (sg13g2_dlygate4sd2_1) 340 to 460 um away, which the extraction after the ECO then read at up to 1.23 ns of slew
# against the SRAM pins' 0.595 ns, and in the base (trial gates-a) it left capture buffer 3's A_DIN[2] at +0.007 ns
# of hold at the fast corner where it had repaired to 60 ps. This stage reads the extracted final database, gives
# every such net, and every net over a slew limit, a buf_8 beside its driver, so that the driver keeps its short
# wire and the buffer drives the long one.
#
# The flow's final stage and ECO repair setup without buffering. In drop4 (placed at 5% overflow) that left the
# count read of the persistence unit 0.21 ns short at the slow corner, behind a chain of eight small buffers on
# the access address. Here setup is repaired with buffering as well, and hold again after it. The new and resized
# cells are legalised with every other cell held, and the nets whose pins changed or moved are routed again.
#
# Neither the flow nor the functional pass repairs hold in shift mode, where drop4's first scan register of chain 6
# missed hold from scan_in[6] by 0.176 ns at the fast corner. So the stage runs twice: in func mode as above, then,
# after an extraction, in shift mode for hold alone.
#
# BUILD_DIR is the folder that the result goes to; ECO_FROM is the folder whose 6_final database and SPEF it reads
# (the two are one for the base; the drop's ECO has a folder of its own); ECO_SDC names the mode's constraints, and
# ECO_PREFIX starts the names of its buffers, nets and reports.
source flow/setup.tcl
source flow/fill.tcl
set from $::env(ECO_FROM)
set mode [file rootname [file tail $::env(ECO_SDC)]]
set prefix $::env(ECO_PREFIX)
set_thread_count 8

# The port budgets follow the clock tree's latency, which the constraints take from the timing when they are read,
# so they are read after the extracted parasitics, as in the flow's final timing. Read ahead of them, they gave
# drop4's outputs 0.2 ns of hold miss that the final timing does not show.
read_timing
read_db $from/6_final.odb
# The diode pass finds its master in the database, so it is read after it
source flow/diodes.tcl
set_dont_use $dont_use_cells
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $from/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set threshold 0.45

# Setup is repaired to ECO_SETUP_MARGIN, 0.25 ns in both revisions. In the base, a 0.1 ns margin left the
# s_iq_tvalid path to the capture unit's gate register at 0.16 ns behind a buf_1 port buffer.
set setup_margin $::env(ECO_SETUP_MARGIN)

# Hold is repaired to 60 ps. With 30 ps, rel11b's drop signed off at +0.040 ns on a capture buffer's data input at
# the fast corner, under release 1.0's +0.043 ns.
set hold_margin 0.06

# Pins and places of every signal net, to find the nets that the ECO touches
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

report_stage 6_${prefix}_${mode}_before

# Nets with an SRAM input over the threshold at any corner, on the extracted parasitics
set slow_nets {}
foreach inst [$block getInsts] {
  if {$mode ne "func" || ![[$inst getMaster] isBlock]} {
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

# Nets with any pin over its slew limit. The flow's ECO sizes the cells of the nets that it splits without their
# parasitics, and in drop4 it left a buf_1 (fanout28860) driving eight loads at 2.96 ns against 2.51 ns.
if {$mode eq "func"} {
  report_check_types -max_slew -violators > $reports/6_${prefix}_slew.txt
  set handle [open $reports/6_${prefix}_slew.txt]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]} {
      dict lappend slow_nets [$net getName] "$name $slew"
    }
  }
  close $handle
}

remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_shapes]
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
    error "ECO: net $name has no driving cell"
  }
  lassign [$driver getAvgXY] found x y
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
  lappend lines "$name driven by $driver_name ([[[$driver getInst] getMaster] getName]): [join $pins {, }]"
  incr count
}
puts "SRAM input nets buffered at their driver: $count"
foreach line $lines {
  puts "  $line"
}

# The new buffers (insert_buffer appends a number to the names given)
set buffers {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}_buffer_* [$inst getName]] && ![dict exists $masters [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] != $count} {
  error "ECO: [llength $buffers] new buffers found for $count nets"
}

# Setup with buffering, then hold. The SRAM buffers stay as placed through setup repair. repair_hold stops with
# RSZ-3009 on a driver whose only load is a held cell, so they are released for it, and a hold cell it puts in
# front of a buffer sits on the driver's short net.
if {$mode eq "func"} {
  if {$count} {
    set_dont_touch [get_cells $buffers]
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
  if {$count} {
    unset_dont_touch [get_cells $buffers]
  }
}
repair_hold $hold_margin

# The new buffers at the SRAMs, and the repair's, get their diodes
lassign [macro_diodes antenna_${prefix}_$mode] input_diodes gate_diodes
set added 0
set resized 0
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    dict set moving $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    dict set moving $name 1
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts "setup and hold repair: $added cells added (SRAM buffers and diodes included), $resized resized, $removed removed"

# Only new and resized cells move: every other cell is held while the rows are legalised
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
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
detailed_route -output_drc $reports/6_${prefix}_${mode}_drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas] && $round < 2} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $reports/6_${prefix}_${mode}_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}

# Gates within 10% of a cumulative limit by the router's reading get a diode beside them, in up to three rounds.
# The shift pass is the last edit of either revision, so the check runs there alone.
set margin_diodes 0
set margin_left unchecked
for {set round 0} {$mode eq "shift"} {incr round} {
  set pins [marginal_pins $reports/6_${prefix}_${mode}_ratios.txt 0.9]
  set margin_left [llength $pins]
  if {!$margin_left || $round == 3} {
    break
  }
  global_route -start_incremental
  set diodes {}
  set number 0
  foreach entry $pins {
    set iterm [lindex $entry 2]
    while {[$block findInst antenna_margin_${prefix}_${mode}_$number] ne "NULL"} {
      incr number
    }
    lassign [$iterm getAvgXY] found x y
    add_diode antenna_margin_${prefix}_${mode}_$number [$iterm getNet] $x $y
    lappend diodes antenna_margin_${prefix}_${mode}_$number
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $diodes && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name $diodes {
    set wire [[[[$block findInst $name] findITerm A] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/6_${prefix}_${mode}_drc.rpt -droute_end_iter 64 -verbose 1
  incr margin_diodes [llength $diodes]
}
set antenna_nets [check_antennas -report_file $reports/6_${prefix}_${mode}_antennas.txt]
step_done $prefix

fill_rows $reports/6_${prefix}_${mode}_fill.txt
check_placement -verbose
global_connect
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
set out [open $reports/6_${prefix}_${mode}.txt w]
puts $out "SRAM input nets over $threshold ns buffered at their driver: $count"
foreach line $lines {
  puts $out "  $line"
}
puts $out "setup and hold repair: $added cells added (SRAM buffers and diodes included), $resized resized, $removed removed"
puts $out "antenna diodes added: $input_diodes at SRAM inputs, $gate_diodes at gates that SRAM outputs drive"
puts $out "nets routed again $rerouted"
puts $out "router violations [drt::detailed_route_num_drvs]"
puts $out "antenna diodes at gates within 10% of a limit: $margin_diodes, such gates left $margin_left"
puts $out "antenna nets $antenna_nets"
close $out
report_plan_utilization $reports/6_final_util.txt
step_done write
