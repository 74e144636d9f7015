# Global routing layers
#
# Crowding Metal2 slows detailed routing most, so it keeps the largest
# reserve. Clock nets stay on Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Configuration strip fence off
# The strip only steers placement. Antenna repair legalises its diodes with
# the strip still a fence, and those that land in it fail (DPL-0036), so
# the region and its group are removed once the tree is built.
set block [ord::get_db_block]
set strip_group [$block findGroup config_strip]
if { $strip_group ne "NULL" } {
  foreach inst [$strip_group getInsts] { $strip_group removeInst $inst }
  odb::dbGroup_destroy $strip_group
}
set strip_region [$block findRegion config_strip]
if { $strip_region ne "NULL" } {
  odb::dbRegion_destroy $strip_region
}

# Double-width rule on the trunk only
# The tree step gives the rule to every net whose loads are all tree cells,
# which takes in the leaf nets that drive balance buffers. Among the event
# FIFO's capture registers in the 77 um gap between its macros those left 13
# overflows that global routing could not clear in 42 minutes of retries,
# dropping the rule one net at a time. Leaf nets and the nets that feed
# balance, macro and tap buffers route with the default rule. A routed net
# keeps whatever it has.
set unruled 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] eq "NULL" || [$net getWire] ne "NULL" } continue
  set leaf [string match *_leaf_* [$net getName]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(clkbal_|macro_clock_|clock_tap_)} [[$iterm getInst] getName]] } {
      set leaf 1
    }
  }
  if { $leaf } {
    $net setNonDefaultRule NULL
    incr unruled
  }
}
utl::info FLW 1085 "$unruled leaf clock nets route with the default rule"

# Incremental global routes after repair
# ORFS routes the nets of each repair incrementally, without
# -allow_congestion. Over the macro rows, where no vertical track crosses a
# macro, such a route can end with overflow that the first route had cleared
# in its extra iterations, and the stage then stopped (GRT-0116 after
# repair_design, with the first route at no overflow). Allowed to go on, the
# incremental route left the router without routes for the parasitics
# estimate after antenna repair (EST-0005). So each incremental route is
# closed with congestion allowed and followed by a global route of the
# whole chip with the flow's arguments, which takes about two minutes.
#
# A whole-chip route right after an incremental route that had nothing to
# route stopped trial t5 with a negative edge usage (GRT-0228, usage 65534
# after the power recovery step had changed nothing), so the whole-chip
# route is skipped while the cells and nets are those of the last route.
proc ::nardoo_route_state { } {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
  return [list [llength [$block getNets]] [lsort -stride 2 -index 0 $masters]]
}
if { [info commands ::nardoo_global_route] eq "" } {
  rename ::global_route ::nardoo_global_route
  proc ::global_route { args } {
    if { "-end_incremental" ni $args } {
      set result [uplevel 1 [list ::nardoo_global_route {*}$args]]
      if { "-start_incremental" ni $args } { set ::nardoo_routed_state [::nardoo_route_state] }
      return $result
    }
    if { "-allow_congestion" ni $args } { lappend args -allow_congestion }
    uplevel 1 [list ::nardoo_global_route {*}$args]
    # An ECO round that reroutes only its changed nets keeps every other
    # net's guide (flow/eco.tcl)
    if { [info exists ::nardoo_incremental_only] && $::nardoo_incremental_only } {
      utl::info FLW 1131 "Incremental global route only: the other nets keep their guides and wiring"
      return
    }
    if { [info exists ::nardoo_routed_state] && $::nardoo_routed_state eq [::nardoo_route_state] } {
      utl::info FLW 1101 "No cell or net changed since the last global route; whole-chip route skipped"
      return
    }
    set whole $::env(GLOBAL_ROUTE_ARGS)
    set at [lsearch -exact $args -congestion_report_file]
    if { $at >= 0 } { lappend whole -congestion_report_file [lindex $args [expr { $at + 1 }]] }
    utl::info FLW 1100 "Global route of the whole chip after the incremental route"
    set result [uplevel 1 [list ::nardoo_global_route {*}$whole]]
    set ::nardoo_routed_state [::nardoo_route_state]
    return $result
  }
}
