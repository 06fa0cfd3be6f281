# LEF abstract of the block: signal pins, TopMetal1 supply pins, and an obstruction over each signal layer
source flow/config.tcl
set_thread_count $threads

set lef $::env(VIEW_DIR)/$::env(DESIGN_TOP).lef
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $lef.new

# The writer also obstructs TopMetal1 over the whole block, which would cover the supply pins that the chip's
# TopMetal2 straps drop onto. The block has nothing on TopMetal1 but those straps, so the obstruction goes. Each
# strap also comes with its end pieces, which lie inside it and are dropped.
set handle [open $lef.new]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

# A rectangle inside another one of the same layer
proc covered {rect rects} {
  lassign $rect left bottom right top
  foreach outer $rects {
    lassign $outer outer_left outer_bottom outer_right outer_top
    if {$outer ne $rect && $left >= $outer_left && $bottom >= $outer_bottom && $right <= $outer_right \
      && $top <= $outer_top} {
      return 1
    }
  }
  return 0
}

set kept {}
set section ""
set layer ""
set rects {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^  (PIN|OBS)\M} $line -> section] || [regexp {^\s+END\M} $line]} {
    set layer ""
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set rects {}
    foreach next [lrange $lines [expr {$index + 1}] end] {
      if {![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $next -> left bottom right top]} {
        break
      }
      lappend rects [list $left $bottom $right $top]
    }
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> left bottom right top]} {
    if {[covered [list $left $bottom $right $top] $rects]} {
      continue
    }
  }
  if {$section eq "OBS" && $layer eq "TopMetal1"} {
    continue
  }
  lappend kept $line
}
set handle [open $lef w]
puts $handle [join $kept "\n"]
close $handle
file delete $lef.new
