# Drop revision floorplan: the drop's netlist in the base's outline, rows, pins and macro places
source flow/setup.tcl

read_physical
read_timing
read_verilog $build/synth.v
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]

# Scan-ready flops and tie cells, as in the base floorplan
scan_replace
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  incr scan_flops
}
puts "scan flops: $scan_flops"
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# The base's final database, read into a database of its own
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(FLOORPLAN_FROM)
set base [[$base_db getChip] getBlock]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc microns {rect} {
  global units
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / $units}}]
}

# Outline, then the base's rows in place of the full ones
initialize_floorplan -site CoreSite -die_area [microns [$base getDieArea]] -core_area [microns [$base getCoreArea]]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach row [$base getRows] {
  lassign [$row getOrigin] x y
  odb::dbRow_create $block [$row getName] $site $x $y [$row getOrient] [$row getDirection] [$row getSiteCount] \
    [$row getSpacing]
}
make_layer_tracks
set_parasitics

# Macros where the base has them
set macros 0
foreach base_inst [$base getInsts] {
  if {![[$base_inst getMaster] isBlock]} {
    continue
  }
  set inst [$block findInst [$base_inst getName]]
  if {$inst eq "NULL"} {
    error "drop floorplan: the base's macro [$base_inst getName] is not in the drop's netlist"
  }
  $inst setOrient [$base_inst getOrient]
  $inst setOrigin {*}[$base_inst getOrigin]
  $inst setPlacementStatus [$base_inst getPlacementStatus]
  incr macros
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "drop floorplan: macro [$inst getName] has no place in the base"
  }
}

# Signal pins with the base's shapes; the supply pins come with the grid
set pins 0
foreach base_term [$base getBTerms] {
  if {[[$base_term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bterm [$block findBTerm [$base_term getName]]
  if {$bterm eq "NULL"} {
    error "drop floorplan: the base's port [$base_term getName] is not in the drop's netlist"
  }
  foreach base_pin [$base_term getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$base_pin getBoxes] {
      set layer [[ord::get_db_tech] findLayer [[$box getTechLayer] getName]]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus [$base_pin getPlacementStatus]
  }
  incr pins
}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "drop floorplan: port [$bterm getName] has no pin in the base"
  }
}
# Spare cells where the base has them, each with its tie nets
set spares 0
foreach base_inst [$base getInsts] {
  if {![string match spare_* [$base_inst getName]]} {
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [[$base_inst getMaster] getName]] [$base_inst getName]]
  foreach base_iterm [$base_inst getITerms] {
    set base_net [$base_iterm getNet]
    if {$base_net eq "NULL" || [$base_net getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$block findNet [$base_net getName]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$base_net getName]]
    }
    [$inst findITerm [[$base_iterm getMTerm] getName]] connect $net
  }
  $inst setOrient [$base_inst getOrient]
  $inst setOrigin {*}[$base_inst getOrigin]
  $inst setPlacementStatus [$base_inst getPlacementStatus]
  $inst setDoNotTouch [$base_inst isDoNotTouch]
  incr spares
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "from the base: [llength [$block getRows]] rows, $macros macros, $pins pins, $spares spare cells"

report_design_area
report_plan_utilization $reports/1_floorplan_util.txt
save_stage 1_floorplan
