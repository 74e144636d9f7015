# ECO round on the routed database: the last slew, setup and hold repair
#
# Repairs on parasitics extracted from the routed database and reroutes only
# what changed. The parasitics come from eco_extract.tcl, run on the same
# database in a session of its own. It reads ECO_INPUT (relative to
# RESULTS_DIR) and writes ECO_OUTPUT.

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold margin: the first round repairs on estimates for every net it
# changes, and its whole-chip route then moves clock and data wiring (run 5
# read -0.116 ns at a scan input after a round with 0.05 ns). The second
# round repairs on the first round's own extraction and routes only the nets
# whose pins changed and the nets with the trunk's rule, inside the guides
# that they already had (see the detailed route below), so 0.10 ns covers
# what its route moves: trial t9 read +0.085 ns at sign-off after a round at
# 0.10 ns on run 18's round-1 database. Before, the second round routed the
# whole chip globally again, its rule nets took new paths, and run 18 needed
# 0.15 ns there (379 delay cells, against 67 at 0.10 ns).
set eco_hold_margin [expr { [info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) == 2 ? 0.10 : 0.05 }]
# SRAM macro input pins take 0.2 ns in both rounds (eco_pin_hold.tcl): a
# macro's own clock leaf moved their hold by 0.13 ns between a round's
# estimates and its extraction in run 13, and they have about 10 ns of setup
# slack. Paths to them from registers on the macro's own clock buffer take
# the register margin.
set eco_macro_hold_margin 0.2

proc eco_report { title } {
  utl::info FLW 1042 "Timing $title"
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns -digits 3
  report_checks -path_delay min -group_path_count 10 -format end -scenes slow
  report_checks -path_delay min -group_path_count 10 -format end -scenes fast
}

# Connectivity of every net: its pins, their cells and places. A net whose
# signature changes is rerouted.
proc eco_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend pins "port/[$bterm getName]" }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

source $flow_dir/global_route_setup.tcl
read_sdc $::env(NARDOO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_PARASITICS)_$corner.spef
}
eco_report "before the ECO, extracted"

remove_fillers
set before [eco_signatures]
set fixed_names [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } { dict set fixed_names [$inst getName] [[$inst getMaster] getName] }
}
global_route -start_incremental

# Clock balance on the extracted parasitics in each round (eco_clock.tcl):
# release 1.2's tree met the skew limit once routed, but release 1.3's gated
# wrapper subtrees and its early ungated registers did not (run 16: 0.745 ns).
# ECO_ROUND 2 repeats the clock balance, the pin limits and the repairs on
# the first round's own extraction.
set eco_round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
set ::eco_round $eco_round
utl::info FLW 1114 "ECO round $eco_round"
source $flow_dir/eco_clock.tcl

# Pin limits on the extracted parasitics, before any repair estimates them
# again
source $flow_dir/eco_pins.tcl
# Antenna diodes off their nets through the repairs
# The base route's antenna repair hung diodes on long nets. repair_design
# counts them toward the fanout limit of 8, which sign-off applies without
# them, and in run 5 it split 29 such nets with single-drive buffers on its
# estimates (one of them then drove 604 fF over 1.8 mm). Each diode is taken
# off its net here and put back on the same net after the repairs; the
# antenna check after the detailed route judges them again.
set eco_diodes {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_antennanp [[$inst getMaster] getName]] } continue
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  if { $net eq "NULL" } continue
  lappend eco_diodes [list $inst [$net getName]]
  $iterm disconnect
}
utl::info FLW 1108 "ECO: [llength $eco_diodes] antenna diodes off their nets through the repairs"

# The repairs below work on estimates, where these buffers look needless,
# and setup repair could remove them again. The nets on both sides of each
# are kept as they are until the repairs are done. (Kept instances would
# stop repair_design where it buffers a net that feeds one, RSZ-3006.)
set eco_kept {}
foreach inst [$block getInsts] {
  if { ![regexp {(^|/)eco_(clkbal|slew|cap)_} [$inst getName]] } continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
    if { ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend eco_kept $net
    }
  }
}
utl::info FLW 1107 "ECO: [llength $eco_kept] nets at the step's buffers kept through the repairs"

# Slew and capacitance on the estimates of the changed nets
repair_design -slew_margin 10 -cap_margin 10

# Setup with test_mode at 0. scan_en stays free, since the flow SDC gives it
# the capture mode's budget.
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -verbose
unset_case_analysis [get_ports test_mode]

# Hold at both corners, with the test inputs free so that shift paths count.
# Delay cells go on the missing endpoints' own pins first (eco_pin_hold.tcl),
# and repair_timing takes what is left, with a setup margin so that it
# leaves a broadcast's root alone unless the slow corner can carry the cell.
# Delay cells at the far end of long nets can break the slew limits, so slew
# is repaired again and hold once more.
source $flow_dir/eco_pin_hold.tcl
set eco_hold_setup_guard 0.15
eco_pin_hold $eco_hold_margin $eco_hold_setup_guard r${eco_round}a $eco_macro_hold_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.2 -verbose
repair_design -slew_margin 20 -cap_margin 20
eco_pin_hold $eco_hold_margin $eco_hold_setup_guard r${eco_round}b $eco_macro_hold_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.2 -verbose
foreach net $eco_kept { $net setDoNotTouch 0 }
set diodes_back 0
foreach diode $eco_diodes {
  lassign $diode inst net_name
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    odb::dbInst_destroy $inst
    continue
  }
  [$inst findITerm A] connect $net
  incr diodes_back
}
utl::info FLW 1109 "ECO: $diodes_back antenna diodes back on their nets, [expr { [llength $eco_diodes] - $diodes_back }] removed with their nets"
eco_report "after hold repair, changed nets without parasitics"

# Only new and resized cells move
set new_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $fixed_names $name] && [dict get $fixed_names $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    incr new_insts
  }
}
utl::info FLW 1048 "ECO: $new_insts new or resized cells to legalise"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && [dict exists $fixed_names [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Detailed route of the whole chip
# Incremental detailed routing rewrote the trunk nets with the double-width
# rule with opens, although none of their pins changed (103 open clock nets
# in the closing run), and a second ECO round had stopped on the same nets
# with DRT-0206. So the nets whose pins changed get a new global route, and
# then every signal net loses its wiring and is routed again from its guide,
# rule nets included.
set after [eco_signatures]
set changed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } continue
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name] } { incr changed }
}
# The second round reroutes only the nets whose pins changed and the nets
# with the tree's double-width rule, which the incremental router would
# otherwise rewrite with opens (trials t7 and t8: 111 open rule nets); the
# rest keeps the wiring that its extraction read. Its global route is the
# incremental one alone (::nardoo_incremental_only, global_route_setup.tcl),
# so that the rule nets, whose pins did not change, are routed again inside
# the guides of the first round's route (the incremental route prints no
# count of the nets it routed; this is read from the result). With the
# whole-chip global route that follows other incremental routes, a tap net
# of run 18's round-1 database came out 0.07 ns slower (trial t6) and one
# macro pin missed hold by 0.007 ns; with the incremental route alone the
# worst hold moved 0.015 ns from the round's 0.10 ns (trial t9).
# ECO_REROUTE=all or changed overrides the round's choice.
set reroute_mode [expr { $eco_round == 2 ? "changed" : "all" }]
if { [info exists ::env(ECO_REROUTE)] } { set reroute_mode $::env(ECO_REROUTE) }
set reroute_all [expr { $reroute_mode ne "changed" }]
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } continue
  set name [$net getName]
  if { !$reroute_all && [$net getNonDefaultRule] eq "NULL" && [dict exists $before $name]
       && [dict get $before $name] eq [dict get $after $name] } continue
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
utl::info FLW 1090 "ECO: $changed nets changed"
utl::info FLW 1046 "ECO: $rerouted nets rerouted"

set ::nardoo_incremental_only [expr { !$reroute_all }]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
# Antenna repair and route again. Each reroute can break the rule on a net
# that had passed, so the count falls slowly once few are left (trial t2:
# 14, 3, 2, 1 and 1 after three rounds, and sign-off's antenna check failed
# on that last net). The second round takes up to six rounds, and from its
# fourth on each diode is placed for a ratio 20% under the limit.
set antenna_rounds [expr { $eco_round == 2 ? 6 : 3 }]
set rounds 0
while { [check_antennas] && $rounds < $antenna_rounds } {
  if { $rounds >= 3 } {
    repair_antennas -ratio_margin 20
  } else {
    repair_antennas
  }
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } { utl::error FLW 1047 "ECO left unrouted nets" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

