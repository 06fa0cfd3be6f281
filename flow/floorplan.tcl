# Outline, macros, keep-outs and pins
source flow/setup.tcl
source flow/plan.tcl

read_physical
read_timing
read_verilog $build/synth.v
link_design $::env(DESIGN_TOP)

# Scan-ready flops, which must come before the grid: scan_replace fails on IHP once it is built
scan_replace

# Until the chains are stitched, every scan flop takes its enable from scan_en and shifts its own output, so that
# no scan pin floats and both modes time them
set scan_enable [[ord::get_db_block] findNet scan_en]
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  incr scan_flops
}
puts "scan flops: $scan_flops"

# One tie cell for each constant pin, so that no tie net crosses the die
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Outline in whole sites and rows, with the die margin around the core
set figures [utilization_figures]
lassign [plan_outline [dict get $figures cell_area] [dict get $figures macro_area]] sites rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts "core: $sites sites x $rows rows ([format %.2f $core_width] x [format %.2f $core_height] um)"
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_layer_tracks
set_parasitics
plan_layout $core_width $core_height

# Macros
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set slot [macro_slot [$inst getName]]
  if {$slot eq ""} {
    error "floorplan: no place planned for macro [$inst getName] ([[$inst getMaster] getName])"
  }
  lassign $slot x y orient master
  if {[[$inst getMaster] getName] ne $master} {
    error "floorplan: [$inst getName] is a [[$inst getMaster] getName], the plan has a $master"
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] \
    -orientation $orient -exact
  incr placed
}
if {$placed != [dict size $macro_plan]} {
  error "floorplan: placed $placed macros, the plan has [dict size $macro_plan]"
}

# Rows stop at each macro's halo, which keeps cells out of it. Row pieces under 45 um go too, so that the gap
# between the persistence columns (40 um between halos) stays free for the broadcast and the count read path.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 45

# Pins by side
foreach {side pattern start end} $pin_plan {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    error "floorplan: no port matches $pattern"
  }
  set margin [expr {$side in {left right} ? $margin_y : $margin_x}]
  set_io_pin_constraint -pin_names $ports -region "$side:[expr {$margin + $start}]-[expr {$margin + $end}]"
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 -min_distance 2

# Spare cells at fixed sites
source flow/spares.tcl
puts "spares: [place_spares $core_width $core_height] cells"

report_design_area
report_plan_utilization $reports/1_floorplan_util.txt
save_stage 1_floorplan
