# Floorplans of two databases: outline, rows, block pins, macros and spare cells
# With FLOORPLAN_FAULT set (macro, pin or spare) the script instead writes FLOORPLAN_B as a copy of FLOORPLAN_A with
# the mask macro moved one site east, the trigger pin one Metal3 track north or one spare flop one site east, which
# the comparison must report.

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set lines {}
proc note {line} {
  lappend ::lines $line
  puts $line
}

proc finish {verdict} {
  global report lines
  note $verdict
  if {$report ne ""} {
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
  }
  exit [string match FAIL* $verdict]
}

foreach name {FLOORPLAN_A FLOORPLAN_B} {
  if {![info exists ::env($name)]} {
    finish "FAIL floorplans differ: $name is not set"
  }
}

# Planted faults
if {[info exists ::env(FLOORPLAN_FAULT)]} {
  read_db $::env(FLOORPLAN_A)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  switch -- $::env(FLOORPLAN_FAULT) {
    macro {
      set inst [$block findInst u_mask.u_limits.u_macro]
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + round(0.48 * $units)}] $y
      $inst setPlacementStatus $status
    }
    pin {
      set box [lindex [[lindex [[$block findBTerm trigger] getBPins] 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units + 0.42}]
      place_pin -pin_name trigger -layer Metal3 -location [list $x $y] \
        -pin_size [list [expr {[$box getDX] / double($units)}] [expr {[$box getDY] / double($units)}]]
    }
    spare {
      set inst [$block findInst spare_main_0_sdfrbpq_1_1]
      if {$inst eq "NULL"} {
        error "no spare cell spare_main_0_sdfrbpq_1_1 in $::env(FLOORPLAN_A)"
      }
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + round(0.48 * $units)}] $y
      $inst setPlacementStatus $status
    }
    default {
      error "unknown FLOORPLAN_FAULT $::env(FLOORPLAN_FAULT)"
    }
  }
  write_db $::env(FLOORPLAN_B)
  exit
}

proc microns {units args} {
  lmap value $args {format %.3f [expr {double($value) / $units}]}
}

proc box_text {box units} {
  lassign [microns $units [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  return [format "(%s %s) (%s %s) %.3f x %.3f" $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Floorplan items of one database, by kind and name
proc read_floorplan {side path} {
  set db [odb::dbDatabase_create]
  set message "no such file"
  if {![file readable $path] || [catch {odb::read_db $db $path} message]} {
    finish "FAIL floorplans differ: cannot read $side ($path): $message"
  }
  if {[$db getChip] eq "NULL"} {
    finish "FAIL floorplans differ: no design in $side ($path)"
  }
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set plan [dict create outline {} row {} pin {} macro {} spare {}]

  dict set plan outline die [list [box_text [$block getDieArea] $units]]
  dict set plan outline core [list [box_text [$block getCoreArea] $units]]

  foreach row [$block getRows] {
    lassign [microns $units {*}[$row getOrigin] [$row getSpacing]] x y spacing
    dict set plan row [$row getName] \
      [list "[[$row getSite] getName] ($x $y) [$row getOrient] [$row getSiteCount] x $spacing [$row getDirection]"]
  }

  # A pin without shapes is kept, so that a pin placed on one side only is reported
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [box_text $box $units]"
      }
    }
    if {$shapes eq {}} {
      set shapes {"not placed"}
    }
    dict set plan pin [$bterm getName] [lsort -unique $shapes]
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [microns $units {*}[$inst getLocation]] x y
      dict set plan macro [$inst getName] [list "[[$inst getMaster] getName] ($x $y) [$inst getOrient]"]
    }
  }

  # Spare cells with the tie kind on each input and the load count on each output. An input that no tie cell
  # drives is only marked as such, because a clock pin on the tree has a driver of its own in each revision.
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    lassign [microns $units {*}[$inst getLocation]] x y
    set items [list "[[$inst getMaster] getName] ($x $y) [$inst getOrient] [$inst getPlacementStatus]"]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend items "$pin open"
      } elseif {[$iterm isOutputSignal]} {
        lappend items "$pin drives [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]"
      } else {
        set source "no driver"
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set master [[[$other getInst] getMaster] getName]
            set source [expr {[string match sg13g2_tie* $master] ? "tied by $master" : "driven, not tied"}]
          }
        }
        if {[llength [$net getBTerms]]} {
          set source "driven, not tied"
        }
        lappend items "$pin $source"
      }
    }
    dict set plan spare [$inst getName] $items
  }

  note [format "%s %s: %d rows, %d pins, %d macros, %d spare cells" $side $path [dict size [dict get $plan row]] \
    [dict size [dict get $plan pin]] [dict size [dict get $plan macro]] [dict size [dict get $plan spare]]]
  return $plan
}

set plan_a [read_floorplan A $::env(FLOORPLAN_A)]
set plan_b [read_floorplan B $::env(FLOORPLAN_B)]

# Differences by kind
set differences {}
foreach kind {outline row pin macro spare} {
  set items_a [dict get $plan_a $kind]
  set items_b [dict get $plan_b $kind]
  dict set differences $kind 0
  foreach name [lsort -dictionary -unique [concat [dict keys $items_a] [dict keys $items_b]]] {
    if {![dict exists $items_b $name]} {
      note "$kind $name: only in A"
    } elseif {![dict exists $items_a $name]} {
      note "$kind $name: only in B"
    } elseif {[dict get $items_a $name] ne [dict get $items_b $name]} {
      note "$kind $name:"
      foreach item [dict get $items_a $name] {
        if {$item ni [dict get $items_b $name]} {
          note "  A $item"
        }
      }
      foreach item [dict get $items_b $name] {
        if {$item ni [dict get $items_a $name]} {
          note "  B $item"
        }
      }
    } else {
      continue
    }
    dict incr differences $kind
  }
}

if {[tcl::mathop::+ {*}[dict values $differences]] == 0} {
  finish [format "PASS floorplans identical: %d pins, %d macros, %d spare cells" [dict size [dict get $plan_a pin]] \
    [dict size [dict get $plan_a macro]] [dict size [dict get $plan_a spare]]]
}
finish [format "FAIL floorplans differ: outline %d, rows %d, pins %d, macros %d, spare cells %d" \
  {*}[dict values $differences]]
