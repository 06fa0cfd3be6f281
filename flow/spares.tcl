# Spare cells for metal-only changes. Each group holds gates, buffers and two scan-type flops, every input tied
# through tie cells of its own and every output left open. The groups sit at fixed sites, so that placement, the
# tree and repair work around them and both revisions have them in the same places.
# The flops stay on the free-running core clock, because a flop with a tied clock is an unclocked register to
# timing, and a fix that needs a flop needs a clock. They cost the tree 38 sinks.

# A group is eight pieces, each with its own tie cells (at most 8 inputs on one, the kit's fanout limit): the
# cells of a piece with the pins tied low, then those tied high.
set spare_layout {
  {{sg13g2_nand2_1 4 {A B} {}}}
  {{sg13g2_nor2_1 4 {A B} {}}}
  {{sg13g2_inv_1 4 {A} {}} {sg13g2_buf_2 2 {A} {}}}
  {{sg13g2_a21oi_1 2 {A1 A2 B1} {}}}
  {{sg13g2_o21ai_1 2 {A1 A2 B1} {}}}
  {{sg13g2_mux2_1 2 {A0 A1 S} {}}}
  {{sg13g2_sdfrbpq_1 1 {D SCD SCE} {RESET_B}}}
  {{sg13g2_sdfrbpq_1 1 {D SCD SCE} {RESET_B}}}
}

# The pieces of a group stand four in a row, about one density bin (84 sites by 10 rows) apart. A whole group
# on one row piece of 94 um raised the drop's densest main-region bin over the bar of 72% (run record "Spare cells
# and antenna diodes").
set piece_columns 4
set piece_pitch_x 40.32
set piece_pitch_y 37.8

# Group places in core coordinates (um), by the data flow. The main region gets a grid of five by two in its
# lower third, right above the FFT delays, where the drop's placement is lightest. Its upper rows hold the drop's
# densest bins, and spares there pushed them over 72%. One group goes beside the trigger and stream pins, one in
# each SRAM channel column and two in the strip beside the capture read side.
proc spare_sites {core_width core_height} {
  global channels strip main_floor dual piece_columns piece_pitch_x
  set span [expr {$piece_columns * $piece_pitch_x}]
  set sites {}
  set main_height [expr {$core_height - $main_floor}]
  foreach {row fraction} {0 0.02 1 0.22} {
    foreach column {0 1 2 3 4} {
      lappend sites main_[expr {5 * $row + $column}] [list [expr {$core_width * (0.1 + 0.2 * $column) - $span / 2}] \
        [expr {$main_floor + $main_height * $fraction}]]
    }
  }
  lappend sites east_0 [list [expr {$core_width - $span}] [expr {$main_floor + 0.55 * $main_height}]]
  foreach {name box} $channels {
    lassign $box x1 y1 x2 y2
    if {[string match capture_* $name]} {
      lappend sites [string map {_channel ""} $name] [list [expr {$x1 + 0.4 * ($x2 - $x1) - $span / 2}] $y1]
    } else {
      set index [string index $name end]
      set width [lindex $dual 0]
      lappend sites persistence_[expr {2 * $index}] [list [expr {$x1 + 0.5 * ($width - $span)}] $y1]
      lappend sites persistence_[expr {2 * $index + 1}] [list [expr {$x2 - 0.5 * ($width + $span)}] $y1]
    }
  }
  lassign $strip strip_left strip_right
  set strip_x [expr {($strip_left + $strip_right - $span) / 2}]
  lappend sites strip_0 [list $strip_x 300.0] strip_1 [list $strip_x 560.0]
  return $sites
}

# Lower-left corner and row of the row piece nearest to (x, y) that holds a width whole, in database units
proc spare_slot {x y width} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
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
      set best [list $distance $left $row]
    }
  }
  return [lrange $best 1 2]
}

proc place_spares {core_width core_height} {
  global spare_layout piece_columns piece_pitch_x piece_pitch_y
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clock [[$block findBTerm clk_core] getNet]
  set placed {}

  foreach {group site} [spare_sites $core_width $core_height] {
    lassign $site group_x group_y
    set kinds {}
    set ties 0
    set nets {}
    set cells {}
    foreach piece $spare_layout index [lsearch -all $spare_layout *] {

      # Cells with their tie nets, tie cells first
      set members {}
      foreach level {low high} pin {L_LO L_HI} master {sg13g2_tielo sg13g2_tiehi} column {2 3} {
        set net ""
        foreach entry $piece {
          if {![llength [lindex $entry $column]]} {
            continue
          }
          if {$net eq ""} {
            set net [odb::dbNet_create $block spare_${group}_${level}_$ties]
            lappend nets $net
            set tie [odb::dbInst_create $block [$db findMaster $master] spare_${group}_tie_$ties]
            [$tie findITerm $pin] connect $net
            lappend members $tie
            incr ties
          }
        }
        set tie_net($level) $net
      }
      foreach entry $piece {
        lassign $entry master count low high
        set kind [string map {sg13g2_ ""} $master]
        for {set number 0} {$number < $count} {incr number} {
          dict incr kinds $kind
          set cell [odb::dbInst_create $block [$db findMaster $master] \
            spare_${group}_${kind}_[expr {[dict get $kinds $kind] - 1}]]
          foreach pins [list $low $high] level {low high} {
            foreach pin $pins {
              [$cell findITerm $pin] connect $tie_net($level)
            }
          }
          if {[string match *sdf* $master]} {
            [$cell findITerm CLK] connect $clock
          }
          lappend members $cell
        }
      }

      # The piece on the row piece nearest its planned place
      set width 0
      foreach cell $members {
        incr width [[$cell getMaster] getWidth]
      }
      set x [expr {[$core xMin] + round(($group_x + ($index % $piece_columns) * $piece_pitch_x) * $units)}]
      set y [expr {[$core yMin] + round(($group_y + ($index / $piece_columns) * $piece_pitch_y) * $units)}]
      lassign [spare_slot $x $y $width] left row
      if {$row eq ""} {
        error "spares: no row piece holds piece $index of group $group"
      }
      foreach cell $members {
        $cell setOrient [$row getOrient]
        $cell setLocation $left [[$row getBBox] yMin]
        $cell setPlacementStatus FIRM
        incr left [[$cell getMaster] getWidth]
        lappend cells $cell
      }
    }

    # The tree builder cannot connect a dont_touch sink, so the flops stay free
    foreach cell $cells {
      $cell setDoNotTouch [expr {![string match *sdf* [[$cell getMaster] getName]]}]
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }
    set xs {}
    set ys {}
    foreach cell $cells {
      lappend xs [[$cell getBBox] xMin] [[$cell getBBox] xMax]
      lappend ys [[$cell getBBox] yMin] [[$cell getBBox] yMax]
    }
    puts [format "spares: group %-14s %2d cells in (%.2f, %.2f) to (%.2f, %.2f)" $group [llength $cells] \
      [expr {double([tcl::mathfunc::min {*}$xs] - [$core xMin]) / $units}] \
      [expr {double([tcl::mathfunc::min {*}$ys] - [$core yMin]) / $units}] \
      [expr {double([tcl::mathfunc::max {*}$xs] - [$core xMin]) / $units}] \
      [expr {double([tcl::mathfunc::max {*}$ys] - [$core yMin]) / $units}]]
    lappend placed {*}$cells
  }

  # Two pieces of one group, or of two, must not overlap
  foreach first $placed {
    set a [$first getBBox]
    foreach second $placed {
      set b [$second getBBox]
      if {[$first getId] < [$second getId] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "spares: [$first getName] overlaps [$second getName]"
      }
    }
  }
  return [llength $placed]
}
