# Cell count and area by class of laid-out databases, as CSV (AREA_DATABASES="label=odb[,synth.v] ...", AREA_CSV)
#
# Synthesis flattens before mapping, so only registers, gates and SRAMs keep their unit in the name. A logic
# cell counts as the unit's (AREA_UNIT, default u_chanpower) when everything it feeds through logic belongs to
# the unit; cells it shares with other units stay in other_logic. Spare cells (spare_*, their ties included) are
# sorted out first, and count in the utilization like any other standard cell. Every instance must fall in a class,
# or the script fails without writing the CSV.

source flow/config.tcl

proc fail {message} {
  puts stderr "area_by_class: $message"
  exit 1
}

foreach variable {AREA_DATABASES AREA_CSV} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
}
set unit [expr {[info exists ::env(AREA_UNIT)] ? $::env(AREA_UNIT) : "u_chanpower"}]
set entries {}
foreach item $::env(AREA_DATABASES) {
  if {![regexp {^([^=]+)=([^,]+)(?:,(.+))?$} $item -> label odb netlist]} {
    fail "entry '$item' is not label=database\[,netlist\]"
  }
  if {![file readable $odb]} {
    fail "$label: no database $odb"
  }
  if {$netlist ne "" && ![file readable $netlist]} {
    fail "$label: no netlist $netlist"
  }
  lappend entries [list $label $odb $netlist]
}

# LEF sizes of the kit's cells and SRAMs
set lef_area {}
foreach lef [concat [list $cell_lef] [macro_lefs]] {
  if {![file readable $lef]} {
    fail "no LEF $lef"
  }
  set handle [open $lef]
  set macro ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      dict set lef_area $macro [list $width $height]
      set macro ""
    }
  }
  close $handle
}

# Synthesized masters by instance name, with the names as OpenDB spells them (brackets escaped)
set netlists {}
proc netlist_masters {path} {
  global netlists
  if {[dict exists $netlists $path]} {
    return [dict get $netlists $path]
  }
  set masters {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+((?:sg13g2|RM_IHPSG13)_\S+)\s+(\\?\S+)\s*\($} $line -> master name]} {
      if {[string index $name 0] eq "\\"} {
        set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
      }
      dict set masters $name $master
    }
  }
  close $handle
  dict set netlists $path $masters
  return $masters
}

set classes {spares flops unit_logic other_logic clock_gates gate_buffers clock_tree_buffers hold_cells repair_buffers
  eco_buffers diodes ties fill_tap_decap}

proc sequential {master_name} {
  regexp {^sg13g2_(s?df|dl[lh])} $master_name
}

# Instances reached backward, through combinational cells, from the input pins of the given cells (and ports)
proc backward_cone {starts bterms} {
  set reached {}
  set nets {}
  foreach inst $starts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach bterm $bterms {
    if {[$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $reached $inst] || [$master isBlock] || [sequential [$master getName]] ||
            [$master getName] eq "sg13g2_slgcp_1"} {
          continue
        }
        dict set reached $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $reached
}

proc classify_database {label odb netlist} {
  global lef_area classes unit
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $odb} message]} {
    fail "$label: cannot read $odb: $message"
  }
  set block [[$db getChip] getBlock]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]

  # Master areas, checked against the LEF
  set area {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set width [expr {[$master getWidth] / $units}]
      set height [expr {[$master getHeight] / $units}]
      if {[dict exists $lef_area $name]} {
        lassign [dict get $lef_area $name] lef_width lef_height
        if {abs($lef_width - $width) > 1e-4 || abs($lef_height - $height) > 1e-4} {
          fail "$label: $name is $width x $height um in the database, $lef_width x $lef_height in the LEF"
        }
        dict set area $name [expr {$lef_width * $lef_height}]
      } else {
        dict set area $name ""
      }
    }
  }

  # Sequential cells, gates and SRAMs by unit, for the unit's cone
  set unit_sinks {}
  set other_sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[$master isBlock] || [sequential [$master getName]] || [$master getName] eq "sg13g2_slgcp_1"} {
      if {[string match "$unit.*" [$inst getName]]} {
        lappend unit_sinks $inst
      } else {
        lappend other_sinks $inst
      }
    }
  }
  set unit_cone {}
  set other_cone {}
  if {[llength $unit_sinks]} {
    set unit_cone [backward_cone $unit_sinks {}]
    set outputs [lmap bterm [$block getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
    set other_cone [backward_cone $other_sinks $outputs]
  }

  foreach class $classes {
    dict set cells $class 0
    dict set areas $class 0.0
  }
  set shared 0
  set shared_area 0.0
  set macro_area 0.0
  set macros 0
  set unclassified {}
  set not_gate_driven {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    set type [$master getType]
    set cell_area [dict get $area $master_name]
    if {[$master isBlock]} {
      if {$cell_area eq ""} {
        fail "$label: macro $master_name has no LEF size"
      }
      set macro_area [expr {$macro_area + $cell_area}]
      incr macros
      continue
    }
    if {$cell_area eq ""} {
      fail "$label: $master_name ($name) has no LEF size"
    }
    set class ""
    if {[string match spare_* $name]} {
      set class spares
    } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [regexp {^sg13g2_(fill|decap)_} $master_name]} {
      set class fill_tap_decap
    } elseif {$type eq "CORE_ANTENNACELL" || $master_name eq "sg13g2_antennanp"} {
      set class diodes
    } elseif {$master_name in {sg13g2_tiehi sg13g2_tielo}} {
      set class ties
    } elseif {[sequential $master_name]} {
      set class flops
    } elseif {$master_name eq "sg13g2_slgcp_1"} {
      set class clock_gates
    } elseif {[regexp {^(sram_input_buffer|sram_output_buffer|drop_eco_buffer|final_eco_buffer)} $name] ||
              [string match *_slew_* $name]} {
      set class eco_buffers
    } elseif {[regexp {_buffer(_split_\d+)*$} $name] && [string match sg13g2_buf_* $master_name]} {
      set class gate_buffers
      set driver ""
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
          }
        }
      }
      if {$driver eq "" || [$driver getName] ne "sg13g2_slgcp_1"} {
        lappend not_gate_driven $name
      }
    } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
      set class clock_tree_buffers
    } elseif {[regexp {^(hold\d|scan_in_delay_)} $name]} {
      set class hold_cells
    } elseif {[regexp {^(rebuffer|split|wire|max_length|max_cap|load_slew|fanout|place|input|output|long_net_buffer|clone)\d*} $name]} {
      set class repair_buffers
    } elseif {[regexp {^_\d+_$} $name] || [regexp {^u_[a-z0-9_]+\.} $name]} {
      if {[dict exists $unit_cone $inst] && ![dict exists $other_cone $inst]} {
        set class unit_logic
      } else {
        set class other_logic
        if {[dict exists $unit_cone $inst]} {
          incr shared
          set shared_area [expr {$shared_area + $cell_area}]
        }
      }
    }
    if {$class eq ""} {
      regsub -all {\d+} $name N pattern
      dict incr unclassified "$master_name $pattern"
      continue
    }
    dict incr cells $class
    dict set areas $class [expr {[dict get $areas $class] + $cell_area}]
  }
  if {[llength $not_gate_driven]} {
    dict set unclassified "gate buffer not driven by a clock gate: [lindex $not_gate_driven 0]" \
      [llength $not_gate_driven]
  }

  set total_cells 0
  set total_area 0.0
  foreach class $classes {
    if {$class ne "fill_tap_decap"} {
      incr total_cells [dict get $cells $class]
      set total_area [expr {$total_area + [dict get $areas $class]}]
    }
  }
  set result [dict create cells $cells areas $areas total_cells $total_cells total_area $total_area \
    core_area $core_area macro_area $macro_area macros $macros shared $shared shared_area $shared_area \
    unclassified $unclassified utilization [expr {100.0 * $total_area / ($core_area - $macro_area)}] \
    unit_sinks [llength $unit_sinks]]

  # Master changes against synthesis, by instance name
  if {$netlist ne ""} {
    set synthesized [netlist_masters $netlist]
    set changes {resized 0 resized_area 0.0 scan 0 scan_area 0.0 other 0 other_area 0.0 kept 0}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $synthesized $name]} {
        continue
      }
      dict incr changes kept
      set now [[$inst getMaster] getName]
      set was [dict get $synthesized $name]
      if {$now eq $was} {
        continue
      }
      if {![dict exists $area $was] || [dict get $area $was] eq ""} {
        fail "$label: synthesized master $was of $name has no LEF size in the database"
      }
      set delta [expr {[dict get $area $now] - [dict get $area $was]}]
      regsub {_\d+$} $now "" now_family
      regsub {_\d+$} $was "" was_family
      if {$now_family eq $was_family} {
        set kind resized
      } elseif {[regsub {^sg13g2_sdf} $now_family sg13g2_df] eq $was_family} {
        set kind scan
      } else {
        set kind other
      }
      dict incr changes $kind
      dict set changes ${kind}_area [expr {[dict get $changes ${kind}_area] + $delta}]
    }
    dict set changes synthesized [dict size $synthesized]
    dict set result changes $changes
  }
  odb::dbDatabase_destroy $db
  return $result
}

set results {}
set failed 0
foreach entry $entries {
  lassign $entry label odb netlist
  set start [clock milliseconds]
  set result [classify_database $label $odb $netlist]
  dict set results $label $result
  puts [format "%-10s %6d cells %11.2f um2, utilization %.2f%%, %s logic %d cells (%d sinks), %.1f s: %s" $label \
    [dict get $result total_cells] [dict get $result total_area] [dict get $result utilization] $unit \
    [dict get [dict get $result cells] unit_logic] [dict get $result unit_sinks] \
    [expr {([clock milliseconds] - $start) / 1000.0}] $odb]
  dict for {pattern count} [dict get $result unclassified] {
    puts stderr "area_by_class: $label: unclassified $pattern ($count)"
    set failed 1
  }
}
if {$failed} {
  fail "unclassified instances, no CSV written"
}

# CSV: one row per class, cells and um2 per database
set labels [lmap entry $entries {lindex $entry 0}]
set rows [list [join [concat class [concat {*}[lmap label $labels {list ${label}_cells ${label}_um2}]]] ,]]
set names [dict create unit_logic ${unit}_logic fill_tap_decap fill_tap_decap_excluded]
foreach class $classes {
  set row [list [expr {[dict exists $names $class] ? [dict get $names $class] : $class}]]
  foreach label $labels {
    set result [dict get $results $label]
    lappend row [dict get [dict get $result cells] $class] [format %.2f [dict get [dict get $result areas] $class]]
  }
  lappend rows [join $row ,]
}
proc figure_row {name cells_key area_key {format %.2f}} {
  global labels results
  set row [list $name]
  foreach label $labels {
    set result [dict get $results $label]
    lappend row [expr {$cells_key eq "" ? "" : [dict get $result $cells_key]}] \
      [format $format [dict get $result $area_key]]
  }
  return [join $row ,]
}
lappend rows [figure_row total_std_cells total_cells total_area]
lappend rows [figure_row utilization_pct "" utilization %.3f]
lappend rows [figure_row macros macros macro_area]
lappend rows [figure_row core_area "" core_area]
lappend rows [figure_row "info_${unit}_shared_logic_in_other_logic" shared shared_area]
foreach {kind name} {resized resized_vs_synthesis scan scan_replaced_vs_synthesis other other_master_change_vs_synthesis} {
  set row [list $name]
  foreach label $labels {
    set result [dict get $results $label]
    if {[dict exists $result changes]} {
      set changes [dict get $result changes]
      lappend row [dict get $changes $kind] [format %.2f [dict get $changes ${kind}_area]]
    } else {
      lappend row "" ""
    }
  }
  lappend rows [join $row ,]
}
set row [list synthesized_names_kept_of_all]
foreach label $labels {
  set result [dict get $results $label]
  if {[dict exists $result changes]} {
    lappend row [dict get [dict get $result changes] kept] [dict get [dict get $result changes] synthesized]
  } else {
    lappend row "" ""
  }
}
lappend rows [join $row ,]

file mkdir [file dirname $::env(AREA_CSV)]
set out [open $::env(AREA_CSV) w]
puts $out [join $rows "\n"]
close $out
puts "area_by_class: wrote $::env(AREA_CSV) ([llength $labels] databases)"
