# Spare cells for metal-only changes. Each group is one row piece of gates, buffers and two scan-type flops,
# every input tied through tie cells of its own and every output left open. The groups sit at fixed sites, so
# that placement, the tree and repair work around them and both revisions have them in the same places.
# The flops stay on the free-running core clock, because a flop with a tied clock is an unclocked register to
# timing, and a fix that needs a flop needs a clock. They cost the tree 38 sinks.

# Group contents: tie cell, then the cells that it holds, left to right. A tie cell drives at most 8 inputs,
# the kit's fanout limit.
set spare_layout {
  {sg13g2_tielo L_LO {sg13g2_nand2_1 4 {A B}}}
  {sg13g2_tielo L_LO {sg13g2_nor2_1 4 {A B}}}
  {sg13g2_tielo L_LO {sg13g2_inv_1 4 {A} sg13g2_buf_2 2 {A}}}
  {sg13g2_tielo L_LO {sg13g2_a21oi_1 2 {A1 A2 B1}}}
  {sg13g2_tielo L_LO {sg13g2_o21ai_1 2 {A1 A2 B1}}}
  {sg13g2_tielo L_LO {sg13g2_mux2_1 2 {A0 A1 S}}}
  {sg13g2_tielo L_LO {sg13g2_sdfrbpq_1 2 {D SCD SCE}}}
  {sg13g2_tiehi L_HI {sg13g2_sdfrbpq_1 0 {RESET_B}}}
}

# Group places in core coordinates (um), by the data flow. The main region gets a grid of five by two above
# the FFT delays and under the densest rows, then one group goes beside the trigger and stream pins, one in each
# SRAM channel column and two in the strip beside the capture read side.
proc spare_sites {core_width core_height} {
  global channels strip main_floor dual
  set sites {}
  set main_height [expr {$core_height - $main_floor}]
  foreach {row fraction} {0 0.12 1 0.5} {
    foreach column {0 1 2 3 4} {
      lappend sites main_[expr {5 * $row + $column}] \
        [list [expr {$core_width * (0.1 + 0.2 * $column)}] [expr {$main_floor + $main_height * $fraction}]]
    }
  }
  lappend sites east_0 [list [expr {$core_width - 100.0}] [expr {$main_floor + 0.35 * $main_height}]]
  foreach {name box} $channels {
    lassign $box x1 y1 x2 y2
    set middle [expr {($y1 + $y2) / 2}]
    if {[string match capture_* $name]} {
      lappend sites [string map {_channel ""} $name] [list [expr {$x1 + 0.35 * ($x2 - $x1)}] $middle]
    } else {
      set index [string index $name end]
      set width [lindex $dual 0]
      lappend sites persistence_[expr {2 * $index}] [list [expr {$x1 + 0.5 * $width - 47.0}] $middle]
      lappend sites persistence_[expr {2 * $index + 1}] [list [expr {$x2 - 0.5 * $width - 47.0}] $middle]
    }
  }
  lassign $strip strip_left strip_right
  set strip_x [expr {($strip_left + $strip_right) / 2 - 47.0}]
  lappend sites strip_0 [list $strip_x 300.0] strip_1 [list $strip_x 560.0]
  return $sites
}

# Every group on the nearest row piece that holds it whole, starting at the planned x on the site grid
proc place_spares {core_width core_height} {
  global spare_layout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clock [[$block findBTerm clk_core] getNet]

  set width 0
  foreach tie $spare_layout {
    lassign $tie tie_master tie_pin cells
    incr width [[$db findMaster $tie_master] getWidth]
    foreach {master count pins} $cells {
      incr width [expr {$count * [[$db findMaster $master] getWidth]}]
    }
  }

  set placed 0
  foreach {group site} [spare_sites $core_width $core_height] {
    lassign $site x y
    set x [expr {[$core xMin] + round($x * $units)}]
    set y [expr {[$core yMin] + round($y * $units)}]
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set step [[$row getSite] getWidth]
      set left [expr {[$box xMin] + (max($x, [$box xMin]) - [$box xMin]) / $step * $step}]
      if {$left + $width > [$box xMax]} {
        set left [expr {[$box xMin] + ([$box xMax] - $width - [$box xMin]) / $step * $step}]
      }
      if {$left < [$box xMin]} {
        continue
      }
      set distance [expr {abs([$box yMin] - $y) + abs($left - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $left]
      }
    }
    if {$best eq ""} {
      error "spares: no row piece holds group $group"
    }
    lassign $best distance row left
    set orient [$row getOrient]
    set bottom [[$row getBBox] yMin]
    set origin $left

    set row_cells {}
    set nets {}
    set flops {}
    set kinds {}
    set count 0
    foreach tie $spare_layout {
      lassign $tie tie_master tie_pin cells
      set net [odb::dbNet_create $block spare_${group}_[expr {$tie_pin eq "L_HI" ? "high" : "low"}]_$count]
      lappend nets $net
      set cell [odb::dbInst_create $block [$db findMaster $tie_master] spare_${group}_tie_$count]
      [$cell findITerm $tie_pin] connect $net
      lappend row_cells $cell
      incr count
      foreach {master number pins} $cells {
        # A count of 0 ties these pins of the group's flops
        if {$number == 0} {
          foreach flop $flops {
            foreach pin $pins {
              [$flop findITerm $pin] connect $net
            }
          }
          continue
        }
        set kind [string map {sg13g2_ ""} $master]
        for {set index 0} {$index < $number} {incr index} {
          dict incr kinds $kind
          set cell [odb::dbInst_create $block [$db findMaster $master] \
            spare_${group}_${kind}_[expr {[dict get $kinds $kind] - 1}]]
          foreach pin $pins {
            [$cell findITerm $pin] connect $net
          }
          if {[string match *sdf* $master]} {
            [$cell findITerm CLK] connect $clock
            lappend flops $cell
          }
          lappend row_cells $cell
        }
      }
    }

    foreach cell $row_cells {
      $cell setOrient $orient
      $cell setLocation $left $bottom
      $cell setPlacementStatus FIRM
      # The tree builder cannot connect a sink that is dont_touch
      $cell setDoNotTouch [expr {$cell ni $flops}]
      incr left [[$cell getMaster] getWidth]
      incr placed
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }
    puts [format "spares: group %-14s %2d cells at (%.2f, %.2f) in row %s" $group [llength $row_cells] \
      [expr {double($origin - [$core xMin]) / $units}] [expr {double($bottom - [$core yMin]) / $units}] [$row getName]]
  }
  return $placed
}
