# Scan chain stitching by placement, run between global placement and repair_design

# A bit of a scan bus port: a whole bus keeps plain names (scan_in[0]), a split one escaped names
proc scan_port {block name index} {
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return "NULL"
}

# Clock domain of a net: the clock port reached backwards through buffers and clock gates
proc scan_clock_root {net} {
  global scan_root_cache
  set name [$net getName]
  if {[info exists scan_root_cache($name)]} {
    return $scan_root_cache($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [$master getName] eq "sg13g2_slgcp_1"} {
        set pin [expr {[$master getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        set upstream [[[$iterm getInst] findITerm $pin] getNet]
        if {$upstream ne "NULL"} {
          set root [scan_clock_root $upstream]
        }
      }
    }
  }
  set scan_root_cache($name) $root
  return $root
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Units are {instances x y clock}: a single flop, or a synchronizer's stages in order
proc scan_weight {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 0]]
  }
  return $count
}

# Recursive bisection along the longer side, by flop count, into compact groups
proc scan_bisect {units parts} {
  if {$parts == 1} {
    return [list $units]
  }
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $units]
  set lower_parts [expr {$parts / 2}]
  set target [expr {double([scan_weight $units]) * $lower_parts / $parts}]
  set count 0
  set split 0
  foreach unit $sorted {
    if {$count + [llength [lindex $unit 0]] / 2.0 > $target} {
      break
    }
    incr count [llength [lindex $unit 0]]
    incr split
  }
  return [concat [scan_bisect [lrange $sorted 0 [expr {$split - 1}]] $lower_parts] \
    [scan_bisect [lrange $sorted $split end] [expr {$parts - $lower_parts}]]]
}

# Greedy nearest-neighbour order from a start point
proc scan_order {units start} {
  set order {}
  set here $start
  while {[llength $units]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 1] - [lindex $here 0]) + abs([lindex $unit 2] - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend order $unit
    set here [lrange $unit 1 2]
    set units [lreplace $units $best $best]
  }
  return $order
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_wirelength {instances} {
  set length 0
  set previous ""
  foreach inst $instances {
    set here [scan_center $inst]
    if {$previous ne ""} {
      incr length [scan_distance $previous $here]
    }
    set previous $here
  }
  return $length
}

proc scan_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc stitch_scan_chains {description {chain_count 8}} {
  global scan_root_cache
  array unset scan_root_cache
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units_per_micron [$block getDbUnitsPerMicron]
  set scan_enable [$block findNet scan_en]

  # Scan flops by clock domain
  set flops {}
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    } elseif {[string match sg13g2_sdf* $master]} {
      lappend flops $inst
    } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
      lappend unscanned [$inst getName]
    }
  }
  if {[llength $unscanned]} {
    error "scan: [llength $unscanned] registers without scan, e.g. [lindex $unscanned 0]"
  }
  array set domain {}
  foreach inst $flops {
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
      error "scan: [$inst getName] takes its scan enable from another net"
    }
    set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_core hclk}} {
      error "scan: no clock port found behind [$inst getName] ('$clock')"
    }
    set domain($inst) $clock
  }

  # Synchronizers
  # A first stage may drive only its second stage, so the two are stitched as one unit and no chain ends
  # between them.
  array set second_stage {}
  array set is_second {}
  foreach inst $flops {
    if {![string match *.stage1_reg [$inst getName]]} {
      continue
    }
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      error "scan: synchronizer stage [$inst getName] feeds [llength $next] flip-flops"
    }
    if {$domain($inst) ne $domain([lindex $next 0])} {
      error "scan: synchronizer stages [$inst getName] and [[lindex $next 0] getName] differ in clock"
    }
    set second_stage($inst) [lindex $next 0]
    set is_second([lindex $next 0]) 1
  }
  set units {}
  foreach inst $flops {
    if {[info exists is_second($inst)]} {
      continue
    }
    set members [list $inst]
    if {[info exists second_stage($inst)]} {
      lappend members $second_stage($inst)
    }
    lappend units [list $members {*}[scan_center $inst] $domain($inst)]
  }
  set core_units [lsearch -all -inline -index 3 $units clk_core]
  set bus_units [lsearch -all -inline -index 3 $units hclk]
  set total [llength $flops]
  set target [expr {double($total) / $chain_count}]
  set bus_flops [scan_weight $bus_units]
  puts [format "scan: %d flops, %d in clk_core, %d in hclk, %d synchronizers" $total \
    [expr {$total - $bus_flops}] $bus_flops [array size second_stage]]
  if {$bus_flops >= $target} {
    error "scan: hclk has $bus_flops flops, more than one chain holds"
  }

  # Scan port places
  set port_x {}
  set port_y {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [scan_port $block scan_in $index]
    if {$bterm eq "NULL"} {
      error "scan: no port scan_in\[$index\]"
    }
    set box [$bterm getBBox]
    lappend port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set port_center [list [expr {round([tcl::mathop::+ {*}$port_x] / double($chain_count))}] \
    [expr {round([tcl::mathop::+ {*}$port_y] / double($chain_count))}]]

  # The crossing chain: hclk flops first, then the clk_core flops nearest the last of them
  set bus_order [scan_order $bus_units $port_center]
  set handover [lrange [lindex $bus_order end] 1 2]
  set by_distance {}
  foreach unit $core_units {
    lappend by_distance [list [scan_distance $handover [lrange $unit 1 2]] $unit]
  }
  set by_distance [lsort -integer -index 0 $by_distance]
  set needed [expr {round($target) - $bus_flops}]
  set crossing_core {}
  set count 0
  foreach entry $by_distance {
    if {$count >= $needed} {
      break
    }
    lappend crossing_core [lindex $entry 1]
    incr count [llength [lindex $entry 1 0]]
  }
  set remaining [lmap entry [lrange $by_distance [llength $crossing_core] end] {lindex $entry 1}]

  # Other chains by bisection, matched to the scan ports from left to right
  set groups [scan_bisect $remaining [expr {$chain_count - 1}]]
  lappend groups [concat $bus_order [scan_order $crossing_core $handover]]
  set group_x {}
  set index 0
  foreach group $groups {
    set xs [lmap unit $group {lindex $unit 1}]
    lappend group_x [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $index]
    incr index
  }
  set ports_x {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend ports_x [list [lindex $port_x $index] $index]
  }
  set chains [dict create]
  foreach group_entry [lsort -real -index 0 $group_x] port_entry [lsort -integer -index 0 $ports_x] {
    set group_index [lindex $group_entry 1]
    set port [lindex $port_entry 1]
    set group [lindex $groups $group_index]
    if {$group_index != $chain_count - 1} {
      set group [scan_order $group [list [lindex $port_x $port] [lindex $port_y $port]]]
    }
    set instances {}
    foreach unit $group {
      lappend instances {*}[lindex $unit 0]
    }
    dict set chains $port $instances
  }

  # Stitch
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set tie_master [$db findMaster sg13g2_tiehi]
  set lockups [dict create]
  dict for {port instances} $chains {
    set previous_net [[scan_port $block scan_in $port] getNet]
    set previous ""
    foreach inst $instances {
      if {$previous ne "" && $domain($previous) ne $domain($inst)} {
        if {$domain($previous) ne "hclk" || [dict size $lockups]} {
          error "scan: chain $port passes from $domain($previous) to $domain($inst)"
        }
        # The latch is open while the hclk flop's clock is low, so the first clk_core flop takes the bit
        # that the last hclk flop launched one edge earlier.
        set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
        set latch_net [odb::dbNet_create $block scan_lockup_q]
        set reset_net [odb::dbNet_create $block scan_lockup_reset_n]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect $reset_net
        [$tie findITerm L_HI] connect $reset_net
        [$latch findITerm Q] connect $latch_net
        lassign [scan_center $previous] x1 y1
        lassign [scan_center $inst] x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        $latch setLocation $x $y
        $tie setLocation [expr {$x + [$latch_master getWidth]}] $y
        $latch setPlacementStatus PLACED
        $tie setPlacementStatus PLACED
        dict set lockups $port [list [$latch getName] [scan_name $previous]]
        set previous_net $latch_net
      }
      [$inst findITerm SCD] connect $previous_net
      set previous_net [[$inst findITerm Q] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous_net
      }
      set previous $inst
    }

    # scan_out leaves its tie and comes straight from the last flop
    set bterm [scan_port $block scan_out $port]
    if {$bterm eq "NULL"} {
      error "scan: no port scan_out\[$port\]"
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
        error "scan: scan_out\[$port\] shares its net with other loads"
      }
      if {[string match sg13g2_tie* $master]} {
        odb::dbInst_destroy $cell
        set next "NULL"
      } elseif {[string match sg13g2_buf_* $master]} {
        set next [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
      } else {
        error "scan: scan_out\[$port\] is driven by $master, not a tie"
      }
      if {$net ne [$bterm getNet] && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
      set net $next
    }
    set port_net [$bterm getNet]
    $bterm connect $previous_net
    if {![llength [$port_net getITerms]]} {
      odb::dbNet_destroy $port_net
    }
  }

  # Chain description and lengths
  set out [open $description w]
  puts $out "{"
  puts $out "  \"design\": \"[$block getName]\","
  puts $out "  \"chains\": \["
  set last [expr {$chain_count - 1}]
  for {set port 0} {$port < $chain_count} {incr port} {
    set instances [dict get $chains $port]
    set clocks [lsort -unique [lmap inst $instances {set domain($inst)}]]
    if {[llength $clocks] > 1} {
      set clocks {hclk clk_core}
    }
    set lockup null
    if {[dict exists $lockups $port]} {
      lassign [dict get $lockups $port] latch_name after
      set lockup "{\"instance\": \"$latch_name\", \"after\": \"$after\"}"
    }
    set names [lmap inst $instances {format {"%s"} [scan_name $inst]}]
    puts $out "    {"
    puts $out "      \"index\": $port,"
    puts $out "      \"scan_in\": \"scan_in\[$port\]\","
    puts $out "      \"scan_out\": \"scan_out\[$port\]\","
    puts $out "      \"clock\": \[[join [lmap clock $clocks {format {"%s"} $clock}] {, }]\],"
    puts $out "      \"length\": [llength $instances],"
    puts $out "      \"lockup\": $lockup,"
    puts $out "      \"flops\": \[\n        [join $names ",\n        "]\n      \]"
    puts $out "    }[expr {$port < $last ? "," : ""}]"
    set length [expr {[scan_wirelength $instances] / double($units_per_micron)}]
    puts [format "scan chain %d: %4d flops, %-16s %8.0f um" $port [llength $instances] [join $clocks >] $length]
  }
  puts $out "  \]"
  puts $out "}"
  close $out
}
