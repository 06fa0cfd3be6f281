# Placement of the drop: the base's placement script, with global placement taken on to 5% overflow and the
# densest main-region bins spread after legalization

# At the placer's default stop of 10% overflow, the drop's main region (56.8% of its rows) kept clusters of scan
# flops at up to 72.8% in one 40 x 37 um bin, above the floorplan check's 72% (design review DR4). The target
# density is no lever here, since the placer raises any target under 0.60 to 0.60 in this outline.
rename global_placement flow_global_placement
proc global_placement {args} {
  flow_global_placement {*}$args -overflow 0.05
}

# Even at 5% the placer leaves a few flop clusters in the main region near 72%, and where they fall moves with any
# change of the netlist. After legalization, the cells of each main-region bin over the spread limit get padding
# on both sides and are legalized again, which pushes the cluster's edge into the bins around it. The bins are the
# floorplan check's (about 84 sites by 10 rows).
rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  flow_detailed_placement {*}$args
  for {set round 1} {$round <= $::spread_rounds} {incr round} {
    set dense [dense_bin_cells $::spread_limit]
    if {![llength $dense]} {
      break
    }
    puts [format "spread round %d: %d cells in bins over %.0f%% get %d sites of padding" $round [llength $dense] \
      [expr {100.0 * $::spread_limit}] $::spread_padding]
    set_placement_padding -instances $dense -left $::spread_padding -right $::spread_padding
    flow_detailed_placement {*}$args
    set_placement_padding -instances $dense -left 0 -right 0
  }
}
set spread_limit 0.69
set spread_padding 2
set spread_rounds 3

proc dense_bin_cells {limit} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set columns [expr {max(1, int(round([$core dx] / (84.0 * [$site getWidth]))))}]
  set bin_rows [expr {max(1, int(round([$core dy] / (10.0 * [$site getHeight]))))}]
  set bin_width [expr {double([$core dx]) / $columns}]
  set bin_height [expr {double([$core dy]) / $bin_rows}]
  set main_floor [expr {$::main_floor * $units}]

  # Row area and cell area by bin, as the check counts them, and the movable cells by the bin of their centre
  array set placeable {}
  array set used {}
  array set members {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set column [expr {int(([$box xMin] - [$core xMin]) / $bin_width)}]
    set last [expr {min($columns - 1, int(([$box xMax] - [$core xMin] - 1) / $bin_width))}]
    set bin_row [expr {int(([$box yMin] - [$core yMin]) / $bin_height)}]
    for {} {$column <= $last} {incr column} {
      set x0 [expr {max([$box xMin], [$core xMin] + $column * $bin_width)}]
      set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin_width)}]
      set key $column,$bin_row
      set placeable($key) [expr {([info exists placeable($key)] ? $placeable($key) : 0.0) + ($x1 - $x0) * [$box dy]}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {int(([$box xMin] - [$core xMin]) / $bin_width)}]
    set last [expr {min($columns - 1, int(([$box xMax] - [$core xMin] - 1) / $bin_width))}]
    set bin_row [expr {int(([$box yMin] - [$core yMin]) / $bin_height)}]
    for {set column $first} {$column <= $last} {incr column} {
      set x0 [expr {max([$box xMin], [$core xMin] + $column * $bin_width)}]
      set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin_width)}]
      set key $column,$bin_row
      set used($key) [expr {([info exists used($key)] ? $used($key) : 0.0) + ($x1 - $x0) * [$box getDY]}]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
      set column [expr {int((([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $bin_width)}]
      lappend members($column,$bin_row) $inst
    }
  }

  set dense {}
  foreach key [array names used] {
    lassign [split $key ,] column bin_row
    if {[$core yMin] + $bin_row * $bin_height < [$core yMin] + $main_floor || ![info exists placeable($key)]} {
      continue
    }
    if {$used($key) > $limit * $placeable($key) && [info exists members($key)]} {
      foreach inst $members($key) {
        lappend dense {*}[get_cells [$inst getName]]
      }
    }
  }
  return $dense
}

source flow/place.tcl
