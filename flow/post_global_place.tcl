# After global placement: scan chains are stitched by location, and each
# macro's MBIST data pins get their fan-out tree.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/bist_fanout.tcl
