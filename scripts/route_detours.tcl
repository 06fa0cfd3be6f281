# Routed wire length and capacitance against the global route, net by net
source flow/setup.tcl
source flow/plan.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $reports}]
set listed [expr {[info exists ::env(DETOUR_COUNT)] ? $::env(DETOUR_COUNT) : 50}]
set layers {Metal2 Metal3 Metal4 Metal5}

load_stage $build/5_route.odb 1 1
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Macros by short name
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {^u_persist\.gen_bank\[(\d)\]\.u_bank\.u_counts\.u_macro$} $name {bank\1} short
  regsub {^u_[a-z]+\.u_([a-z0-9]+)\.u_macro$} $short {\1} short
  set box [$inst getBBox]
  dict set macros $short [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
if {[dict size $macros] != 16} {
  error "route_detours: found [dict size $macros] macros, the floorplan has 16"
}

# Channels between facing macro pairs, from the plan in core coordinates
plan_layout [expr {[$core dx] / $units}] [expr {[$core dy] / $units}]
set channel_boxes {}
foreach {name box} $channels {
  lassign $box x0 y0 x1 y1
  set short [string map {capture_channel_ ccap persistence_channel_ cper} $name]
  dict set channel_boxes $short [list [expr {$x0 + [$core xMin] / $units}] [expr {$y0 + [$core yMin] / $units}] \
    [expr {$x1 + [$core xMin] / $units}] [expr {$y1 + [$core yMin] / $units}]]
}

# A guide covers whole gcells, so its wire runs between the centres of its end gcells
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / $units}]

proc overlap {segment box} {
  lassign $segment x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  if {$y0 == $y1} {
    if {$y0 < $by0 || $y0 > $by1} {
      return 0.0
    }
    return [expr {max(0.0, min($x1, $bx1) - max($x0, $bx0))}]
  }
  if {$x0 < $bx0 || $x0 > $bx1} {
    return 0.0
  }
  return [expr {max(0.0, min($y1, $by1) - max($y0, $by0))}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc point_in {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# On a macro's pin edge, in a channel, in a halo, or among the cells at (x,y)
proc place_of {x y} {
  global macros channel_boxes macro_halo
  dict for {name box} $macros {
    if {[point_in $x $y [grow $box 0.5]]} {
      return $name
    }
  }
  dict for {name box} $channel_boxes {
    if {[point_in $x $y $box]} {
      return $name
    }
  }
  dict for {name box} $macros {
    if {[point_in $x $y [grow $box $macro_halo]]} {
      return "halo:$name"
    }
  }
  return [format "(%.0f,%.0f)" $x $y]
}

# A macro that cuts the pins' box in two, so that no straight route exists
proc cut_by_macro {x0 y0 x1 y1} {
  global macros
  dict for {name box} $macros {
    lassign $box mx0 my0 mx1 my1
    if {($mx0 <= $x0 && $mx1 >= $x1 && $my0 > $y0 && $my1 < $y1)
        || ($my0 <= $y0 && $my1 >= $y1 && $mx0 > $x0 && $mx1 < $x1)} {
      return 1
    }
  }
  return 0
}

# Routed segments {layer x0 y0 x1 y1} of a net
proc wire_segments {net} {
  global units
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $point ne $last} {
        lassign $last xa ya
        lassign $point xb yb
        lappend segments [list $layer [expr {min($xa, $xb) / $units}] [expr {min($ya, $yb) / $units}] \
          [expr {max($xa, $xb) / $units}] [expr {max($ya, $yb) / $units}]]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [[$decoder getVia] getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $segments
}

# Guide segments of a net in the same form
proc guide_segments {net} {
  global units gcell
  set half [expr {$gcell / 2.0}]
  set segments {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [expr {[$box xMin] / $units}]
    set y0 [expr {[$box yMin] / $units}]
    set x1 [expr {[$box xMax] / $units}]
    set y1 [expr {[$box yMax] / $units}]
    if {$x1 - $x0 > $y1 - $y0 && $x1 - $x0 > 1.5 * $gcell} {
      set y [expr {($y0 + $y1) / 2.0}]
      lappend segments [list [[$guide getLayer] getName] [expr {$x0 + $half}] $y [expr {$x1 - $half}] $y]
    } elseif {$y1 - $y0 > 1.5 * $gcell} {
      set x [expr {($x0 + $x1) / 2.0}]
      lappend segments [list [[$guide getLayer] getName] $x [expr {$y0 + $half}] $x [expr {$y1 - $half}]]
    }
  }
  return $segments
}

# Length in all, by layer, over macros, in channels and within 15 um of an SRAM pin
proc measure {segments sram_pins} {
  global macros channel_boxes layers
  set figures [dict create total 0.0 macro 0.0 channel 0.0 pin 0.0]
  foreach layer $layers {
    dict set figures $layer 0.0
  }
  foreach segment $segments {
    set layer [lindex $segment 0]
    set shape [lrange $segment 1 4]
    lassign $shape x0 y0 x1 y1
    dict set figures total [expr {[dict get $figures total] + $x1 - $x0 + $y1 - $y0}]
    if {[dict exists $figures $layer]} {
      dict set figures $layer [expr {[dict get $figures $layer] + $x1 - $x0 + $y1 - $y0}]
    }
    dict for {name box} $macros {
      dict set figures macro [expr {[dict get $figures macro] + [overlap $shape $box]}]
    }
    dict for {name box} $channel_boxes {
      dict set figures channel [expr {[dict get $figures channel] + [overlap $shape $box]}]
    }
    foreach pin $sram_pins {
      lassign $pin px py
      set near [list [expr {$px - 15}] [expr {$py - 15}] [expr {$px + 15}] [expr {$py + 15}]]
      dict set figures pin [expr {[dict get $figures pin] + [overlap $shape $near]}]
    }
  }
  return $figures
}

# Pins of a net as {x y}, driver first, and its SRAM pins apart
proc net_pins {net} {
  global units
  set drivers {}
  set loads {}
  set sram {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin [list [expr {$x / $units}] [expr {$y / $units}]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram $pin
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  return [list [concat $drivers $loads] $sram]
}

# Where the length beyond the guides lies: a stack the guides cross and the route goes round, a channel, or the
# last stretch to an SRAM pin
proc excess_kind {routed guided excess has_sram} {
  set kinds {}
  if {[dict get $guided macro] - [dict get $routed macro] > 0.25 * $excess} {
    lappend kinds around
  }
  if {[dict get $routed channel] - [dict get $guided channel] > 0.5 * $excess} {
    lappend kinds channel
  }
  if {$has_sram && [dict get $routed pin] - [dict get $guided pin] > 0.5 * $excess} {
    lappend kinds pin
  }
  if {![llength $kinds]} {
    return other
  }
  return [join $kinds +]
}

# Every signal and clock net with two pins or more
set total_keys [concat total $layers macro channel pin]
foreach key $total_keys {
  dict set totals routed_$key 0.0
  dict set totals guided_$key 0.0
}
set rows {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  lassign [net_pins $net] pins sram_pins
  if {[llength $pins] < 2} {
    continue
  }
  set routed [measure [wire_segments $net] $sram_pins]
  set guided [measure [guide_segments $net] $sram_pins]
  foreach key $total_keys {
    dict set totals routed_$key [expr {[dict get $totals routed_$key] + [dict get $routed $key]}]
    dict set totals guided_$key [expr {[dict get $totals guided_$key] + [dict get $guided $key]}]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set hpwl [expr {$x1 - $x0 + $y1 - $y0}]
  set routed_length [dict get $routed total]
  set guided_length [dict get $guided total]
  # Guides stop at gcell centres, so a net is never counted shorter than its pins' box
  set excess [expr {$routed_length - max($guided_length, $hpwl)}]
  set ends [lsort -unique [lmap pin [lrange $pins 1 end] {place_of {*}$pin}]]
  if {[llength $ends] > 4} {
    set ends [concat [lrange $ends 0 3] "+[expr {[llength $ends] - 4}]"]
  }
  lappend rows [dict create name [$net getName] pins [llength $pins] hpwl $hpwl guided $guided_length \
    routed $routed_length excess $excess detour [expr {$routed_length - $hpwl}] \
    ratio [expr {$routed_length / max($guided_length, $hpwl, 1.0)}] \
    kind [excess_kind $routed $guided $excess [llength $sram_pins]] cut [cut_by_macro $x0 $y0 $x1 $y1] \
    start [place_of {*}[lindex $pins 0]] ends [join $ends " "] \
    guided_layers [lmap layer $layers {dict get $guided $layer}] \
    routed_layers [lmap layer $layers {dict get $routed $layer}] \
    guided_macro [dict get $guided macro] routed_macro [dict get $routed macro] \
    guided_channel [dict get $guided channel] routed_channel [dict get $routed channel] \
    guided_pin [dict get $guided pin] routed_pin [dict get $routed pin]]
}

proc by_key {key list} {
  set pairs [lmap row $list {list [dict get $row $key] $row}]
  return [lmap pair [lsort -real -decreasing -index 0 $pairs] {lindex $pair 1}]
}

set beyond_guides [lrange [by_key excess $rows] 0 [expr {$listed - 1}]]
set detours {}
foreach row $rows {
  if {[dict get $row hpwl] >= 50.0 && [dict get $row routed] >= 2.0 * [dict get $row hpwl]
      && [dict get $row detour] >= 300.0} {
    lappend detours $row
  }
}
set detours [by_key detour $detours]

# Wire capacitance of the listed nets, extracted and estimated
proc wire_cap {name} {
  sta::with_output_to_variable text [list report_net -digits 5 $name]
  if {![regexp {Wire capacitance: ([0-9.]+(e[+-]?[0-9]+)?)} $text -> value]} {
    error "route_detours: no wire capacitance for $name"
  }
  return $value
}

proc slack_line {} {
  return [format "setup WNS %.3f ns, TNS %.3f ns" [expr {[sta::worst_slack_scene slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]]
}

set named [lsort -unique [concat [lmap row $beyond_guides {dict get $row name}] \
  [lmap row $detours {dict get $row name}]]]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route_$corner.spef
}
set timing [list [format "%-44s %s" "extracted (5_route_slow.spef)" [slack_line]]]
foreach name $named {
  dict set caps $name extracted [wire_cap $name]
}
estimate_parasitics -global_routing
lappend timing [format "%-44s %s" "global-route estimate, flow RC" [slack_line]]
foreach name $named {
  dict set caps $name estimate [wire_cap $name]
}

# Layers at the capacitance per length that the extraction shows on this block (pF/um, before the corner spread).
# The platform's resistance stays.
set adjusted [expr {[info exists ::env(ESTIMATE_CAPACITANCE)] ? $::env(ESTIMATE_CAPACITANCE) : {Metal5 1.9e-4}}]
set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
set rc_text [read $handle]
close $handle
foreach {layer capacitance} $adjusted {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+)" $rc_text -> resistance]} {
    error "route_detours: no resistance for $layer in the platform's RC table"
  }
  dict for {corner scale} $wire_cap_scale {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
estimate_parasitics -global_routing
lappend timing [format "%-44s %s" "global-route estimate, $adjusted" [slack_line]]
foreach name $named {
  dict set caps $name adjusted [wire_cap $name]
}

# Every net to a table
file mkdir $report_dir
set table [open $report_dir/route_detours.csv w]
puts $table [join [concat net pins hpwl guide routed excess ratio kind cut start ends \
  [lmap layer $layers {string cat guide_ $layer}] [lmap layer $layers {string cat routed_ $layer}] \
  guide_macro routed_macro guide_channel routed_channel guide_pin routed_pin] ,]
foreach row [by_key excess $rows] {
  set values [list "\"[dict get $row name]\"" [dict get $row pins]]
  foreach key {hpwl guided routed excess} {
    lappend values [format %.1f [dict get $row $key]]
  }
  lappend values [format %.2f [dict get $row ratio]] [dict get $row kind] [dict get $row cut] \
    "\"[dict get $row start]\"" "\"[dict get $row ends]\""
  foreach value [concat [dict get $row guided_layers] [dict get $row routed_layers]] {
    lappend values [format %.1f $value]
  }
  foreach key {guided_macro routed_macro guided_channel routed_channel guided_pin routed_pin} {
    lappend values [format %.1f [dict get $row $key]]
  }
  puts $table [join $values ,]
}
close $table

# Summary, the nets furthest beyond their guides, and the longest detours against the pins' box
proc layer_split {values} {
  return [join [lmap value $values {format %.0f $value}] /]
}

set out [open $report_dir/route_detours.txt w]
puts $out [format "%-10s %10s %10s" length guides routed]
foreach key $total_keys {
  puts $out [format "%-10s %10.0f %10.0f um" $key [dict get $totals guided_$key] [dict get $totals routed_$key]]
}
puts $out ""
foreach line $timing {
  puts $out $line
}

set beyond 0
foreach row $rows {
  if {[dict get $row excess] >= 50.0 && [dict get $row ratio] >= 1.5} {
    incr beyond
  }
}
puts $out ""
puts $out "Routed beyond the guides (or the pins' box) by 50 um and 1.5x or more: $beyond of [llength $rows] nets"
puts $out [format "%-50s %4s %6s %6s %6s %6s %5s  %-14s %-15s %-15s %s" net pins hpwl guide routed excess ratio kind \
  "guide M2-M5" "routed M2-M5" "start -> ends"]
foreach row $beyond_guides {
  puts $out [format "%-50s %4d %6.0f %6.0f %6.0f %6.0f %5.2f  %-14s %-15s %-15s %s -> %s" [dict get $row name] \
    [dict get $row pins] [dict get $row hpwl] [dict get $row guided] [dict get $row routed] [dict get $row excess] \
    [dict get $row ratio] [dict get $row kind] [layer_split [dict get $row guided_layers]] \
    [layer_split [dict get $row routed_layers]] [dict get $row start] [dict get $row ends]]
}

set cut 0
foreach row $detours {
  incr cut [dict get $row cut]
}
puts $out ""
puts $out "Routed at least 2x and 300 um over the pins' box: [llength $detours] nets, $cut of them with a macro\
  between their pins"
puts $out [format "%-50s %4s %6s %6s %6s %3s  %-15s %-23s %s" net pins hpwl guide routed cut "routed M2-M5" \
  "wire pF ext/est/adj" "start -> ends"]
foreach row [lrange $detours 0 [expr {$listed - 1}]] {
  set name [dict get $row name]
  puts $out [format "%-50s %4d %6.0f %6.0f %6.0f %3s  %-15s %.3f/%.3f/%.3f       %s -> %s" $name [dict get $row pins] \
    [dict get $row hpwl] [dict get $row guided] [dict get $row routed] [expr {[dict get $row cut] ? "yes" : "no"}] \
    [layer_split [dict get $row routed_layers]] [dict get $caps $name extracted] [dict get $caps $name estimate] \
    [dict get $caps $name adjusted] [dict get $row start] [dict get $row ends]]
}
foreach kind {extracted estimate adjusted} {
  set sum($kind) 0.0
  foreach row $detours {
    set sum($kind) [expr {$sum($kind) + [dict get $caps [dict get $row name] $kind]}]
  }
}
puts $out [format "Wire capacitance of the %d nets: extracted %.2f pF, estimated %.2f pF, adjusted %.2f pF" \
  [llength $detours] $sum(extracted) $sum(estimate) $sum(adjusted)]
close $out
puts "route_detours: [llength $rows] nets, $beyond beyond their guides, [llength $detours] detours,\
  $report_dir/route_detours.txt"
