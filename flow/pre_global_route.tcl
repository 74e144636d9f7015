# Before the first global route: layers, fences, rules and the router
# wrapper (global_route_setup.tcl, which the ECO also reads), then the
# antenna diodes at the SRAM input pins (macro_diodes.tcl).
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/global_route_setup.tcl
source $flow_dir/macro_diodes.tcl
