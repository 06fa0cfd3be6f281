# Row fill after detailed routing: decap where the routed Metal1 leaves room, plain fill elsewhere

set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells [concat $decap_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}]

# Metal1 space (M1.b) in um, and the bin size in database units of the search for routed Metal1 nearby
set metal1_space 0.18
set metal1_bin 5000

proc metal1_bins {x_min y_min x_max y_max} {
  global metal1_bin
  set keys {}
  for {set column [expr {$x_min / $metal1_bin}]} {$column <= $x_max / $metal1_bin} {incr column} {
    for {set row [expr {$y_min / $metal1_bin}]} {$row <= $y_max / $metal1_bin} {incr row} {
      lappend keys $column,$row
    }
  }
  return $keys
}

# Metal1 of the signal routes: Via1 landings, wire segments and the router's patches
proc routed_metal1 {block} {
  set metal1 [[ord::get_db_tech] findLayer Metal1]
  set boxes {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set last ""
    set half_width 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set half_width [expr {[[$decoder getLayer] getWidth] / 2}]
        set last ""
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && [$decoder getLayer] eq $metal1} {
          lassign $last x0 y0
          lassign $point x1 y1
          lappend boxes [list [expr {min($x0, $x1) - $half_width}] [expr {min($y0, $y1) - $half_width}] \
            [expr {max($x0, $x1) + $half_width}] [expr {max($y0, $y1) + $half_width}]]
        }
        set last $point
      } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA && $last ne ""} {
        lassign $last x y
        foreach box [[$decoder getTechVia] getBoxes] {
          if {[$box getTechLayer] eq $metal1} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {$opcode == $::odb::dbWireDecoder_RECT && $last ne "" && [$decoder getLayer] eq $metal1} {
        lassign $last x y
        lassign [$decoder getRect] x0 y0 x1 y1
        lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $boxes
}

# Metal1 of a master in an orientation, from the lower-left corner of the placed cell
proc master_metal1 {master orient} {
  set metal1 [[ord::get_db_tech] findLayer Metal1]
  set width [$master getWidth]
  set height [$master getHeight]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  set boxes {}
  foreach box $shapes {
    if {[$box getTechLayer] ne $metal1} {
      continue
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

# Decaps go into every gap that they fit, with fill_2 and fill_1 in the rest. A decap whose Metal1 would come
# closer than M1.b to a routed Metal1 shape then gives way to plain fill of its width. The decaps' supply shapes
# reach to 0.13 um from their edges, and the router sees none of them, because the rows are filled after it.
proc fill_rows {report} {
  global decap_cells metal1_space
  set block [ord::get_db_block]
  set start [clock milliseconds]
  filler_placement [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]

  # Routed Metal1 by bin
  set routed [routed_metal1 $block]
  set bins {}
  foreach box $routed {
    foreach key [metal1_bins {*}$box] {
      dict lappend bins $key $box
    }
  }

  # Decaps too close to it
  set space [expr {round($metal1_space * [$block getDbUnitsPerMicron])}]
  set shapes {}
  set decaps 0
  set clashes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $decap_cells} {
      continue
    }
    incr decaps
    set key "[$master getName] [$inst getOrient]"
    if {![dict exists $shapes $key]} {
      dict set shapes $key [master_metal1 $master [$inst getOrient]]
    }
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    set clash 0
    foreach box [dict get $shapes $key] {
      lassign $box x0 y0 x1 y1
      set x0 [expr {$origin_x + $x0 - $space}]
      set y0 [expr {$origin_y + $y0 - $space}]
      set x1 [expr {$origin_x + $x1 + $space}]
      set y1 [expr {$origin_y + $y1 + $space}]
      foreach bin [metal1_bins $x0 $y0 $x1 $y1] {
        if {![dict exists $bins $bin]} {
          continue
        }
        foreach other [dict get $bins $bin] {
          lassign $other other_x0 other_y0 other_x1 other_y1
          if {$other_x0 < $x1 && $x0 < $other_x1 && $other_y0 < $y1 && $y0 < $other_y1} {
            set clash 1
          }
        }
      }
    }
    if {$clash} {
      lappend clashes $inst
    }
  }

  # Plain fill in their place: fill_4 for a decap_4, fill_4, fill_2 and fill_1 for a decap_8
  set replaced {}
  set count 0
  foreach inst $clashes {
    set master [$inst getMaster]
    dict incr replaced [$master getName]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    if {[$master getName] eq "sg13g2_decap_8"} {
      set pieces {sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    } else {
      set pieces {sg13g2_fill_4}
    }
    foreach piece $pieces {
      set fill [[ord::get_db] findMaster $piece]
      set inst [odb::dbInst_create $block $fill DECAP_FILL_$count]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$fill getWidth]}]
      incr count
    }
  }

  set out [open $report w]
  foreach channel [list stdout $out] {
    puts $channel "routed Metal1 shapes: [llength $routed]"
    puts $channel "decaps placed: [expr {$decaps - [llength $clashes]}]"
    puts $channel "decaps replaced by fill beside routed Metal1: [llength $clashes] $replaced"
    puts $channel [format "fill time: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  }
  close $out
}
