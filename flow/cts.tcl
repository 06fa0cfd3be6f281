# Clock trees for clk_core and hclk, then setup and hold repair at both corners
source flow/setup.tcl
source flow/eco.tcl
load_stage $build/3_place.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Clock gates
# A gate with many registers gets a tree of its own, which the tree builder balances against the free branches
# only coarsely (register arrivals spread over 1.1 ns at the slow corner). Each gate is cloned instead, one copy
# beside every group of at most 8 of its registers within 150 um, and the copies are leaves of the main tree.
# The gate is a size-1 cell whose output would slew about 0.2 ns into eight clock pins, so each copy drives its
# group through a buf_8 placed with it. The tree builder is given the root nets alone and builds nothing below a
# copy. Groups by count alone reached across the die for scattered registers (a buf_4 with four loads slewed
# 204 ps at the typical corner in eco-base1), hence the bound on their span. Release 1.0 took 60 um with a
# buf_4, which left about 1,000 copies with one or two registers; 150 um with a buf_8 halves the copies and
# stays under 70 ps at the typical corner.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gate_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set gate_span 150
set gates [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $gate_master ? $inst : [continue]}}]
set clones 0
set copy_buffers {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set copy $gate
  foreach group [compact_groups $sinks 8 $gate_span] {
    if {$copy eq ""} {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$clones"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$output getName]_clone_$clones"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      incr clones
    }
    set buffer [odb::dbInst_create $block $gate_buffer "[$copy getName]_buffer"]
    dict set copy_buffers [$buffer getName] 1
    set net [odb::dbNet_create $block "[[[$copy findITerm GCLK] getNet] getName]_buffered"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$copy findITerm GCLK] getNet]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    foreach inst [list $copy $buffer] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set copy ""
  }
}
puts "clock gates: [llength $gates], clones: $clones"
global_connect
detailed_placement
step_done clock_gates

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers. They leave
# the clock net here and hang on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      dict lappend sram_pins $inst [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# Tree
# Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters hold 8 sinks at most. The tree
# builder takes the gate copies for macros, which it clusters by 4 over the whole core unless told otherwise, so
# they get the registers' clustering.
# Buffers every 200 um took the path from the port to a leaf from 13 buffers to 9 and the median register
# arrival at the slow corner from 3.28 to 2.93 ns; every 300 um left the port registers at the far ends 0.9 ns late.
clock_tree_synthesis -clk_nets {clk_core hclk} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -apply_ndr none -repair_clock_nets
step_done clock_tree_synthesis

# Far sinks
# The groups of the gate copies are bounded by their span already, so they are left out here, since a wide
# group would otherwise get a second buffer level on its outer registers.
# The tree builder's branch buffers also drive the sinks that no leaf cluster took, wherever these lie: in
# eco-base2 the branch buffers at y = 538 um, above persistence bank 5, clocked read flops of that bank 320 um
# below them (nets of 430 to 570 um), and after the ECO split one such pin slewed 247 ps at the typical corner
# against 150. Every sink of a buffer that lies more than 80 um from it is given a leaf buffer of its own, by
# groups of at most 8 within 60 um, placed among them and fed from the same net: these sinks then sit one
# buffer down, as the clustered sinks do.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set units [$block getDbUnitsPerMicron]
set far_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[dict exists $copy_buffers [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 80 * $units} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far]} {
    lappend far_groups $net $far
  }
}
set far_buffers 0
set far_sinks 0
foreach {net far} $far_groups {
  foreach group [compact_groups $far 8 60.0] {
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_far_$far_buffers"]
    set far_net [odb::dbNet_create $block "clk_far_$far_buffers"]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $far_net
      incr sum_x $x
      incr sum_y $y
      incr far_sinks
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr far_buffers
  }
}
puts "far sinks: $far_sinks on [expr {[llength $far_groups] / 2}] nets, new leaf buffers $far_buffers"
step_done far_sinks

# Clock net of a tree buffer's input, followed up through buffers to the port; empty behind a clock gate
proc tree_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return ""
      }
      return [tree_root [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# Leaf buffers of the ungated trees: buffers that drive register clock pins, by clock port
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {!$sinks} {
    continue
  }
  set root [tree_root $input]
  if {$root ne ""} {
    dict lappend leaves $root [list $inst {*}[$inst getLocation]]
  }
}

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
step_done constraints

# Each SRAM gets a buffer of the leaf kind, driven from the tree net nearest to it whose arrival leaves the SRAM
# clocked 0.3 ns ahead of the registers' mean at the slow corner. The read data then has that much more time,
# and the SRAMs' long input hold (up to 0.85 ns) needs fewer delay cells. The buffer is taken as 0.25 ns.
set sram_target [expr {[mean_clock_arrival clk_core slow] - 0.3 - 0.25}]
proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set pin [get_pins -quiet "[$inst getName]/X"]
      return [list $inst [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : 1e9}]]
    }
  }
  return [list "" 0.0]
}
set sram_buffers 0
set out [open $reports/4_cts_sram_clocks.txt w]
dict for {inst pins} $sram_pins {
  lassign [lindex $pins 0] first_pin root
  lassign [$first_pin getAvgXY] found pin_x pin_y
  set ranked {}
  foreach leaf [dict get $leaves $root] {
    lassign $leaf leaf_inst x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf_inst]
  }
  set parent ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set master [[lindex $entry 1] getMaster]
    set net [[[lindex $entry 1] findITerm A] getNet]
    while {$net ne "NULL"} {
      lassign [driver_arrival $net] driver arrival
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      if {$arrival <= $sram_target} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && $arrival <= $sram_target && [llength [$net getITerms]] < 8} {
      set parent $net
      break
    }
  }
  if {$parent eq ""} {
    error "cts: no tree net near [$inst getName] has the arrival and a load to spare"
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$sram_buffers"]
  set net [odb::dbNet_create $block "clk_sram_$sram_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts $out [format "%-50s from %-28s %.3f ns" [$inst getName] [$driver getName] $arrival]
  incr sram_buffers
}
close $out
puts "SRAM clock buffers: $sram_buffers"
global_connect
detailed_placement
estimate_parasitics -placement
report_stage 4_cts_tree
report_clock_skew -setup > $reports/4_cts_skew.txt
step_done sram_clocks

# Late leaves
# A few leaf buffers and gate copies lie far out on their branch and clock their registers up to 0.7 ns after
# the median, beyond the 300 ps that sign-off allows registers on port paths. Each leaf whose registers arrive
# more than 0.15 ns late moves up its branch, to the nearest net that arrives earlier by that much and has a
# load to spare. Arrivals are the slow corner's late ones. A move up a long branch can overshoot by far (in
# release2's drop, leaves 0.18 to 0.23 ns late went 0.70 ns up and became the earliest registers), so a leaf
# moves only to a net at most 0.15 ns earlier than it needs. In the base, that bound moved 40 leaves and left hold
# at -0.205 ns before repair, where no bound moved 51 and left -0.688 ns.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
set arrivals {}
set by_leaf {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [get_property [lindex [get_property $pin clocks] 0] name] ne "clk_core"} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    continue
  }
  lappend arrivals $arrival
  dict lappend by_leaf [get_full_name [get_cells -of_objects $driver]] $arrival
}
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
set overshoot 0.15
set moved 0
set out [open $reports/4_cts_late_leaves.txt w]
puts $out [format "register median %.3f ns" $median]
dict for {name values} $by_leaf {
  set late [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $median}]
  set leaf [$block findInst [escaped $name]]
  if {$late < 0.15 || $leaf eq "NULL"} {
    continue
  }
  set input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}}] 0]
  if {$input eq ""} {
    continue
  }
  lassign [driver_arrival [$input getNet]] driver start
  set net [$input getNet]
  set target ""
  while {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    lassign [driver_arrival $net] driver arrival
    if {$driver eq "" || $arrival > 1e8} {
      break
    }
    if {$start - $arrival >= $late - 0.05 && [llength [$net getITerms]] < 8} {
      if {$start - $arrival <= $late + $overshoot} {
        set target $net
      }
      break
    }
  }
  if {$target eq ""} {
    puts $out [format "%-60s %.3f ns late, no net found" $name $late]
    continue
  }
  $input disconnect
  $input connect $target
  puts $out [format "%-60s %.3f ns late, moved up %.3f ns" $name $late [expr {$start - $arrival}]]
  incr moved
}
close $out
puts "late leaves moved: $moved"
estimate_parasitics -placement
report_stage 4_cts_leaves
step_done late_leaves

# Timing repair at both corners. Routes around the SRAM stacks run far longer than placement estimates, and a
# small gate on one of them took 2 ns at global route, so nets over 500 um get repeaters here already (at global
# route every repeater reroutes its net, which took too long).
repair_electrical
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
step_done repair_setup
repair_hold $::env(HOLD_MARGIN)
step_done repair_hold

# Fanout of the clock nets and slew of the tie nets
split_clock_fanout 8
split_slow_ties 0.3
step_done fanout_and_ties

# Legal rows
detailed_placement
check_placement -verbose
global_connect
step_done detailed_placement

estimate_parasitics -placement
report_stage 4_cts
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  >> $reports/4_cts_paths.txt

save_stage 4_cts
