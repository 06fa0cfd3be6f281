# Libraries, corners and parasitics for every OpenROAD stage
source flow/config.tcl
set_thread_count $threads

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Physical views
proc read_physical {} {
  global tech_lef cell_lef
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [macro_lefs] {
    read_lef $lef
  }
}

# Timing views, slow for setup and fast for hold
proc read_timing {} {
  global cell_lib
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib [macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire parasitics and routing layers, after the design is loaded. The platform's values are nominal. Sign-off
# extracts with 12% more capacitance at the slow corner and 12% less at the fast one, so each corner gets the
# same spread here.
set wire_cap_scale {slow 1.12 fast 0.88}

# The platform's Metal5 capacitance is less than half of what extraction finds on this block, where Metal5 runs
# as dense buses along the SRAM channels (0.212 fF/um extracted against 0.096 estimated at the slow corner on the
# long nets of route-t12-count). Global route then passed nets at half their capacitance, and setup fell by 3 ns
# after detailed routing. Metal3 to Metal5 take the values fitted to that extraction, before the corner spread.
set layer_capacitance {Metal3 1.59e-4 Metal4 1.85e-4 Metal5 1.9e-4}

proc set_parasitics {} {
  global wire_cap_scale layer_capacitance
  set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  source $rc_file
  set handle [open $rc_file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    dict for {corner scale} $wire_cap_scale {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
        if {[dict exists $layer_capacitance $layer]} {
          set farads [dict get $layer_capacitance $layer]
        }
        set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
        set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$farads * $scale}]
      }
    }
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um up), counted from the core's corner
proc make_layer_tracks {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_x [expr {double([$core xMin]) / $units}]
  set core_y [expr {double([$core yMin]) / $units}]
  set x_offset [expr {round(1000 * ($core_x - 0.48 * floor($core_x / 0.48 + 1e-6))) / 1000.0}]
  set y_offset [expr {round(1000 * ($core_y - 0.42 * floor($core_y / 0.42 + 1e-6))) / 1000.0}]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset $x_offset -y_offset $y_offset
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# A stage that starts from the previous database, with the flow's constraints if it times the design. Once the
# tree is built, the SDC counts the port budgets from the registers' mean clock arrival.
proc load_stage {odb {timed 1} {built 0}} {
  if {$timed} {
    read_timing
  }
  read_db $odb
  if {$timed} {
    set_parasitics
    if {$built} {
      set ::clock_tree_built 1
    }
    read_sdc $::env(FLOW_SDC)
    if {$built} {
      set_propagated_clock [all_clocks]
    }
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Utilization as the floorplan counts it: standard cells (fill, decap and taps aside) over the core area
# that the macros leave
proc utilization_figures {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  return [dict create core_area $core_area macro_area $macro_area cell_area $cell_area cells $cells \
    utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}

proc report_plan_utilization {file} {
  set figures [utilization_figures]
  set out [open $file w]
  dict for {key value} $figures {
    puts $out [format "%-12s %.2f" $key $value]
  }
  close $out
  puts [format "utilization %.1f%% (%d cells, %.0f um2 over %.0f um2)" [dict get $figures utilization] \
    [dict get $figures cells] [dict get $figures cell_area] \
    [expr {[dict get $figures core_area] - [dict get $figures macro_area]}]]
}

# Groups of at most limit items {object x y} that lie together, by recursive bisection across the longer side
proc place_groups {items limit} {
  set parts [expr {([llength $items] + $limit - 1) / $limit}]
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set split [expr {round(double([llength $items]) * ($parts / 2) / $parts)}]
  return [concat [place_groups [lrange $sorted 0 [expr {$split - 1}]] $limit] \
    [place_groups [lrange $sorted $split end] $limit]]
}

# Groups of at most limit items {object x y}, split further until each spans at most span um across and up
proc compact_groups {items limit span} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach group [place_groups $items $limit] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$extent > $span && [llength $group] > 1} {
      lappend groups {*}[compact_groups $group [expr {([llength $group] + 1) / 2}] $span]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# Elapsed time of each step, for the run record
set step_start [clock milliseconds]
proc step_done {label} {
  global step_start
  set now [clock milliseconds]
  puts [format "step %-24s %7.1f s" $label [expr {($now - $step_start) / 1000.0}]]
  set step_start $now
}

# Scan enable and test mode are held by case analysis in either mode, so port buffering and electrical repair
# would pass their nets by. They are released for the repair only (the flow's SDC holds them at 0).
# The SRAM inputs allow 0.595 ns of slew and their outputs 64 fF, and routes round the SRAM stacks later add to
# both (0.601 ns at one data input of eco-t12-count). Repair therefore aims 20% under every slew limit and 15%
# under every capacitance limit. The cells' own limits (2.5 ns, 300 fF) are far from what the nets need.
proc repair_electrical {{buffer_inputs 0}} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  if {$buffer_inputs} {
    buffer_ports
  }
  repair_design -slew_margin 20 -cap_margin 15
  set_case_analysis 0 $ports
}

# Hold repair may use the two shorter delay cells, which are kept out of everything else. The SRAM inputs need
# up to 0.85 ns of hold, which sd1 alone could not reach. The longest (sd3, 1 ns at the slow corner) landed on
# shared input paths and cost more setup than the hold it bought.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

proc repair_hold {margin} {
  global delay_cells
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20
  set_dont_use $delay_cells
}

# Slack and area of a stage at both corners, in ns and um2, to its report and the log
proc report_stage {name} {
  global reports
  set out [open $reports/${name}.txt w]
  foreach corner {slow fast} {
    set line [format "%-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
    puts $out $line
    puts $line
  }
  set figures [utilization_figures]
  set line [format "cells %d, cell area %.0f um2, utilization %.1f%%" [dict get $figures cells] \
    [dict get $figures cell_area] [dict get $figures utilization]]
  puts $out $line
  puts $line
  close $out
}
