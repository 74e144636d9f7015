# Timing repair on the built tree
#
# The flow SDC is read again once the tree exists, so that the port budgets
# count from the registers' mean clock arrival. The flow has unset SDC_FILE by
# now, so the path comes in NARDOO_SDC.
set flow_dir [file dirname [file normalize [info script]]]
set ::clock_tree_built 1
read_sdc $::env(NARDOO_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/clock_layers.tcl
estimate_parasitics -placement

# Roots over the fanout limit
source $flow_dir/clock_fanout.tcl

# SRAMs onto the register tree, then repeaters for clock pins far from
# their leaf buffer; late repeaters, clock gates and falling-edge registers
# are fed from earlier nets
source $flow_dir/clock_macros_on.tcl
source $flow_dir/clock_leaf_repeat.tcl
source $flow_dir/clock_taps.tcl

# Trunk nets: double width and spacing
# A clock net whose loads are all buffers, inverters or gates of the tree
# carries the trunk or a branch, and gets the rule. Leaf nets keep the default.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [expr { 2.0 * [$layer getWidth] / [$block getDbUnitsPerMicron] }]
  lappend spacings $layer_name [expr { 2.0 * [$layer getSpacing] / [$block getDbUnitsPerMicron] }]
}
if { [$block findNonDefaultRule clock_trunk] eq "NULL" } {
  create_ndr -name clock_trunk -width $widths -spacing $spacings
}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } continue
  set loads 0
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    incr loads
    set master [[[$iterm getInst] getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} $master] } { incr tree_loads }
  }
  if { $loads > 0 && $loads == $tree_loads } {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
utl::info FLW 1021 "$trunk_nets clock trunk and branch nets take the clock_trunk rule"

# Macro and early register clock pins brought up to the others
source $flow_dir/clock_balance.tcl

# Tester inputs held past the tree's insertion delay
source $flow_dir/input_hold.tcl
estimate_parasitics -placement

# Before repair
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -digits 3

repair_timing_helper

# Legalise; pre_cts.tcl has the strip's new cells join its group first
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# After repair
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
