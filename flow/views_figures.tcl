# Integration figures of the final database: outline, pins by side and layer, supply straps, layers, scan chains
source flow/config.tcl

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set report [open $::env(VIEW_DIR)/reports/figures.txt w]

proc microns {value} {
  global units
  format %.2f [expr {$value / $units}]
}

proc line {args} {
  global report
  puts $report [join $args " "]
}

line "# Integration figures of $::env(DESIGN_TOP), revision $::env(VIEW_REVISION) (run $::env(VIEW_RUN))"
line ""
line "outline die [microns [$die dx]] x [microns [$die dy]] um, core [microns [$core dx]] x [microns [$core dy]] um"
line "outline core from die: left [microns [expr {[$core xMin] - [$die xMin]}]] right\
  [microns [expr {[$die xMax] - [$core xMax]}]] bottom [microns [expr {[$core yMin] - [$die yMin]}]] top\
  [microns [expr {[$die yMax] - [$core yMax]}]] um"

# Pins by interface: the edge, the layer, and the span along the edge
set groups {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  regsub {\[\d+\]$} $name {} group
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      set along [expr {$side in {west east} ? $y : $x}]
      dict lappend groups $group [list $name $side [[$box getTechLayer] getName] $along [$term getIoType]]
    }
  }
}
line ""
line [format "%-16s %-6s %5s %-6s %-10s %s" pins dir count side layer "span along the edge (um)"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set shapes [dict get $groups $group]
  set names [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set sides [lsort -unique [lmap shape $shapes {lindex $shape 1}]]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 2}]]
  set along [lmap shape $shapes {lindex $shape 3}]
  set direction [string tolower [lindex [lsort -unique [lmap shape $shapes {lindex $shape 4}]] 0]]
  line [format "%-16s %-6s %5d %-6s %-10s %s to %s" $group $direction [llength $names] [join $sides ,] \
    [join $layers ,] [microns [tcl::mathfunc::min {*}$along]] [microns [tcl::mathfunc::max {*}$along]]]
}

# Supply straps on TopMetal1, which are the block's supply pins
line ""
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  set widths {}
  set layers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict incr layers [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend straps [$box xMin]
        lappend widths [$box getDX]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set pitches [lsort -integer -unique [lmap left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    expr {$right - $left}
  }]]
  line "supply [$net getName]: [llength $straps] vertical TopMetal1 straps, width\
    [join [lmap width [lsort -unique $widths] {microns $width}] ,] um, pitch [join [lmap pitch $pitches {microns $pitch}] ,]\
    um, first at x [microns [expr {[lindex $straps 0] - [$die xMin]}]] um"
  line "supply [$net getName] shapes by layer: [join [lmap {layer count} $layers {string cat $layer " " $count}] {, }]"
}

# Layers that signal wiring reaches, and blockages
set signal_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    dict set signal_layers [[$decoder getLayer] getName] 1
  }
}
line ""
line "signal routing layers: [lsort [dict keys $signal_layers]]"
line "placement blockages [llength [$block getBlockages]], routing obstructions [llength [$block getObstructions]]"
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
    set halo [$inst getHalo]
    dict incr halos "[microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]]"
  }
}
if {[dict size $halos]} {
  line "macro halos (left bottom right top um, count): [join [lmap {halo count} $halos {string cat "$halo: $count"}] {; }]"
} else {
  line "macro halos: none kept in the database"
}

# Scan chains, traced from each scan input through the scan flops' SCD pins, the buffers and delay cells on the
# way, and the lockup latch, to its scan output
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set root ""
  foreach term [$net getBTerms] {
    set root [$term getName]
  }
  foreach iterm [$net getITerms] {
    if {$root eq "" && [$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
      set upstream [$inst findITerm $input]
      if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
        set root [clock_root [$upstream getNet]]
      }
    }
  }
  set clock_roots($name) $root
  return $root
}

# Next element of a chain from a net: a scan flop's SCD pin, the lockup latch's D pin or a scan output port,
# looked for through single-input buffers and delay cells
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[$inst getName] eq "scan_lockup_latch" && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

line ""
line [format "%-6s %-12s %-13s %6s %9s %6s  %s" chain input output flops clk_core hclk "lockup latch"]
set total 0
set instances [llength [$block getInsts]]
for {set index 0} {$index < 64} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  if {$input eq "NULL"} {
    break
  }
  set net [$input getNet]
  set flops 0
  set domains {}
  set latch "none"
  set output "?"
  while {$flops <= $instances} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set output "broken after $flops flops ([llength $next] next elements)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set output $item
      break
    }
    if {$kind eq "latch"} {
      set latch "after flop $flops"
    } else {
      incr flops
      dict incr domains [clock_root [[$item findITerm CLK] getNet]]
    }
    set net [[$item findITerm Q] getNet]
  }
  incr total $flops
  line [format "%-6d %-12s %-13s %6d %9d %6d  %s" $index "scan_in\[$index\]" $output $flops \
    [expr {[dict exists $domains clk_core] ? [dict get $domains clk_core] : 0}] \
    [expr {[dict exists $domains hclk] ? [dict get $domains hclk] : 0}] $latch]
}
set scan_flops 0
set spare_flops 0
set flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [string match sg13g2_sdf* [[$inst getMaster] getName]]
  } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|dl|dh)} [[$inst getMaster] getName]] \
    && ![string match *dlygate* [[$inst getMaster] getName]]} {
    incr flops
  }
}
line "scan flops in chains $total, scan flops in the block $scan_flops, other flops and latches $flops"
line "spare flops out of the chains $spare_flops"
close $report
