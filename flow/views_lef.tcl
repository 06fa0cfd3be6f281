# LEF abstract of the block: signal pins, TopMetal1 supply pins, and an obstruction over each signal layer
source flow/config.tcl
set_thread_count $threads

set lef $::env(VIEW_DIR)/$::env(DESIGN_TOP).lef
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $lef.new

# The writer gives the pins no antenna figures. Each signal pin gets the gate and diffusion area on its net, stated
# on the pin's layer, and the block's own metal and cut area on the net by layer. The metal area is the union of the
# net's routed wire, via and pin shapes on each layer, so overlaps at bends and vias count once. The odb Tcl commands
# cannot return the antenna areas of a master's pins, so these are read from the kit's LEF text.
set cell_areas [dict create]
foreach file [concat [list $cell_lef] [macro_lefs]] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    regexp {^MACRO (\S+)} $line -> macro
    regexp {^\s+PIN (\S+)} $line -> term
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA (\S+)} $line -> kind area]} {
      # A pin may list the same area on more than one layer, and the area counts once
      set key [list $macro $term $kind]
      if {![dict exists $cell_areas $key] || $area > [dict get $cell_areas $key]} {
        dict set cell_areas $key $area
      }
    }
  }
  close $handle
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set antenna [dict create]
set bare {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]

  # Gates and diffusion on the net
  set net_area(GATE) 0.0
  set net_area(DIFF) 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    foreach kind {GATE DIFF} {
      set key [list [$master getName] [[$iterm getMTerm] getName] $kind]
      if {[dict exists $cell_areas $key]} {
        set net_area($kind) [expr {$net_area($kind) + [dict get $cell_areas $key]}]
      }
    }
  }

  # Wire, via and pin shapes by layer
  set shapes [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $item]} {
        set shape [$item cget -shape]
        if {![$shape isVia]} {
          dict lappend shapes [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          dict lappend shapes [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }

  # Partial areas, then gate and diffusion
  set statements {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set name [$layer getName]
    if {![dict exists $shapes $name] || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    set union [odb::newSetFromRect {*}[lindex [dict get $shapes $name] 0]]
    foreach rect [lrange [dict get $shapes $name] 1 end] {
      set union [odb::orSet $union [odb::newSetFromRect {*}$rect]]
    }
    set total 0
    foreach rect [odb::getRectangles $union] {
      set total [expr {$total + [$rect area]}]
    }
    set kind [expr {[$layer getType] eq "CUT" ? "CUT" : "METAL"}]
    set total [expr {$total / double($units * $units)}]
    lappend statements [format "    ANTENNAPARTIAL%sAREA %.4f LAYER %s ;" $kind $total $name]
  }
  if {$net_area(DIFF) > 0} {
    lappend statements [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $net_area(DIFF) $pin_layer]
  }
  if {$net_area(GATE) > 0} {
    lappend statements "    ANTENNAMODEL OXIDE1 ;" \
      [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $net_area(GATE) $pin_layer]
  }
  if {$net_area(GATE) == 0 && $net_area(DIFF) == 0} {
    lappend bare [$bterm getName]
  }
  dict set antenna [$bterm getName] $statements
}

# Inputs that the block does not read reach neither, and are listed rather than given a zero area
if {$bare ne ""} {
  puts "views_lef: [llength $bare] signal pins reach no gate and no diffusion in the block: [join $bare]"
}

# The writer also obstructs TopMetal1 over the whole block, which would cover the supply pins that the chip's
# TopMetal2 straps drop onto. The block has nothing on TopMetal1 but those straps, so the obstruction goes. Each
# strap also comes with its end pieces, which lie inside it and are dropped.
set handle [open $lef.new]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

# A rectangle inside another one of the same layer
proc covered {rect rects} {
  lassign $rect left bottom right top
  foreach outer $rects {
    lassign $outer outer_left outer_bottom outer_right outer_top
    if {$outer ne $rect && $left >= $outer_left && $bottom >= $outer_bottom && $right <= $outer_right \
      && $top <= $outer_top} {
      return 1
    }
  }
  return 0
}

set kept {}
set section ""
set layer ""
set rects {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^  (PIN|OBS)\M\s*(\S*)} $line -> section pin] || [regexp {^\s+END\M} $line]} {
    set layer ""
  } elseif {$section eq "PIN" && [regexp {^\s+USE SIGNAL ;} $line] && [dict exists $antenna $pin]} {
    lappend kept $line {*}[dict get $antenna $pin]
    continue
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set rects {}
    foreach next [lrange $lines [expr {$index + 1}] end] {
      if {![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $next -> left bottom right top]} {
        break
      }
      lappend rects [list $left $bottom $right $top]
    }
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> left bottom right top]} {
    if {[covered [list $left $bottom $right $top] $rects]} {
      continue
    }
  }
  if {$section eq "OBS" && $layer eq "TopMetal1"} {
    continue
  }
  lappend kept $line
}
set handle [open $lef w]
puts $handle [join $kept "\n"]
close $handle
file delete $lef.new
