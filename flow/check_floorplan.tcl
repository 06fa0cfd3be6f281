# Placed design and flow settings against the floorplan targets, with the density by region and bin.
# CHECK_FAULT plants one known error first (utilization, halo, pin_side, orientation, routing_layer,
# density, seven_chains, unstitched, lockup) to show that its check fails.
source flow/setup.tcl
source flow/plan.tcl

set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
set findings {}
proc finding {check text} {
  global findings
  lappend findings "$check: $text"
}

read_db $build/3_place.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $units}]
set core_y [expr {[$core yMin] / $units}]
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]
plan_layout $core_width $core_height

# Core coordinates of a database box
proc box_um {box} {
  global units core_x core_y
  return [list [expr {[$box xMin] / $units - $core_x}] [expr {[$box yMin] / $units - $core_y}] \
    [expr {[$box xMax] / $units - $core_x}] [expr {[$box yMax] / $units - $core_y}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# Limits of the specification
set limits_file signoff/desman_rtsa.limits.toml
set handle [open $limits_file]
set limits_text [read $handle]
close $handle
if {![regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer] ||
    ![regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits_text -> top_supply_layer]} {
  error "check_floorplan: no routing layers in $limits_file"
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells $inst
  }
}

# Scan ports by plain name, escaped or not
set scan_ports {}
foreach bterm [$block getBTerms] {
  set port [string map {\\ {}} [$bterm getName]]
  if {[string match scan_* $port]} {
    dict set scan_ports $port $bterm
  }
}

# Planted faults
switch -- $fault {
  utilization {
    set ::env(UTILIZATION) 40
  }
  halo {
    set macro_box [[lindex $macros 0] getBBox]
    [lindex $cells 0] setLocation [expr {[$macro_box xMax] + 2000}] [$macro_box yMin]
  }
  pin_side {
    place_pin -pin_name trigger -layer Metal3 -location [list 0 [expr {$core_y + 100}]] -force_to_die_boundary
  }
  orientation {
    set inst [$block findInst u_fft.u_delay64.u_macro]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
  routing_layer {
    set_routing_layers -signal Metal2-TopMetal2
  }
  density {
    set main_limit 0.30
  }
  seven_chains {
    # Chain 7 behind chain 6
    set tail [[dict get $scan_ports {scan_out[6]}] getNet]
    foreach iterm [[[dict get $scan_ports {scan_in[7]}] getNet] getITerms] {
      $iterm disconnect
      $iterm connect $tail
    }
    [dict get $scan_ports {scan_out[6]}] disconnect
  }
  unstitched {
    # The first flop between two others leaves its chain, whose neighbours close the gap
    foreach inst $cells {
      if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
      }
      set gap [[$inst findITerm SCD] getNet]
      set before [$gap getFirstOutput]
      set after [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
        expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
      }]
      if {$before ne "NULL" && [[$before getMTerm] getName] eq "Q" && [llength $after] == 1} {
        [lindex $after 0] disconnect
        [lindex $after 0] connect $gap
        [$inst findITerm SCD] disconnect
        break
      }
    }
  }
  lockup {
    # Lockup latch bypassed
    set latch [$block findInst scan_lockup_latch]
    set bypass [[$latch findITerm D] getNet]
    foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $bypass
      }
    }
  }
}

# Utilization: the outline is sized for the target with room for the tree and repair, so the placed design
# must lie at or just under it
set figures [utilization_figures]
set utilization [dict get $figures utilization]
set target $::env(UTILIZATION)
if {$utilization > $target + 1.0 || $utilization < $target - 8.0} {
  finding utilization [format "%.1f%% placed, the target is %.0f%% (%.0f%% to %.0f%% allowed before the tree)" \
    $utilization $target [expr {$target - 8.0}] [expr {$target + 1.0}]]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_ratio) > 0.05} {
  finding outline [format "aspect ratio %.2f, the plan has %.2f" $aspect $aspect_ratio]
}

# Macros: planned place and orientation, signal pins facing a channel or the logic, halos clear
set macro_boxes {}
foreach inst $macros {
  dict set macro_boxes [$inst getName] [box_um [$inst getBBox]]
}
foreach inst $macros {
  set name [$inst getName]
  set slot [macro_slot $name]
  if {$slot eq ""} {
    finding macros "$name has no planned place"
    continue
  }
  lassign $slot plan_x plan_y plan_orient plan_master
  if {[[$inst getMaster] getName] ne $plan_master} {
    finding macros "$name is a [[$inst getMaster] getName], planned a $plan_master"
  }
  lassign [dict get $macro_boxes $name] x0 y0 x1 y1
  if {abs($x0 - $plan_x) > 0.01 || abs($y0 - $plan_y) > 0.01} {
    finding macros [format "%s at (%.2f, %.2f), planned at (%.2f, %.2f)" $name $x0 $y0 $plan_x $plan_y]
  }
  if {[$inst getOrient] ne $plan_orient} {
    finding orientation "$name is [$inst getOrient], planned $plan_orient"
  }

  # The signal pins lie along the bottom edge in R0 and along the top edge in MX
  set facing_up [expr {[$inst getOrient] eq "MX"}]
  set free [expr {$facing_up ? $core_height - $y1 : $y0}]
  dict for {other box} $macro_boxes {
    lassign $box ox0 oy0 ox1 oy1
    if {$other eq $name || $ox1 <= $x0 || $ox0 >= $x1} {
      continue
    }
    if {$facing_up && $oy0 >= $y1} {
      set free [expr {min($free, $oy0 - $y1)}]
    } elseif {!$facing_up && $oy1 <= $y0} {
      set free [expr {min($free, $y0 - $oy1)}]
    }
  }
  if {$free < $channel - 0.5} {
    finding orientation [format "%s faces its pins %s into %.1f um, less than a %.0f um channel" $name \
      [expr {$facing_up ? "north" : "south"}] $free $channel]
  }
}

foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  dict for {name box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
      [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
    if {[overlap $row_box $keep_out] > 0} {
      finding halo "row [$row getName] enters the halo of $name"
    }
  }
}
foreach inst $cells {
  set cell_box [box_um [$inst getBBox]]
  dict for {name box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
      [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
    if {[overlap $cell_box $keep_out] > 0} {
      finding halo "[$inst getName] lies in the halo of $name"
    }
  }
}

# Pins on their planned edge and stretch
set die [$block getDieArea]
set port_side {}
foreach {side pattern start end} $pin_plan {
  foreach bterm [$block getBTerms] {
    set port [string map {\\ {}} [$bterm getName]]
    foreach word $pattern {
      if {[string match $word $port] && ![dict exists $port_side $port]} {
        dict set port_side $port [list $side $start $end]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set port [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $port_side $port]} {
    finding pins "$port has no planned side"
    continue
  }
  lassign [dict get $port_side $port] side start end
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    finding pins "$port is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        finding routing "$port is on $layer, above $top_layer"
      }
      switch -- $side {
        left { set edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $units - $core_y}] }
        right { set edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $units - $core_y}] }
        top { set edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $units - $core_x}] }
        bottom { set edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $units - $core_x}] }
      }
      if {!$edge || $along < $start - 0.5 || $along > $end + 0.5} {
        finding pins [format "%s is not on the %s edge between %.0f and %.0f um" $port $side $start $end]
      }
    }
  }
}

# Routing layers: signals up to the top layer, supply straps and pins on the top supply layer, nothing above
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
# The database keeps the flow's set_routing_layers
set max_level [$block getMaxRoutingLayer]
if {$max_level != $top_level} {
  finding routing "the flow routes signals up to [[$tech findRoutingLayer $max_level] getName], not $top_layer"
}
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
    }
  }
}
if {$supply_top != $supply_level} {
  finding routing "the grid reaches [[$tech findRoutingLayer $supply_top] getName], not $top_supply_layer"
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    finding routing "$net has no block pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_supply_layer} {
        finding routing "$net has a pin on [[$box getTechLayer] getName], not $top_supply_layer"
      }
    }
  }
}

# Density over the placeable (row) area of bins of about 84 sites by 10 rows, sized to divide the core evenly
set columns [expr {max(1, int(round($core_width / (84 * $site_width))))}]
set bin_rows [expr {max(1, int(round($core_height / (10 * $row_height))))}]
set bin_width [expr {$core_width / $columns}]
set bin_height [expr {$core_height / $bin_rows}]
array set placeable {}
array set used {}
proc add_to_bins {name box} {
  upvar #0 $name sums
  global bin_width bin_height columns bin_rows
  lassign $box x0 y0 x1 y1
  for {set column [expr {max(0, int($x0 / $bin_width))}]} {$column <= min($columns - 1, int($x1 / $bin_width))} {incr column} {
    for {set row [expr {max(0, int($y0 / $bin_height))}]} {$row <= min($bin_rows - 1, int($y1 / $bin_height))} {incr row} {
      set bin [list [expr {$column * $bin_width}] [expr {$row * $bin_height}] \
        [expr {($column + 1) * $bin_width}] [expr {($row + 1) * $bin_height}]]
      set area [overlap $box $bin]
      if {$area > 0} {
        set key $column,$row
        set sums($key) [expr {([info exists sums($key)] ? $sums($key) : 0.0) + $area}]
      }
    }
  }
}
foreach row [$block getRows] {
  add_to_bins placeable [box_um [$row getBBox]]
}
foreach inst $cells {
  add_to_bins used [box_um [$inst getBBox]]
}

# Regions: the main region above the FFT delays, the strip between capture and persistence, the channels
set regions [list main [list 0.0 $main_floor $core_width $core_height] \
  strip [list [lindex $strip 0] 0.0 [lindex $strip 1] $main_floor]]
foreach {name box} $channels {
  lappend regions $name $box
}
# The plan asks for no main-region bin above about 70%, so a bin may reach 72%.
if {![info exists main_limit]} {
  set main_limit 0.72
}
set csv [open [expr {$fault eq "" ? "$reports/density.csv" : "$reports/faults/density_$fault.csv"}] w]
puts $csv "kind,name,x0,y0,x1,y1,placeable_um2,cell_um2,density"
set main_peak 0.0
set main_peak_at ""
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $bin_rows} {incr row} {
    set key $column,$row
    set room [expr {[info exists placeable($key)] ? $placeable($key) : 0.0}]
    set area [expr {[info exists used($key)] ? $used($key) : 0.0}]
    set x0 [expr {$column * $bin_width}]
    set y0 [expr {$row * $bin_height}]
    set density [expr {$room > 0 ? $area / $room : 0.0}]
    puts $csv [format "bin,c%dr%d,%.2f,%.2f,%.2f,%.2f,%.1f,%.1f,%.3f" $column $row $x0 $y0 [expr {$x0 + $bin_width}] \
      [expr {$y0 + $bin_height}] $room $area $density]
    if {$y0 + $bin_height / 2 >= $main_floor && $room > 0.3 * $bin_width * $bin_height && $density > $main_peak} {
      set main_peak $density
      set main_peak_at [format "(%.0f, %.0f)" $x0 $y0]
    }
  }
}
dict for {name box} $macro_boxes {
  puts $csv [format "macro,%s,%.2f,%.2f,%.2f,%.2f,0,0,0" [string map {\\ {}} $name] {*}$box]
}
set region_lines {}
foreach {name box} $regions {
  set room 0.0
  foreach row [$block getRows] {
    set room [expr {$room + [overlap [box_um [$row getBBox]] $box]}]
  }
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [overlap [box_um [$inst getBBox]] $box]}]
  }
  set density [expr {$room > 0 ? $area / $room : 0.0}]
  puts $csv [format "region,%s,%.2f,%.2f,%.2f,%.2f,%.1f,%.1f,%.3f" $name {*}$box $room $area $density]
  lappend region_lines [format "%-22s %10.0f %10.0f %7.1f%%" $name $room $area [expr {100 * $density}]]
}
close $csv
if {$main_peak > $main_limit} {
  finding density [format "the main region reaches %.0f%% at %s, above %.0f%%" [expr {100 * $main_peak}] \
    $main_peak_at [expr {100 * $main_limit}]]
}

# Scan chains
proc plain {object} {
  string map {\\ {}} [$object getName]
}

# Driver of a net back through buffers and delay cells: {port name}, {pin iterm} or none
proc scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [plain $bterm]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Clock port behind a clock net, back through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_ports
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists clock_ports($name)]} {
    return $clock_ports($name)
  }
  set clock_ports($name) ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock_ports($name) [plain $bterm]
    }
  }
  set driver [$net getFirstOutput]
  if {$clock_ports($name) eq "" && $driver ne "NULL"} {
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set clock_ports($name) [clock_port [$input getNet]]
        break
      }
    }
  }
  return $clock_ports($name)
}

proc examples {names} {
  set shown [join [lrange $names 0 2] ", "]
  expr {[llength $names] > 3 ? "$shown and [expr {[llength $names] - 3}] more" : $shown}
}

set scan_flops {}
set spare_flops 0
set unscanned {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      lappend scan_flops $inst
    }
  } elseif {[regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]] && [$inst getName] ne "scan_lockup_latch"} {
    lappend unscanned [plain $inst]
  }
}
if {[llength $unscanned]} {
  finding stitching "[llength $unscanned] registers have no scan: [examples $unscanned]"
}

# Each chain traced back from scan_out[i] to its scan input, one scan flop or latch at a time
set chain_target 8
set outputs [lsort -integer [lmap port [dict keys $scan_ports] {
  expr {[regexp {^scan_out\[(\d+)\]$} $port -> index] ? $index : [continue]}
}]]
set chains {}
set chain_of {}
set breaks {}
set shared {}
foreach index $outputs {
  set order {}
  set seen {}
  set start ""
  set source [scan_source [[dict get $scan_ports "scan_out\[$index\]"] getNet]]
  while {$start eq ""} {
    lassign $source kind item
    if {$kind eq "port"} {
      set start $item
      break
    }
    if {$kind ne "pin"} {
      set cut [expr {[llength $order] ? "before [plain [lindex $order end]]" : "from its chain"}]
      lappend breaks "scan_out\[$index\] is cut $cut"
      break
    }
    set inst [$item getInst]
    set pin [[$item getMTerm] getName]
    if {$pin eq "Q" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      set input SCD
    } elseif {$pin eq "Q" && [regexp {^sg13g2_dl[hl]} [[$inst getMaster] getName]]} {
      set input D
    } else {
      lappend breaks "scan_out\[$index\] leads back to [plain $inst]/$pin, which is neither a scan flop nor a latch"
      break
    }
    if {[dict exists $seen $inst]} {
      lappend breaks "scan_out\[$index\] leads back into a loop at [plain $inst]"
      break
    }
    dict set seen $inst 1
    lappend order $inst
    set source [scan_source [[$inst findITerm $input] getNet]]
  }
  set order [lreverse $order]
  if {$start ne "" && $start ne "scan_in\[$index\]"} {
    lappend breaks "scan_out\[$index\] leads back to $start"
  }
  if {$start ne ""} {
    dict set chains $index $order
  }
  foreach inst $order {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    } elseif {[string match spare_* [$inst getName]]} {
      finding stitching "spare flop [plain $inst] is in chain $index"
      incr spare_flops -1
    } elseif {[dict exists $chain_of $inst]} {
      lappend shared "[plain $inst] ([dict get $chain_of $inst] and $index)"
    }
    dict set chain_of $inst $index
  }
}
set inputs [llength [lsearch -all -regexp [dict keys $scan_ports] {^scan_in\[\d+\]$}]]
if {[dict size $chains] != $chain_target || [llength $outputs] != $chain_target || $inputs != $chain_target} {
  finding chains "[dict size $chains] chains from $inputs scan inputs to [llength $outputs] scan outputs,\
    the target is $chain_target"
}
foreach text $breaks {
  finding chains $text
}
if {[llength $shared]} {
  finding stitching "[llength $shared] scan flops in two chains: [examples $shared]"
}

# Every scan flop in a chain, on scan_en
set loose {}
set enables {}
set disabled {}
foreach inst $scan_flops {
  if {![dict exists $chain_of $inst]} {
    lappend loose [plain $inst]
  }
  set net [[$inst findITerm SCE] getNet]
  set key [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {![dict exists $enables $key]} {
    dict set enables $key [expr {$net eq "NULL" ? "none" : [scan_source $net]}]
  }
  if {[dict get $enables $key] ne {port scan_en}} {
    lappend disabled [plain $inst]
  }
}
if {[llength $loose]} {
  finding stitching "[llength $loose] of [llength $scan_flops] scan flops in no chain: [examples $loose]"
}
if {[llength $disabled]} {
  finding scan_enable "[llength $disabled] scan flops take SCE from elsewhere than scan_en: [examples $disabled]"
}

# Clock domains: one to a chain, and from hclk into clk_core only through the lockup latch
array set clock_ports {}
set hclk_chains {}
set hclk_flops 0
set crossings {}
set lengths {}
dict for {index order} $chains {
  set previous ""
  set latch ""
  set position 0
  foreach inst $order {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      if {$previous eq "" || $latch ne ""} {
        finding domains "chain $index has [plain $inst] where no latch belongs"
      }
      set latch $inst
      continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain eq "hclk"} {
      incr hclk_flops
      if {$index ni $hclk_chains} {
        lappend hclk_chains $index
      }
    } elseif {$domain ne "clk_core"} {
      finding domains "[plain $inst] in chain $index has no clock port behind its clock ('$domain')"
    }
    if {$latch ne ""} {
      set lockup [expr {[$latch getName] eq "scan_lockup_latch" && [[$latch getMaster] getName] eq "sg13g2_dllrq_1"}]
      if {$lockup && $previous_domain eq "hclk" && $domain eq "clk_core" &&
          [clock_port [[$latch findITerm GATE_N] getNet]] eq "hclk"} {
        lappend crossings "in chain $index after flop $position"
      } else {
        finding domains "chain $index passes [plain $latch] ([[$latch getMaster] getName]) from $previous_domain to\
          $domain before [plain $inst]"
      }
    } elseif {$previous ne "" && $domain ne $previous_domain} {
      finding domains "chain $index passes from $previous_domain to $domain at [plain $inst] without the lockup latch"
    }
    incr position
    set previous $inst
    set previous_domain $domain
    set latch ""
  }
  if {$latch ne ""} {
    finding domains "chain $index ends on [plain $latch]"
  }
  lappend lengths $position
}
if {[llength $hclk_chains] > 1} {
  finding domains "hclk flops lie in chains [join $hclk_chains {, }], not in one"
}
if {[llength $crossings] > 1} {
  finding domains "the chains pass into clk_core [llength $crossings] times: [join $crossings {, }]"
}
if {[$block findInst scan_lockup_latch] ne "NULL" && ![llength $crossings]} {
  finding domains "scan_lockup_latch is in no chain between hclk and clk_core"
}

# Chain lengths within one flop of each other
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  finding balance "the chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    more than one flop apart"
}

# A synchronizer's first stage followed by its second
dict for {index order} $chains {
  foreach inst $order next [lrange $order 1 end] {
    if {![string match *.stage1_reg [$inst getName]]} {
      continue
    }
    if {$next eq ""} {
      finding synchronizer "chain $index ends on [plain $inst]"
    } elseif {[[$next getMaster] findMTerm SCD] eq "NULL" ||
        [scan_source [[$next findITerm D] getNet]] ne [list pin [$inst findITerm Q]]} {
      finding synchronizer "[plain $inst] in chain $index is followed by [plain $next], not by its second stage"
    }
  }
}
set scan_summary [format "scan %d chains of %s flops (%d flops in chains, %d on hclk), lockup latch %s,\
  %d spare flops outside" [dict size $chains] [join $lengths /] [dict size $chain_of] $hclk_flops \
  [expr {[llength $crossings] ? [join $crossings {, }] : "none"}] $spare_flops]

# Result
set result [expr {$fault eq "" ? "$reports/check_floorplan.txt" : "$reports/faults/check_floorplan_$fault.txt"}]
file mkdir [file dirname $result]
set out [open $result w]
puts $out "# Floorplan checks on $build/3_place.odb[expr {$fault ne "" ? ", with the planted fault $fault" : ""}]"
puts $out [format "core %.2f x %.2f um (%d rows), aspect %.2f" $core_width $core_height \
  [expr {int(round($core_height / $row_height))}] $aspect]
puts $out [format "utilization %.1f%% (%d cells, %.0f um2 over %.0f um2 of core without macros)" $utilization \
  [dict get $figures cells] [dict get $figures cell_area] \
  [expr {[dict get $figures core_area] - [dict get $figures macro_area]}]]
puts $out [format "main region peak bin density %.1f%% at %s (bins of %.2f x %.2f um)" [expr {100 * $main_peak}] \
  $main_peak_at $bin_width $bin_height]
puts $out $scan_summary
puts $out ""
puts $out [format "%-22s %10s %10s %8s" region "rows um2" "cells um2" density]
puts $out [join $region_lines "\n"]
puts $out ""
foreach item $findings {
  puts $out "FAIL $item"
}
puts $out [expr {[llength $findings] ? "CHECK FLOORPLAN FAIL ([llength $findings] findings)" : "CHECK FLOORPLAN PASS"}]
close $out
puts [join [lrange $findings 0 40] "\n"]
if {[llength $findings]} {
  puts "check_floorplan: [llength $findings] findings, see $result"
  exit 1
}
puts "check_floorplan: pass"
