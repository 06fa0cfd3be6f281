# Netlist edits that timing repair leaves alone, shared by the clock-tree and final stages

# Clock nets over the fanout limit
# Liberty's limit of 8 binds clock nets too, and repair passes them by. A clock buffer or gate with more loads
# gets copies beside its loads, each taking at most the limit, so that the loads keep their arrival. A copy adds
# a load to the driver's input net, which is split in turn.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set copies 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $iterm $x $y]
        }
      }
      if {$driver eq "" || [llength $loads] <= $limit} {
        continue
      }
      set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set groups [place_groups $loads $limit]
      foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$copies"]
        set copy_net [odb::dbNet_create $block "[$net getName]_split_$copies"]
        $copy_net setSigType CLOCK
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
          lassign $load iterm x y
          $iterm disconnect
          $iterm connect $copy_net
          incr sum_x $x
          incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr copies
      }
      set changed 1
    }
  }
  puts "clock driver copies for fanout: $copies"
  return $copies
}

# Tie nets that slew
# A shared tie cell drives its loads through a long, weak net, and the SRAM inputs allow only 0.38 ns of slew
# even where the level never changes. Every load of a tie net with a slew over the limit gets a tie cell of its
# own, placed at the pin.
proc split_slow_ties {limit} {
  set block [ord::get_db_block]
  set ties 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    set port [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set slow 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lappend loads $iterm
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit} {
          set slow 1
        }
      }
    }
    if {!$slow} {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    $inst setLocation $x $y
    foreach iterm [lrange $loads 1 end] {
      set tie [odb::dbInst_create $block $master "tie_split_$ties"]
      set tie_net [odb::dbNet_create $block "tie_split_net_$ties"]
      [$tie findITerm $port] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
      lassign [$iterm getAvgXY] found x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr ties
    }
  }
  puts "tie cells added for slew: $ties"
  return $ties
}
