# Antenna diodes at the SRAMs and at gates near a limit, shared by global routing, the final stage and the ECOs
#
# The kit's rule lets a driver's diffusion protect a gate wherever it joins the net. We place diodes for the
# stricter reading, in which a driver or a diode protects a gate only from the metal layer that joins it. An SRAM
# input leads to gates inside the SRAM over its own wire, which takes up to 41% of the ratio of 200, and an SRAM
# output's driver joins its pin through the SRAM's metal. The router's check sees neither, so every SRAM input gets
# a diode beside its pin, and every gate that an SRAM output drives gets one beside its input. Tied inputs get them
# too, because a tie cell drives up to eight SRAM pins in up to four SRAMs. Pins of one net within diode_reach of
# each other share a diode.
#
# A repair that buffers such a net leaves the diode on the net before the buffer. The pass therefore runs again
# after each stage that edits the netlist, before its legalization and incremental route, and adds a diode wherever
# a pin's or a gate's net has none within diode_reach. The reach covers the legalizer's move of a diode from its
# pin, about 60 um at most at this density.

set diode_reach 80.0

# A diode on net, placed at x y (DBU) within the core, for the legalization to move to a free site
proc add_diode {name net x y} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode_master eq "NULL"} {
    error "antenna diodes: no sg13g2_antennanp in the database's libraries"
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set diode [odb::dbInst_create $block $diode_master $name]
  if {$diode eq "NULL"} {
    error "antenna diodes: instance $name exists"
  }
  [$diode findITerm A] connect $net
  $diode setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  $diode setPlacementStatus PLACED
}

# Places (DBU) of the diodes on net
proc net_diodes {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend places [[$iterm getInst] getLocation]
    }
  }
  return $places
}

# 1 if net carries a diode within diode_reach of x y (DBU)
proc diode_near {net x y} {
  global diode_reach
  set reach [expr {$diode_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach place [net_diodes $net] {
    lassign $place dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Diodes where an SRAM input or a gate that an SRAM output drives has none within reach, named prefix_N. Clock pins
# are left alone (the tree's buffers drive them). Returns the counts of diodes at SRAM inputs and at gates.
proc macro_diodes {prefix} {
  set block [ord::get_db_block]
  set inputs 0
  set gates 0
  set number 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {![diode_near $net $x $y]} {
          while {[$block findInst ${prefix}_$number] ne "NULL"} {
            incr number
          }
          add_diode ${prefix}_$number $net $x $y
          incr inputs
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} {
            continue
          }
          lassign [$load getAvgXY] found x y
          if {![diode_near $net $x $y]} {
            while {[$block findInst ${prefix}_$number] ne "NULL"} {
              incr number
            }
            add_diode ${prefix}_$number $net $x $y
            incr gates
          }
        }
      }
    }
  }
  puts "antenna diodes ($prefix): $inputs at SRAM inputs, $gates at gates that SRAM outputs drive"
  return [list $inputs $gates]
}

# Gate pins that the router's own antenna reading puts within margin of a cumulative limit, as a list of pin name,
# ratio and dbITerm. The stricter reading counts slightly more metal at a standard cell's input than the router's
# check does (under 1% on the gates compared), and the router never repairs a net under its limit. The report
# holds every net's ratios (over 150 MB), so it is removed once read.
proc marginal_pins {report margin} {
  check_antennas -verbose -report_file $report
  set block [ord::get_db_block]
  set ratios {}
  set pin ""
  set ratio 0
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      incr count
      continue
    }
    regexp {^\s*Cumulative area ratio:\s*(\S+)} $line -> ratio
    if {![regexp {^\s*Required ratio:\s*(\S+) \(Cumulative area\)} $line -> limit]} {
      continue
    }
    if {$limit > 0 && $ratio >= $margin * $limit && (![dict exists $ratios $pin] || $ratio > [dict get $ratios $pin])} {
      dict set ratios $pin $ratio
    }
  }
  close $handle
  file delete $report
  if {!$count} {
    error "antenna margin: no pin found in the router's antenna report"
  }

  set pins {}
  dict for {pin ratio} $ratios {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set term [string range $pin [expr {$split + 1}] end]
    if {$inst eq "NULL"} {
      error "antenna margin: no instance for pin $pin"
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm [string map {\\ {}} $term]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna margin: no connected pin $pin"
    }
    puts [format "antenna margin: %s at %.2f" $pin $ratio]
    lappend pins [list $pin $ratio $iterm]
  }
  puts "antenna margin: $count pins read, [llength $pins] within [expr {round((1 - $margin) * 100)}]% of their limit"
  return $pins
}
