# Placement

# Ports end on pad cells, so no port buffers.
export DONT_BUFFER_PORTS = 1

# Timing- and routability-driven global placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Cells that global placement left in or beside the configuration strip join
# its group, and cells in the gaps of the top row may need to move further
# than the default 100 rows to reach the channel.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)strip_members.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 700}

# Repair buffers come without supply connections
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)supply_connect.tcl

# Scan chains are stitched by location after global placement. The event
# FIFO's capture registers are left where placement puts them: moved to
# their pins, all 128 of them stood in the 77 um gap between the two FIFO
# macros, and global routing could not clear the gap (13 overflows after 42
# minutes of retries, then GRT-0232 after repair). An A_DOUT net whose
# register stands more than 150 um from the pin gets a buffer at the pin
# instead (dout_buffers.tcl), since repair on estimates let one such net
# reach 66.6 fF once routed (run 16).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl
