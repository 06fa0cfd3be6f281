# Abutment test of the decap cells: every standard-cell master of a database (ABUTMENT_FROM), and each decap,
# between a decap_4 and a decap_8, each way round, in R0 and MX rows and in both orientations of each row. Writes
# the placement as DEF and a table of the tested edges to ABUTMENT_DIR, for stream-out and the kit's DRC.

source flow/config.tcl
set_thread_count $threads
set out_dir $::env(ABUTMENT_DIR)
file mkdir $out_dir

# Masters in use
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $::env(ABUTMENT_FROM)
set names {}
foreach inst [[[$source_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    dict set names [$master getName] 1
  }
}
odb::dbDatabase_destroy $source_db
set names [lsort [concat [dict keys $names] {sg13g2_decap_4 sg13g2_decap_8}]]
puts "masters in use: [llength $names]"

read_lef $tech_lef
read_lef $cell_lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip decap_abutment]
set units [$block getDbUnitsPerMicron]
$block setDefUnits $units
set site [[lindex [$db getLibs] 0] findSite CoreSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Groups of decap, master and decap, 4 sites apart, on rows of 600 sites
set decap_4 [$db findMaster sg13g2_decap_4]
set decap_8 [$db findMaster sg13g2_decap_8]
set row_sites 600
set row_width [expr {$row_sites * $site_width}]
set gap [expr {4 * $site_width}]
set margin [expr {8 * $site_width}]
set groups {}
foreach name $names {
  foreach row_orient {R0 MX} {
    set flips [expr {$row_orient eq "R0" ? {R0 MY} : {MX R180}}]
    foreach orient $flips {
      foreach pair [list [list $decap_4 $decap_8] [list $decap_8 $decap_4]] {
        lappend groups [list $name $row_orient $orient {*}$pair]
      }
    }
  }
}

proc place {name master orient x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

set table [open $out_dir/edges.tsv w]
puts $table [join {group master row cell_orient left_decap right_decap left_edge_um right_edge_um y_um} \t]
set rows {R0 {} MX {}}
set index 0
foreach group $groups {
  lassign $group name row_orient orient left right
  set master [$db findMaster $name]
  set width [expr {[$left getWidth] + [$master getWidth] + [$right getWidth]}]
  set row_list [dict get $rows $row_orient]
  if {![llength $row_list] || [lindex $row_list end 1] + $width > $row_width - $margin} {
    lappend row_list [list {} $margin]
  }
  set row_index [expr {[llength $row_list] - 1}]
  set x [lindex $row_list end 1]
  set y [expr {(2 * $row_index + ($row_orient eq "MX")) * $row_height}]
  set decap_orient [expr {$row_orient eq "R0" ? "R0" : "MX"}]
  place g${index}_left $left $decap_orient $x $y
  set cell_x [expr {$x + [$left getWidth]}]
  place g${index}_cell $master $orient $cell_x $y
  set right_x [expr {$cell_x + [$master getWidth]}]
  place g${index}_right $right $decap_orient $right_x $y
  puts $table [join [list g$index $name $row_orient $orient [$left getName] [$right getName] \
    [expr {double($cell_x) / $units}] [expr {double($right_x) / $units}] [expr {double($y) / $units}]] \t]
  lset row_list end 1 [expr {$right_x + [$right getWidth] + $gap}]
  dict set rows $row_orient $row_list
  incr index
}
close $table

# Die, rows and plain fill between the groups
set row_count [expr {2 * max([llength [dict get $rows R0]], [llength [dict get $rows MX]])}]
$block setDieArea [odb::new_Rect 0 0 $row_width [expr {$row_count * $row_height}]]
$block setCoreArea [odb::new_Rect 0 0 $row_width [expr {$row_count * $row_height}]]
for {set row 0} {$row < $row_count} {incr row} {
  odb::dbRow_create $block row_$row $site 0 [expr {$row * $row_height}] [expr {$row % 2 ? "MX" : "R0"}] \
    HORIZONTAL $row_sites $site_width
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
puts "groups placed: $index on $row_count rows, die [expr {double($row_width) / $units}] x\
  [expr {double($row_count * $row_height) / $units}] um"
write_def $out_dir/decap_abutment.def
