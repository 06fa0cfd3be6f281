# Spare cells of a laid-out database by group and kind, and their distance from the registers

set report_path [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "build/spares/spares.txt"}]
set lines {}
proc line {text} {
  lappend ::lines $text
  puts $text
}

proc finish {failures} {
  global report_path lines
  foreach failure $failures {
    line "FAIL $failure"
  }
  if {![llength $failures]} {
    line "PASS spare cells: $::spare_count cells, [format %.2f $::spare_area] um2"
  }
  file mkdir [file dirname $report_path]
  set handle [open $report_path w]
  puts $handle [join $lines \n]
  close $handle
  exit [expr {[llength $failures] > 0}]
}

set spare_count 0
set spare_area 0.0
if {![info exists ::env(SPARE_DB)] || ![file readable $::env(SPARE_DB)]} {
  finish [list "database: SPARE_DB is not set or not readable"]
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
line "database $::env(SPARE_DB)"

# Spare cells and registers
set spares {}
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $master]} {
    lappend registers $inst
  }
}
if {![llength $spares]} {
  finish [list "spares: no spare_* instance in the database"]
}

# Planted faults
if {[info exists ::env(SPARE_FAULT)]} {
  set inst [$block findInst spare_main_0_nand2_1_0]
  if {$inst eq "NULL"} {
    error "no spare cell spare_main_0_nand2_1_0 in $::env(SPARE_DB)"
  }
  switch -- $::env(SPARE_FAULT) {
    open {
      # OpenDB refuses to disconnect a dont_touch cell or net, so the marks are lifted for the change
      $inst setDoNotTouch 0
      [[$inst findITerm B] getNet] setDoNotTouch 0
      [$inst findITerm B] disconnect
      $inst setDoNotTouch 1
    }
    placed {
      $inst setPlacementStatus PLACED
    }
    default {
      error "unknown SPARE_FAULT $::env(SPARE_FAULT)"
    }
  }
  line "fault $::env(SPARE_FAULT) planted on [$inst getName]"
}

proc center {inst} {
  global core units
  set box [$inst getBBox]
  list [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $units}] \
    [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $units}]
}

# Counts, areas and checks
set failures {}
set groups {}
set kinds {}
set places {}
set unfixed {}
set open_inputs {}
set open_supplies {}
foreach inst $spares {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {![regexp {^spare_([a-z]+_\d+)_} $name -> group]} {
    lappend failures "names: $name is not spare_<group>_<kind>_<n>"
    continue
  }
  set kind [string map {sg13g2_ ""} [$master getName]]
  incr spare_count
  set spare_area [expr {$spare_area + $area}]
  dict update groups $group entry {
    dict incr entry cells
    dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + $area}]
  }
  dict update kinds $kind entry {
    dict incr entry cells
    dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + $area}]
  }
  dict lappend places $kind $inst

  lassign [$inst getLocation] x y
  if {![dict exists $groups $group origin] || $x < [lindex [dict get $groups $group origin] 0]} {
    dict set groups $group origin [list $x $y]
  }

  # The flops are sinks of the core clock tree, which cannot connect a dont_touch cell
  set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] ne "FIRM" || [$inst isDoNotTouch] == $flop} {
    lappend unfixed "$name ([$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? ", dont_touch" : ""}])"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL"} {
        lappend open_supplies $name/$pin
      }
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set driven 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        incr driven [$other isOutputSignal]
      }
      incr driven [llength [$net getBTerms]]
    }
    if {!$driven} {
      lappend open_inputs $name/$pin
    }
  }
}

proc listing {items} {
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "and [expr {[llength $items] - 3}] more"
  }
  join $shown ", "
}
if {[llength $unfixed]} {
  lappend failures "placement: [llength $unfixed] spare cells not FIRM, or not dont_touch (flops: dont_touch): [listing $unfixed]"
}
if {[llength $open_inputs]} {
  lappend failures "inputs: [llength $open_inputs] spare inputs without a driver: [listing $open_inputs]"
}
if {[llength $open_supplies]} {
  lappend failures "supply: [llength $open_supplies] spare supply pins on no net: [listing $open_supplies]"
}

# Tables by group, region and kind
line ""
line [format "%-16s %22s %6s %10s" group "origin (um)" cells "area (um2)"]
set order {main east capture persistence strip}
set regions {}
foreach group [lsort -command {apply {{a b} {
  global order
  regsub {_\d+$} $a "" region_a
  regsub {_\d+$} $b "" region_b
  set rank_a [expr {[lsearch $order $region_a] < 0 ? 99 : [lsearch $order $region_a]}]
  set rank_b [expr {[lsearch $order $region_b] < 0 ? 99 : [lsearch $order $region_b]}]
  expr {$rank_a != $rank_b ? $rank_a - $rank_b : [string compare -nocase $a $b]}
}}} [dict keys $groups]] {
  set entry [dict get $groups $group]
  lassign [dict get $entry origin] x y
  line [format "%-16s %22s %6d %10.2f" $group \
    [format "(%.2f, %.2f)" [expr {($x - [$core xMin]) / $units}] [expr {($y - [$core yMin]) / $units}]] \
    [dict get $entry cells] [dict get $entry area]]
  regsub {_\d+$} $group "" region
  dict update regions $region total {
    dict incr total groups
    dict incr total cells [dict get $entry cells]
    dict set total area [expr {([dict exists $total area] ? [dict get $total area] : 0.0) + [dict get $entry area]}]
  }
}
line ""
line [format "%-16s %6s %6s %10s" region groups cells "area (um2)"]
foreach region $order {
  if {[dict exists $regions $region]} {
    set total [dict get $regions $region]
    line [format "%-16s %6d %6d %10.2f" $region [dict get $total groups] [dict get $total cells] [dict get $total area]]
    dict unset regions $region
  }
}
dict for {region total} $regions {
  line [format "%-16s %6d %6d %10.2f" $region [dict get $total groups] [dict get $total cells] [dict get $total area]]
}
line ""
line [format "%-16s %6s %10s" kind cells "area (um2)"]
foreach kind [lsort [dict keys $kinds]] {
  line [format "%-16s %6d %10.2f" $kind [dict get $kinds $kind cells] [dict get $kinds $kind area]]
}
set free_area [expr {[$core dx] / $units * [$core dy] / $units}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set free_area [expr {$free_area - [[$inst getMaster] getWidth] / $units * [[$inst getMaster] getHeight] / $units}]
  }
}
line [format "%-16s %6d %10.2f (%.3f%% of the core that the macros leave)" total $spare_count $spare_area \
  [expr {100.0 * $spare_area / $free_area}]]

# Farthest register from the nearest spare of each kind, Manhattan between cell centers. A database before
# placement has every register at the origin, so the distances are left out there.
line ""
set placed_registers [lmap inst $registers {expr {[$inst isPlaced] ? $inst : [continue]}}]
if {![llength $placed_registers]} {
  line "distances: no placed register"
} else {
  line "Manhattan distance from a register (flip-flop or latch, spares aside) to the nearest spare of each kind,"
  line "cell center to cell center, over [llength $placed_registers] registers"
  line [format "%-12s %9s  %-44s %s" kind "most (um)" register "nearest spare"]
  set points [lmap inst $placed_registers {list $inst {*}[center $inst]}]
  foreach kind [lsort [dict keys $places]] {
    set targets [lmap inst [dict get $places $kind] {list $inst {*}[center $inst]}]
    set worst -1.0
    foreach point $points {
      lassign $point register x y
      set best ""
      foreach target $targets {
        lassign $target spare sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $spare
        }
      }
      if {$best > $worst} {
        set worst $best
        set farthest [list $register $nearest]
      }
    }
    lassign $farthest register spare
    line [format "%-12s %9.1f  %-44s %s" $kind $worst [$register getName] [$spare getName]]
  }
}

line ""
finish $failures
