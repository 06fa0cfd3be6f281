# Supply grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps as the block's supply pins
source flow/setup.tcl
load_stage $build/1_floorplan.odb 0

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# global_connect passes over dont_touch cells, so the spares' mark is lifted while it runs
set spares [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $spares {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
puts "supply pins of [llength $spares] dont_touch cells connected"
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells. The TopMetal1 straps keep the stock IHP platform pitch, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs. Their supply pins run upright on Metal4, so horizontal Metal5 straps cross every one of them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 4.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 2_pdn
