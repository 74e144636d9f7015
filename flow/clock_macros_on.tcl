# SRAM clock pins onto the register tree
#
# Each macro gets an eight-drive buffer at its clock pins, fed from the
# nearest net of the register tree whose arrival leaves that buffer about
# on time with the registers' median arrival. The balance that follows
# evens out the rest.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [$db findMaster sg13g2_buf_8]
set macro_buffer_delay 0.25

proc tree_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] { if { [$iterm isInputSignal] } { incr loads } }
  return $loads
}

# A tree net below a clock gate or a test clock mux runs only when that cell
# lets the clock through, so it never feeds a macro. The walk goes up through
# buffers to the first other driver, and an inverter on the way makes the
# net the falling clock.
proc free_running { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return 1 }
    set master [[[$driver getInst] getMaster] getName]
    if { ![regexp {^sg13g2_buf_} $master] } {
      return [expr { ![regexp {lgcp|mux|inv} $master] }]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } { return 0 }
  }
}

proc rising_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]] } {
      set arrival [expr { [$path arrival] * 1e9 }]
      if { $latest eq "" || $arrival > $latest } { set latest $arrival }
    }
  }
  $paths finish
  return $latest
}

set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Median register arrival, and the tree's buffer outputs with room for a load
set arrivals {}
set candidates {}
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![string match *lgcp* [$master getName]] } {
    set clock [$inst findITerm CLK]
    if { $clock ne "NULL" && [$clock getNet] ne "NULL" } {
      set arrival [rising_arrival [sta::find_pin [$clock getName]]]
      if { $arrival ne "" } { lappend arrivals $arrival }
    }
  } elseif { [regexp {^sg13g2_buf_} [$master getName]] } {
    set output [$inst findITerm X]
    set net [$output getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } continue
    set loads 0
    foreach iterm [$net getITerms] { if { [$iterm isInputSignal] } { incr loads } }
    if { $loads >= 8 } continue
    if { ![free_running $net] } {
      incr gated
      continue
    }
    set arrival [rising_arrival [sta::find_pin [$output getName]]]
    if { $arrival eq "" } continue
    set location [$inst getLocation]
    lappend candidates [list $net $arrival [lindex $location 0] [lindex $location 1]]
  }
}
if { [llength $arrivals] == 0 || [llength $candidates] == 0 } {
  utl::error FLW 1080 "No register arrivals or tree nets to hang the macros on"
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr { [llength $arrivals] / 2 }]]

# Pins by macro
set by_macro [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend by_macro $inst_name $pin_name
}
set hung 0
dict for {inst_name pin_names} $by_macro {
  set inst [$block findInst $inst_name]
  set x 0
  set y 0
  foreach pin_name $pin_names {
    set box [[$inst findITerm $pin_name] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { $x / [llength $pin_names] }]
  set y [expr { $y / [llength $pin_names] }]

  # Nearest tree net that arrives in time, judged with 0.2 ns per mm of wire
  set best ""
  set best_cost ""
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    if { [tree_loads $net] >= 8 } continue
    set distance [expr { (abs($cx - $x) + abs($cy - $y)) / double($dbu) }]
    set expected [expr { $arrival + $macro_buffer_delay + 0.0002 * $distance }]
    set cost [expr { abs($expected - $target) + 0.0002 * $distance }]
    if { $best_cost eq "" || $cost < $best_cost } {
      set best $net
      set best_cost $cost
    }
  }
  set name macro_clock_[incr hung]
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $buffer_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $buffer_net
  }
}
global_connect
unset_case_analysis [get_ports test_mode]
utl::info FLW 1081 "$hung macros hung on the register tree, aiming at [format %.3f $target] ns,\
  $gated tree nets below a clock gate or mux left out"
