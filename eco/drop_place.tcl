# Placement of the drop: the base's placement script, with global placement taken on to 5% overflow

# At the placer's default stop of 10% overflow, the drop's main region (56.8% of its rows) kept clusters of scan
# flops at up to 72.8% in one 40 x 37 um bin, above the floorplan check's 72% (design review DR4). The target
# density is no lever here, since the placer raises any target under 0.60 to 0.60 in this outline.
rename global_placement flow_global_placement
proc global_placement {args} {
  flow_global_placement {*}$args -overflow 0.05
}

source flow/place.tcl
