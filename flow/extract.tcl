# Parasitics of a routed database by the kit's extraction rules, one SPEF a corner with that corner's
# capacitance spread. The session writes no database, because extraction drops the router's patches.
source flow/setup.tcl
set stage $::env(EXTRACT_STAGE)
load_stage $build/$stage.odb 0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/$stage.spef
dict for {corner scale} $wire_cap_scale {
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $build/$stage.spef > $build/${stage}_$corner.spef
}
file delete $build/$stage.spef
