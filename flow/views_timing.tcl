# Liberty timing model of one mode at one corner, from the hand-off constraints, with only that corner loaded
source flow/config.tcl
set_thread_count $threads

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set top $::env(DESIGN_TOP)
set out $::env(VIEW_DIR)

# With the slow and fast libraries loaded together, write_timing_model gives every view the slow corner's
# clock-to-output, which hides hold misses at the chip level. So each corner has a session of its own.
read_liberty $cell_lib($corner)
foreach lib [macro_libs $corner] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $out/${top}_$corner.spef

# The hand-off constraints carry no driving cell, which write_timing_model would add to every arc
read_sdc $out/${top}_${mode}_$corner.sdc

set lib $out/${top}_${mode}_$corner.lib
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $lib.new

# Supply pins and area
# write_timing_model gives the supply ports as plain inputs. They become pg_pins with a voltage map, as in the kit's
# SRAM libraries, so that the chip's tools take them for supplies and not for unconnected inputs. The area becomes
# the block's outline, which is what the chip's floorplan gives it.
set handle [open $lib.new]
set text [read $handle]
close $handle
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  set name [$term getName]
  switch [$term getSigType] {
    POWER { lassign [list primary_power $volts] type level }
    GROUND { lassign [list primary_ground 0.0] type level }
    default { continue }
  }
  set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_pin "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }"
  if {[regsub $pin $text $pg_pin text] != 1} {
    error "views: no plain supply pin $name in $lib.new"
  }
  if {![regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1  voltage_map($name, $level);\n" text]} {
    error "views: no nom_voltage in $lib.new"
  }
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [format %.3f [expr {double([$die dx]) / $units * [$die dy] / $units}]]
if {![regsub {(\n\s*area\s*:\s*)[0-9.]+} $text "\\1$area" text]} {
  error "views: no cell area in $lib.new"
}
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
file delete $lib.new
