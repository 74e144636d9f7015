# Global route

# Layer adjustments and clock layers are set here rather than in
# FASTROUTE_TCL, which the placer also reads.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)post_global_route.tcl

# Repair on global route parasitics. Without it the first global route
# read -0.65 ns of setup and -0.14 ns of hold at the slow corner. Only the
# worst 5% of the violating endpoints get the slower TNS repair.
export SKIP_INCREMENTAL_REPAIR = 0

# A few overflows left in one small spot go on to detailed routing, which
# clears them, rather than stopping the flow after its retries.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
export TNS_END_PERCENT = 5

# Detailed route

# Plain filler cells only, since decap cells break the kit's M1.b rule. They
# go in after detailed routing: placed before it, they left antenna repair
# no room for its diodes (DPL-0036 on 111 diodes).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
