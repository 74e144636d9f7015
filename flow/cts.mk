# Clock tree

# The kit's Liberty limits every net to a fanout of 8, clock nets too, so
# leaf clusters hold 8 sinks at most. Buffers every 100 um along the tree's
# wires gave 21 levels and 4.5 ns of insertion; every 600 um on Metal4 gave
# 7 levels and 3.4 ns.
# Each macro's two clock pins form a cluster of their own, with a buffer at
# the macro, since the tool put up to three macros on one 1,600 um leaf net.
# CTS_ARGS replaces the flow's own flags, so each is repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 2 -macro_clustering_max_diameter 60 -distance_between_buffers 600 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -apply_ndr none

# Clock wires are estimated as Metal4, where global routing puts them.
export PRE_CTS_TCL = $(FLOW_DIR)pre_cts.tcl

# Timing repair follows the tree in our own hook, with the port budgets
# measured against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.0
