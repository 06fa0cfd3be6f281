# Timing-driven global placement, scan chains, tie cells, port buffers, electrical repair and legalization
source flow/setup.tcl
source flow/scan.tcl
load_stage $build/2_pdn.odb
set_dont_use $dont_use_cells

# Tie cells shared by their nearest loads, at most limit to a cell. Tie nets that reach a port keep their own cell.
proc share_ties {master_name port limit} {
  set block [ord::get_db_block]
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    lappend ties $inst
  }
  set master [[ord::get_db] findMaster $master_name]
  set claimed {}
  foreach group [place_groups $loads $limit] {
    set net ""
    foreach load $group {
      set candidate [[lindex $load 0] getNet]
      if {![dict exists $claimed $candidate]} {
        set net $candidate
        break
      }
    }
    if {$net eq ""} {
      set tie [odb::dbInst_create $block $master "tie_[llength $ties]_$master_name"]
      set net [odb::dbNet_create $block "tie_[llength $ties]_$port"]
      [$tie findITerm $port] connect $net
      lappend ties $tie
    }
    dict set claimed $net 1
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      incr sum_x $x
      incr sum_y $y
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $master} {
        set tie [$iterm getInst]
      }
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
  }

  # Cells left without a load go
  set removed 0
  foreach inst $ties {
    set net [[$inst findITerm $port] getNet]
    if {[llength [$net getITerms]] < 2} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "$master_name: [llength $loads] loads on [dict size $claimed] cells, $removed removed"
}

# Channel mouths
# Every net that leaves an SRAM channel turns at its open end, and cells there take the tracks it needs (one
# gcell at the gap between the persistence columns overflowed). Global placement keeps the last 40 um of
# each channel end free. The blockages go once it is done.
source flow/plan.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
plan_layout [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]
set mouth 40.0
set mouths {}
set blockages {}
foreach {name box} $channels {
  lassign $box x1 y1 x2 y2
  if {[string match capture_* $name]} {
    lappend mouths [list [expr {$x2 - $mouth}] $y1 $x2 $y2]
  } else {
    set gap_left [expr {$x1 + [lindex $dual 0]}]
    set gap_right [expr {$x2 - [lindex $dual 0]}]
    lappend mouths [list $x1 $y1 [expr {$x1 + $mouth}] $y2]
    lappend mouths [list [expr {$gap_left - $mouth}] $y1 [expr {$gap_right + $mouth}] $y2]
  }
}
foreach box $mouths {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {[$core xMin] + round($x1 * $units)}] \
    [expr {[$core yMin] + round($y1 * $units)}] [expr {[$core xMin] + round($x2 * $units)}] \
    [expr {[$core yMin] + round($y2 * $units)}]]
  $blockage setSoft
  lappend blockages $blockage
}

# Global placement
# The target density leaves the main region below 70% in every bin, so that the tree, repair and the
# routing of the SRAM pins still fit.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
step_done global_placement

# Scan chains by placement, then tie cells. The constraints are read again for the lockup latch.
stitch_scan_chains $build/scan_chains.json
share_ties sg13g2_tiehi L_HI 8
share_ties sg13g2_tielo L_LO 8
read_sdc $::env(FLOW_SDC)
step_done scan_chains

# Port buffers and electrical repair
estimate_parasitics -placement
repair_electrical 1
step_done repair_design

# Legal rows
detailed_placement
check_placement -verbose
global_connect
step_done detailed_placement

# Timing at placement, per clock, at the slow corner
estimate_parasitics -placement
set timing [open $reports/3_place_timing.txt w]
foreach clock {clk_core hclk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $timing [format "%-10s setup WNS %s ns" $clock $slack]
}
puts $timing [format "%-10s setup WNS %s ns, TNS %s ns" all [sta::format_time [sta::worst_slack_cmd max] 3] \
  [sta::format_time [sta::total_negative_slack_cmd max] 3]]
close $timing
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $reports/3_place_paths.txt
report_design_area
report_plan_utilization $reports/3_place_util.txt

save_stage 3_place
