# Port timing of the block's netlist or of its Liberty model, for the views check. Runs in sta.
# The settings file names the side, the views and the ports with their clocks.
source $::env(ARCS_SETTINGS)

proc report_line {args} {
  puts "arcs: [join $args { }]"
}

# Block: netlist, parasitics and hand-off constraints, as the chip's integrator would read them
if {$side eq "block"} {
  foreach lib $liberty {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $top
  read_spef $spef
  read_sdc $sdc

  foreach port [concat [all_inputs] [all_outputs]] {
    report_line slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
  }
  report_line worst setup [sta::format_time [sta::worst_slack_cmd max] 4]
  report_line worst hold [sta::format_time [sta::worst_slack_cmd min] 4]
}

# Model: one instance of the Liberty cell, with the block's clocks and loads on a top level of its own. The clocks
# are propagated, as at the chip after its tree is built. With ideal clocks the timer would shift the model's arcs
# by its clock tree paths, which are the earliest and latest registers and not their mean.
if {$side eq "model"} {
  read_liberty $model
  read_verilog $wrapper
  link_design ${top}_top
  foreach {clock period port} $clocks {
    create_clock -name $clock -period $period [get_ports $port]
    set_propagated_clock [get_clocks $clock]
  }
  foreach {port load} $loads {
    set_load $load [get_ports $port]
  }
}

# The conditions of write_timing_model: no derates and no uncertainty, and every port at 0 against its clock.
# The slack of each port is then the period less the model's setup time or clock-to-output, or the negative
# hold time.
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

proc path_slack {args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [sta::format_time [[lindex $ends 0] slack] 4]
}

foreach {port clock} $inputs {
  report_line arc $port setup [path_slack -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
  report_line arc $port hold [path_slack -from [get_ports $port] -to [get_clocks $clock] -path_delay min]
}
foreach {port clock} $outputs {
  report_line arc $port output [path_slack -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
}
