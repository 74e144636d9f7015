# ECO round on the routed database: clock tree repair and timing repair
#
# The tree and its balance were made on placement estimates. Routed and
# extracted, the macro clock pins arrived 0.5 ns before the registers, hold
# failed at the macro inputs, and some clock nets broke the fanout and slew
# limits. With ECO_CLOCK=1 a round mends the tree on extracted parasitics
# and balances it; with ECO_CLOCK=0 it repairs only slew, setup and hold.
# Either way it reroutes only what changed. Its parasitics come from
# eco_extract.tcl, run on the same database in a session of its own. It reads
# ECO_INPUT (relative to RESULTS_DIR) and writes ECO_OUTPUT.

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Settings
set eco_window 0.45          ;# ns below the latest clock pin that still counts as balanced
set eco_round $::env(ECO_ROUND)
set eco_clock $::env(ECO_CLOCK)   ;# 0: setup, hold and slew repair only
set eco_cell sg13g2_buf_2    ;# balance buffer for registers
set eco_macro_cell sg13g2_buf_8  ;# and for macro clock pins, whose slew limit is 0.476 ns at typical
set eco_step 0.12            ;# ns that one balance buffer adds, on extracted leaf nets
set eco_max_stages 4
set eco_hold_margin 0.05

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

# Arrival of a clk edge at a pin, at the slow corner, counted from that edge
proc eco_latency { pin { edge "^" } } {
  set vertex [lindex [$pin vertices] 0]
  set offset [expr { $edge eq "v" ? [get_property [get_clocks clk] period] / 2.0 : 0.0 }]
  set latency ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ clk (\^|v) \(clock prop\)} [$path tag] -> tag_edge] && $tag_edge eq $edge } {
        set arrival [expr { [$path arrival] * 1e9 - $offset }]
        if { $latency eq "" || $arrival > $latency } { set latency $arrival }
      }
    }
    $paths finish
  }
  return $latency
}

# Register and macro clock pins with their driving nets
proc eco_leaf_nets { } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } continue
      set master [[$iterm getInst] getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if { [$master isBlock] && $pin_name in {A_CLK A_BIST_CLK} } {
        lappend sinks $iterm
      } elseif { [$master isSequential] && $pin_name eq "CLK"
                 && ![string match *lgcp* [$master getName]] } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] > 0 } { lappend leaves [list $net $sinks] }
  }
  return $leaves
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

# Clock arrival at every register and macro clock pin, by leaf net. The
# event link registers take the falling edge and are measured apart.
proc eco_measure { } {
  report_worst_slack -max -digits 3   ;# full arrival search before the paths are read
  set measured {}
  foreach leaf [eco_leaf_nets] {
    lassign $leaf net sinks
    set found {}
    foreach iterm $sinks {
      set pin [sta::find_pin [$iterm getName]]
      if { $pin eq "NULL" || $pin eq "" } { utl::error FLW 1043 "No timing pin for [$iterm getName]" }
      if { [regexp {^u_core\.u_event_tx/evt_.*\$_DFF_NN} [[$iterm getInst] getName]] } continue
      set latency [eco_latency $pin]
      if { $latency ne "" } { lappend found [list $pin $iterm $latency] }
    }
    if { [llength $found] > 0 } { lappend measured $found }
  }
  if { [llength $measured] == 0 } { utl::error FLW 1044 "No clock pin has a propagated clk arrival" }
  return $measured
}

# Loads of a net, antenna diodes aside
proc eco_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]] } {
      incr loads
    }
  }
  return $loads
}

# Feed a subtree's head from an earlier net of the tree through a new
# buffer, at least shift ns earlier. Returns 1 if it did.
proc eco_tap { head pin_name edge shift } {
  global block db eco_round eco_step tap_count
  if { $shift < 0.1 } { return 0 }
  set input [$head findITerm $pin_name]
  set here [eco_latency [sta::find_pin [$input getName]] $edge]
  if { $here eq "" } { return 0 }
  set source [$input getNet]
  while { 1 } {
    set driver [$source getFirstOutput]
    if { $driver eq "NULL" } break
    set driver_inst [$driver getInst]
    if { ![regexp {^sg13g2_buf_} [[$driver_inst getMaster] getName]] } break
    set driver_input [$driver_inst findITerm A]
    set source [$driver_input getNet]
    set there [eco_latency [sta::find_pin [$driver_input getName]] $edge]
    if { $there ne "" && $here - $there >= $shift + $eco_step } break
  }
  if { $source eq [$input getNet] } { return 0 }

  # The kit's fanout limit of 8 holds on clock nets too
  while { [eco_loads $source] >= 8 } {
    set driver [$source getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } { return 0 }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set location [$head getLocation]
  set tap_name eco${eco_round}_clktap_[incr tap_count]
  set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $tap_name]
  $tap setLocation [lindex $location 0] [lindex $location 1]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block ${tap_name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $source
  [$tap findITerm X] connect $tap_net
  $input disconnect
  $input connect $tap_net
  return 1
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

if { $eco_clock } {
  # Clock nets over the fanout limit
  # The tree builder leaves the roots of the gated and TCK subtrees driving 16
  # to 32 buffers. Each further group of eight loads gets a copy of the root
  # buffer, driven from the root's own input, so no stage is added.
  set clones 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } continue
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      if { [string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]] } continue
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
    if { [llength $loads] <= 8 } continue
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { utl::error FLW 1049 "Clock net [$net getName] has no driver" }
    set root [$driver getInst]
    set root_master [$root getMaster]
    if { ![string match sg13g2_buf_* [$root_master getName]] } {
      utl::warn FLW 1050 "Clock net [$net getName] with [llength $loads] loads is driven by [$root_master getName], left as it is"
      continue
    }
    set source_net [[$root findITerm A] getNet]
    set groups [expr { int(ceil([llength $loads] / 8.0)) }]
    set size [expr { int(ceil([llength $loads] / double($groups))) }]
    set loads [lsort -integer -index 1 $loads]
    for { set group 1 } { $group < $groups } { incr group } {
      set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
      set x 0
      set y 0
      foreach member $members {
        set x [expr { $x + [lindex $member 1] }]
        set y [expr { $y + [lindex $member 2] }]
      }
      set name eco${eco_round}_clkroot_${clones}
      set clone [odb::dbInst_create $block $root_master $name]
      $clone setLocation [expr { int($x / [llength $members]) }] [expr { int($y / [llength $members]) }]
      $clone setPlacementStatus PLACED
      set clone_net [odb::dbNet_create $block ${name}_net]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $source_net
      [$clone findITerm X] connect $clone_net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr clones
    }
  }
  global_connect
  utl::info FLW 1051 "ECO: $clones copies of clock root buffers"

  # Event link registers
  # They take the falling clk edge, which the clk pad passes 0.6 ns later than
  # the rising one at the slow corner, so they are the latest registers and any
  # balance buffer ahead of them only widens the port skew.
  set stripped 0
  foreach inst [$block getInsts] {
    if { ![regexp {^u_core\.u_event_tx/evt_.*\$_DFF_NN} [$inst getName]] } continue
    set clock_pin [$inst findITerm CLK]
    while { 1 } {
      set driver [[$clock_pin getNet] getFirstOutput]
      if { $driver eq "NULL" } break
      set buffer [$driver getInst]
      if { ![regexp {clkbal_} [$buffer getName]] } break
      set upstream [[$buffer findITerm A] getNet]
      set old_net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $upstream
      set left 0
      foreach iterm [$old_net getITerms] { if { [$iterm isInputSignal] } { incr left } }
      if { $left == 0 } {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
      }
      incr stripped
    }
  }
  utl::info FLW 1052 "ECO: $stripped balance buffers taken out ahead of the event link registers"

  # Macro clock pins
  # The tree put the clock pins of up to three macros on one leaf net of 1,600
  # um behind a small buffer, which broke the pins' slew limit. Each macro now
  # gets a buffer of its own at its clock pins, and the leaf drivers are upsized.
  set db [ord::get_db]
  set strong [$db findMaster sg13g2_buf_16]
  set macro_buffers 0
  set upsized 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } continue
    set by_net [dict create]
    foreach pin_name {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $pin_name]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        dict lappend by_net [[$iterm getNet] getName] $iterm
      }
    }
    dict for {net_name group} $by_net {
      set net [[lindex $group 0] getNet]
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" && [regexp {^sg13g2_buf_(1|2|4|8)$} [[[$driver getInst] getMaster] getName]] } {
        [$driver getInst] swapMaster $strong
        incr upsized
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } { incr loads }
      }
      if { $loads == [llength $group] } continue
      set pins {}
      set x 0
      set y 0
      foreach iterm $group {
        lappend pins [sta::find_pin [$iterm getName]]
        set box [$iterm getBBox]
        set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
        set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
      }
      set count [llength $group]
      set name eco${eco_round}_macroclk_$macro_buffers
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [expr { $x / $count / $dbu }] [expr { $y / $count / $dbu }]] \
        -buffer_name $name -net_name ${name}_net
      [[lindex $group 0] getNet] setSigType CLOCK
      incr macro_buffers
    }
  }
  utl::info FLW 1053 "ECO: $macro_buffers macro clock buffers, $upsized macro clock drivers upsized"

  # Long leaf nets behind small buffers
  # The placement-time balance put some of its two-drive buffers ahead of
  # registers 200 to 400 um apart, where the clock pin slew passes 150 ps.
  set widened 0
  set medium [$db findMaster sg13g2_buf_8]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } continue
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } continue
    set driver_inst [$driver getInst]
    if { ![regexp {^sg13g2_buf_(1|2|4)$} [[$driver_inst getMaster] getName]] } continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu) }]
    if { $span > 150.0 } {
      $driver_inst swapMaster $medium
      incr widened
    }
  }
  utl::info FLW 1054 "ECO: $widened clock drivers of leaf nets over 150 um upsized"
}

# Slew and capacitance on the extracted nets
repair_design -slew_margin 10 -cap_margin 10

if { $eco_clock } {
  # The limits hold in functional mode; with test_mode free, clk also reaches
  # the pixel and TCK registers through the test clock muxes.
  set_case_analysis 0 [get_ports test_mode]

  set tap_count 0

  # Late subtrees
  # The event link registers take the falling clk edge, which leaves the clk
  # pad 0.6 ns after the rising one at the slow corner, and the gated registers
  # of the motion estimator sit deeper than the rest. The inverter or clock gate
  # at the head of each is fed from an earlier net of the tree, through a new
  # buffer, so that its registers are clocked with the rest.
  set latencies [dict create]
  set values {}
  foreach found [eco_measure] {
    foreach sink $found {
      lassign $sink pin iterm latency
      dict set latencies [$iterm getName] $latency
      lappend values $latency
    }
  }
  set values [lsort -real $values]
  set target [lindex $values [expr { [llength $values] / 2 }]]
  set heads [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [regexp {^u_core\.u_event_tx/evt_.*\$_DFF_NN} [$inst getName]] } {
      set clock_iterm [$inst findITerm CLK]
      set driver [[$clock_iterm getNet] getFirstOutput]
      if { $driver eq "NULL" } continue
      set head [$driver getInst]
      if { ![string match sg13g2_inv_* [[$head getMaster] getName]] } continue
      set latency [eco_latency [sta::find_pin [$clock_iterm getName]] v]
      set edge v
    } elseif { [regexp {^sg13g2_s?lgcp_} $master_name] } {
      set head $inst
      set latency ""
      set nets [list [[$inst findITerm GCLK] getNet]]
      while { [llength $nets] > 0 } {
        set nets [lassign $nets net]
        if { $net eq "NULL" } continue
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } continue
          if { [dict exists $latencies [$iterm getName]] } {
            set value [dict get $latencies [$iterm getName]]
            if { $latency eq "" || $value > $latency } { set latency $value }
          } elseif { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
            lappend nets [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
      set edge "^"
    } else {
      continue
    }
    if { $latency eq "" } continue
    set name [$head getName]
    if { ![dict exists $heads $name] || [lindex [dict get $heads $name] 0] < $latency } {
      dict set heads $name [list $latency $edge]
    }
  }
  set tapped 0
  dict for {name entry} $heads {
    lassign $entry latency edge
    set head [$block findInst $name]
    set pin_name [expr { [string match sg13g2_inv_* [[$head getMaster] getName]] ? "A" : "CLK" }]
    incr tapped [eco_tap $head $pin_name $edge [expr { $latency - $target }]]
  }

  # Leaf nets that are still late get the same treatment at their driver
  foreach found [eco_measure] {
    set latency ""
    foreach sink $found {
      set value [lindex $sink 2]
      if { $latency eq "" || $value > $latency } { set latency $value }
    }
    set shift [expr { $latency - $target }]
    if { $shift < 0.15 } continue
    set driver [[[lindex [lindex $found 0] 1] getNet] getFirstOutput]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } continue
    incr tapped [eco_tap [$driver getInst] A "^" $shift]
  }
  global_connect
  utl::info FLW 1055 "ECO: $tapped late subtrees fed from earlier tree nets, aiming at [format %.3f $target] ns"

  # Clock balance
  # Pins more than the window before the latest get a short chain of buffers.
  set measured [eco_measure]
  set latest ""
  foreach found $measured {
    foreach sink $found {
      set latency [lindex $sink 2]
      if { $latest eq "" || $latency > $latest } { set latest $latency }
    }
  }
  set floor [expr { $latest - $eco_window }]
  set raised 0
  set added 0
  set early 0
  foreach found $measured {
    set pins {}
    set iterms {}
    set low ""
    set high ""
    foreach sink $found {
      lassign $sink pin iterm latency
      if { $latency >= $floor } continue
      lappend pins $pin
      lappend iterms $iterm
      if { $low eq "" || $latency < $low } { set low $latency }
      if { $high eq "" || $latency > $high } { set high $latency }
    }
    if { [llength $pins] == 0 } continue
    incr early [llength $pins]
    set stages [expr { min(int(ceil(($floor - $low) / $eco_step)),
                           int(floor(($latest - $high) / $eco_step)), $eco_max_stages) }]
    if { $stages < 1 } continue
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    set count [llength $pins]
    set location [list [expr { $x / $count / $dbu }] [expr { $y / $count / $dbu }]]
    set cell [expr { [llength $iterms] > 3 ? "sg13g2_buf_4" : $eco_cell }]
    foreach iterm $iterms {
      if { [[[$iterm getInst] getMaster] isBlock] } { set cell $eco_macro_cell }
    }
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set name eco${eco_round}_clkbal_${raised}_$stage
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
      [[lindex $iterms 0] getNet] setSigType CLOCK
      incr added
    }
    incr raised
  }
  unset_case_analysis [get_ports test_mode]
  utl::info FLW 1045 "ECO clock balance: latest pin [format %.3f $latest] ns, $early pins below\
    [format %.3f $floor] ns on $raised leaf nets, $added buffers"
}

# Setup in functional mode, where scan_en and test_mode are 0
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -verbose
unset_case_analysis [get_ports {scan_en test_mode}]

# Hold at both corners, with the test inputs free so that shift paths count.
# Delay cells at the far end of long nets can break the slew limits, so slew
# is repaired again and hold once more.
repair_timing -hold -hold_margin $eco_hold_margin -verbose
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $eco_hold_margin -verbose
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

# Reroute nets whose pins changed or moved
set after [eco_signatures]
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } continue
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] } continue
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}

# Clock trunks with the double-width rule
# The incremental router rewrites their earlier wiring with opens and
# minimum-area faults (95 open clock nets in a first trial), and reads its
# own result back with DRT-0206. They are routed afresh with the default rule.
set trunks 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] eq "NULL" } continue
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  $net setNonDefaultRule NULL
  incr trunks
}
utl::info FLW 1056 "ECO: $trunks clock trunk nets rerouted without their rule"
utl::info FLW 1046 "ECO: $rerouted nets rerouted"

# Supply vias
# The pad straps' TopVia2 arrays overlap pdngen's arrays where a strap
# crosses the core ring, and the merged cuts break TV2.a and TV2.b. Strap
# cuts within a cut spacing of another array are removed.
set spacing [expr { int(1.2 * $dbu) }]
set arrays {}
set cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } continue
      if { [$box getBlockVia] ne "NULL" && [string match via6_7_* [[$box getBlockVia] getName]] } {
        lappend arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif { [$box getTechVia] ne "NULL" && [string match TopVia2* [[$box getTechVia] getName]] } {
        lappend cuts $box
      }
    }
  }
}
set removed 0
foreach box $cuts {
  foreach array $arrays {
    lassign $array x0 y0 x1 y1
    if { [$box xMax] + $spacing > $x0 && [$box xMin] - $spacing < $x1
         && [$box yMax] + $spacing > $y0 && [$box yMin] - $spacing < $y1 } {
      odb::dbSBox_destroy $box
      incr removed
      break
    }
  }
}
utl::info FLW 1057 "ECO: $removed pad strap TopVia2 cuts removed beside the ring's arrays"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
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


