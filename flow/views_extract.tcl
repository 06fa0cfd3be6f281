# SPEF of the block at each corner from one extraction by the kit's rules
source flow/config.tcl
set_thread_count $threads

set spef $::env(VIEW_DIR)/$::env(DESIGN_TOP)
read_db $::env(VIEW_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef.spef

# The kit's rules have one nominal corner. The slow and fast corners take 12% more and 12% less capacitance through
# the SPEF's unit, as sign-off extracts them.
set handle [open $spef.spef]
set nominal [read $handle]
close $handle
foreach {corner scale} {slow 1.12 typical 1.0 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" text]} {
    error "views: no '*C_UNIT 1 PF' line in $spef.spef"
  }
  set handle [open ${spef}_$corner.spef w]
  puts -nonewline $handle $text
  close $handle
}
file delete $spef.spef
