# After global placement: scan chains are stitched by location, each
# macro's MBIST data pins get their fan-out tree, and SRAM outputs with a
# far capture register a buffer at the pin.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/bist_fanout.tcl
source $flow_dir/dout_buffers.tcl
