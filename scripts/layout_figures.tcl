# Outline, utilization and port-register clock arrival of a laid-out database
source flow/setup.tcl

set odb [expr {[info exists ::env(FIGURES_ODB)] ? $::env(FIGURES_ODB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(FIGURES_SPEF)] ? $::env(FIGURES_SPEF) : ""}]
set report [expr {[info exists ::env(FIGURES_REPORT)] ? $::env(FIGURES_REPORT) : "build/figures/layout_figures.txt"}]
set corners {slow fast}
set clocks {clk_core hclk}
set findings {}
proc finding {text} {
  lappend ::findings $text
}

# Clock arrival of one corner
# Every corner is timed in an OpenROAD session of its own, because a session with both corners loaded gave the
# fast corner the slow corner's delays. The main session runs this script again once for each corner.
if {[info exists ::env(FIGURES_CORNER)]} {
  set corner $::env(FIGURES_CORNER)
  set figures [dict create parasitics none clocks {}]
  if {![file exists $odb]} {
    finding "$corner: no database $odb"
  } elseif {$spef ne "" && ![file exists ${spef}_$corner.spef]} {
    finding "$corner: no SPEF ${spef}_$corner.spef"
  } else {
    define_corners $corner
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib [macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_db $odb

    if {$spef ne ""} {
      read_spef -corner $corner ${spef}_$corner.spef
      dict set figures parasitics "extracted, ${spef}_$corner.spef"
    } else {
      set wire_cap_scale [dict filter $wire_cap_scale key $corner]
      set_parasitics
      estimate_parasitics -placement
      dict set figures parasitics "estimated from placement"
    }

    # Ports with an input or output delay, by clock, noted while the constraints are read
    set budget_ports {}
    proc note_budget {words} {
      set index [lsearch -exact $words -clock]
      if {$index >= 0} {
        dict lappend ::budget_ports [lindex $words $index+1] {*}[lindex $words end]
      }
    }
    foreach command {set_input_delay set_output_delay} {
      rename $command sdc_$command
      proc $command {args} "note_budget \$args\nsdc_$command {*}\$args"
    }
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]

    foreach clock $clocks {
      # Without a tree the clock port drives the registers itself
      set source [get_property [get_clocks $clock] sources]
      set port_net [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $source]] getNet] getName]]
      set direct [llength [lmap pin [get_pins -of_objects $port_net] \
        {expr {[get_property $pin is_register_clock] ? $pin : [continue]}}]]
      if {$direct} {
        finding "$clock $corner: no clock tree, the port drives $direct register clock pins itself"
        continue
      }

      # Registers and SRAMs that launch to or capture from the clock's ports
      set inputs {}
      set outputs {}
      if {[dict exists $budget_ports $clock]} {
        foreach port [lsort -unique [dict get $budget_ports $clock]] {
          if {[get_property $port direction] eq "input"} {
            lappend inputs $port
          } else {
            lappend outputs $port
          }
        }
      }
      set cells {}
      if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -flat -only_cells -endpoints_only]
      }
      if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -flat -only_cells -startpoints_only]
      }
      set clock_pins {}
      set every {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        dict lappend clock_pins [get_full_name $cell] $pin
        set arrival [get_property $pin arrival_max_rise]
        if {![get_property $cell is_memory] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend every $arrival
        }
      }
      set registers {}
      set srams {}
      foreach cell $cells {
        set name [get_full_name $cell]
        if {![dict exists $clock_pins $name]} {
          continue
        }
        set sram [expr {[get_property $cell ref_name] in $macros}]
        foreach pin [dict get $clock_pins $name] {
          set arrival [get_property $pin arrival_max_rise]
          if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            finding "$clock $corner: no clock arrival at [get_full_name $pin]"
          } elseif {$sram} {
            lappend srams $arrival
          } else {
            lappend registers $arrival
          }
        }
        dict unset clock_pins $name
      }
      if {![llength $registers]} {
        finding "$clock $corner: no port registers found ([llength $inputs] inputs, [llength $outputs] outputs)"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set low [tcl::mathfunc::min {*}$registers]
      set high [tcl::mathfunc::max {*}$registers]
      # Port budgets count from the mean arrival of all the clock's registers
      set block_mean [mean_clock_arrival $clock]
      dict set figures clocks $clock [dict create registers [llength $registers] mean $mean min $low max $high \
        deviation [expr {max($high - $mean, $mean - $low)}] srams $srams block_mean $block_mean \
        offset [expr {max($high - $block_mean, $block_mean - $low)}] every_count [llength $every] \
        every_min [tcl::mathfunc::min {*}$every] every_max [tcl::mathfunc::max {*}$every]]
    }
  }
  set out [open [file rootname $report]_$corner.dict w]
  puts $out [dict set figures findings $findings]
  close $out
  exit
}

# Outline and utilization
file mkdir [file dirname $report]
set lines [list "Layout figures of $odb" ""]
if {[file exists $odb]} {
  read_db $odb
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  lappend lines [format "die      %9.2f x %8.2f um, %.0f um2" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}] \
    [expr {[$die dx] / $units * [$die dy] / $units}]]
  lappend lines [format "core     %9.2f x %8.2f um, %d rows of %d sites" [expr {[$core dx] / $units}] \
    [expr {[$core dy] / $units}] [expr {round(double([$core dy]) / [$site getHeight])}] \
    [expr {round(double([$core dx]) / [$site getWidth])}]]

  # Antenna diodes count as cells and are given on their own as well
  set figures [utilization_figures]
  set diodes 0
  set diode_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      incr diodes
      set diode_area [expr {$diode_area + [$master getWidth] / $units * [$master getHeight] / $units}]
    }
  }
  set utilization [dict get $figures utilization]
  set target [expr {[info exists ::env(UTILIZATION)] ? $::env(UTILIZATION) : 52}]
  lappend lines [format "cells    %9.0f um2 in %d cells, of which %d antenna diodes with %.0f um2" \
    [dict get $figures cell_area] [dict get $figures cells] $diodes $diode_area]
  lappend lines [format "macros   %9.0f um2, core left %.0f um2" [dict get $figures macro_area] \
    [expr {[dict get $figures core_area] - [dict get $figures macro_area]}]]
  set window [format "%.0f%% to %.0f%%" [expr {$target - 2}] [expr {$target + 2}]]
  set inside [expr {abs($utilization - $target) <= 2.0}]
  lappend lines [format "utilization %.1f%%, %s %s (target %.0f%%)" $utilization \
    [expr {$inside ? "inside" : "outside"}] $window $target]
  if {!$inside} {
    finding [format "utilization %.1f%% is outside %s" $utilization $window]
  }
} else {
  finding "no database $odb"
}

# Corner sessions
set notes {}
set rows {}
set every_rows {}
set sram_rows {}
set widest {0.0 ""}
foreach corner $corners {
  set part [file rootname $report]_$corner
  file delete $part.dict
  set ::env(FIGURES_CORNER) $corner
  if {[catch {exec openroad -no_init -no_splash -exit [info script] >& $part.log}] ||
      ![file exists $part.dict]} {
    finding "$corner: the corner session failed, see $part.log"
    continue
  }
  set handle [open $part.dict]
  set figures [read $handle]
  close $handle
  lappend findings {*}[dict get $figures findings]
  lappend notes "$corner corner parasitics: [dict get $figures parasitics]"
  dict for {clock values} [dict get $figures clocks] {
    dict with values {
      lappend rows [format "%-9s %-5s %9d %7.3f %7.3f %7.3f %7.3f %9.3f %10.3f %9.3f" $clock $corner $registers $mean \
        $min $max [expr {$max - $min}] $deviation $block_mean $offset]
      lappend every_rows [format "%-9s %-5s %9d %7.3f %7.3f %7.3f %7.3f" $clock $corner $every_count $block_mean \
        $every_min $every_max [expr {$every_max - $every_min}]]
      if {$max - $min > [lindex $widest 0]} {
        set widest [list [expr {$max - $min}] "$clock $corner"]
      }
      if {[llength $srams]} {
        set early [tcl::mathfunc::min {*}$srams]
        set late [tcl::mathfunc::max {*}$srams]
        lappend sram_rows [format "%-9s %-5s %9d %7.3f %7.3f %9.3f" $clock $corner [llength $srams] $early $late \
          [expr {max($late - $mean, $mean - $early)}]]
      }
    }
  }
}
unset ::env(FIGURES_CORNER)
lappend lines "" {*}$notes "" "Clock arrival at the port registers (late, propagated, ns)" \
  [format "%-9s %-5s %9s %7s %7s %7s %7s %9s %10s %9s" clock corner registers mean min max spread deviation \
    "all mean" "off all"] {*}$rows
lappend lines "" "Clock arrival at all registers, SRAMs aside (late, propagated, ns; the mean is sign-off's, midway between early and late)" \
  [format "%-9s %-5s %9s %7s %7s %7s %7s" clock corner registers mean min max spread] {*}$every_rows
if {[llength $sram_rows]} {
  lappend lines "" "SRAM clock pins on port paths (late, propagated, ns, deviation from the register mean)" \
    [format "%-9s %-5s %9s %7s %7s %9s" clock corner pins min max deviation] {*}$sram_rows
}

# Result
if {[llength $findings]} {
  lappend lines "" {*}[lmap item $findings {string cat "FAIL " $item}]
  set count [llength $findings]
  set result "FAIL layout figures: [lindex $findings 0][expr {$count > 1 ? " (and [incr count -1] more)" : ""}]"
} else {
  set result [format "PASS layout figures: utilization %.1f%%, widest port register spread %.3f ns (%s)" \
    $utilization {*}$widest]
}
lappend lines "" $result
set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {[llength $findings]} {
  exit 1
}
