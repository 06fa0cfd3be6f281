# Decap and plain fill by floorplan region of a final database (DECAP_DATABASE), as a table to DECAP_REPORT

source flow/config.tcl
source flow/plan.tcl

foreach variable {DECAP_DATABASE DECAP_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts stderr "decap_report: $variable is not set"
    exit 1
  }
}
read_db $::env(DECAP_DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]
plan_layout $core_width $core_height

# Regions in core coordinates, first match wins
set regions [list main [list 0.0 $main_floor $core_width $core_height]]
foreach {name box} $channels {
  lappend regions $name $box
}
lappend regions \
  capture_strip [list [lindex $strip 0] 0.0 [lindex $strip 1] $main_floor] \
  capture_window [list 0.0 0.0 [lindex $strip 0] $main_floor] \
  persistence_fft [list [lindex $strip 1] 0.0 $core_width $main_floor]

proc region_of {x y} {
  global regions
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return outside
}

# Counts and areas by region and kind
set kinds {decap_8 decap_4 fill}
foreach {name box} [concat $regions {outside {}}] {
  foreach kind $kinds {
    dict set counts $name $kind 0
    dict set areas $name $kind 0.0
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    continue
  }
  switch -glob [$master getName] {
    sg13g2_decap_8 { set kind decap_8 }
    sg13g2_decap_4 { set kind decap_4 }
    default { set kind fill }
  }
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $units}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $units}]
  set region [region_of $x $y]
  dict set counts $region $kind [expr {[dict get $counts $region $kind] + 1}]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  dict set areas $region $kind [expr {[dict get $areas $region $kind] + $area}]
}

set out [open $::env(DECAP_REPORT) w]
set format "%-22s %9s %9s %12s %12s %12s"
set header [format $format region decap_8 decap_4 "decap um2" "fill um2" "decap share"]
puts $out $header
puts $header
set totals {decap_8 0 decap_4 0 decap 0.0 fill 0.0}
foreach region [concat [dict keys $regions] outside] {
  set decap [expr {[dict get $areas $region decap_8] + [dict get $areas $region decap_4]}]
  set fill [dict get $areas $region fill]
  if {$decap + $fill == 0} {
    continue
  }
  set line [format "%-22s %9d %9d %12.1f %12.1f %11.1f%%" $region [dict get $counts $region decap_8] \
    [dict get $counts $region decap_4] $decap $fill [expr {100.0 * $decap / ($decap + $fill)}]]
  puts $out $line
  puts $line
  dict incr totals decap_8 [dict get $counts $region decap_8]
  dict incr totals decap_4 [dict get $counts $region decap_4]
  dict set totals decap [expr {[dict get $totals decap] + $decap}]
  dict set totals fill [expr {[dict get $totals fill] + $fill}]
}
set line [format "%-22s %9d %9d %12.1f %12.1f %11.1f%%" total [dict get $totals decap_8] [dict get $totals decap_4] \
  [dict get $totals decap] [dict get $totals fill] \
  [expr {100.0 * [dict get $totals decap] / max(1e-9, [dict get $totals decap] + [dict get $totals fill])}]]
puts $out $line
puts $line
close $out
