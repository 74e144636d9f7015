# SRAM clock pins onto the register tree
#
# Each macro gets an eight-drive buffer at its clock pins, and the clock
# gates of the macro's wrapper (collar, write and read registers) hang on
# the same buffer. Those registers thus launch to the macro's pins from its
# own clock plus a gate and its subtree, which gives hold at the pins its
# margin and the read path more time. The buffer is fed from the nearest
# net of the register tree that brings the wrapper's latest gated register
# to wrapper_tail after the registers' median arrival, and the macro pins
# at least macro_lead before it. The balance that follows raises macro pins
# that end below its window.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [$db findMaster sg13g2_buf_8]
set macro_buffer_delay 0.25
set macro_lead 0.15
set wrapper_tail 0.30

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

# Latest register below a gate, less the gate's own clock arrival
proc gate_latency { gate } {
  set start [rising_arrival [sta::find_pin [[$gate findITerm CLK] getName]]]
  if { $start eq "" } { return 0.0 }
  set latest $start
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net eq "NULL" } continue
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" } {
        set arrival [rising_arrival [sta::find_pin [$iterm getName]]]
        if { $arrival ne "" && $arrival > $latest } { set latest $arrival }
      } elseif { [regexp {^sg13g2_buf_} [$master getName]] } {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return [expr { $latest - $start }]
}

# Pins by macro
set by_macro [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend by_macro $inst_name $pin_name
}
set hung 0
set wrapper_gates 0
set wrapper_buffers 0
set wrapper_step 0.14
set wrapper_buffer [$db findMaster sg13g2_buf_2]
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

  # The wrapper's own clock gates and the aim they give the macro buffer
  set wrapper [string range $inst_name 0 [expr { [string last / $inst_name] - 1 }]]
  set gates {}
  set latency 0.0
  foreach gate [$block getInsts] {
    if { ![string match sg13g2_slgcp_* [[$gate getMaster] getName]] } continue
    if { [string first "$wrapper/" [$gate getName]] != 0 } continue
    set gate_delay [gate_latency $gate]
    lappend gates [list $gate $gate_delay]
    set latency [expr { max($latency, $gate_delay) }]
  }
  set aim [expr { min($target - $macro_lead, $target + $wrapper_tail - $latency) }]

  # Nearest tree net that arrives in time, judged with 0.2 ns per mm of wire
  set best ""
  set best_cost ""
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    if { [tree_loads $net] >= 8 } continue
    set distance [expr { (abs($cx - $x) + abs($cy - $y)) / double($dbu) }]
    set expected [expr { $arrival + $macro_buffer_delay + 0.0002 * $distance }]
    set cost [expr { abs($expected - $aim) + 0.0002 * $distance }]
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
  utl::info FLW 1083 [format "%s: buffer aims at %.3f ns, wrapper gates %d with %.3f ns below them" \
    $inst_name $aim [llength $gates] $latency]
  # A gate with a shallower subtree than the wrapper's deepest gets a short
  # chain of buffers, so that its registers end near the same arrival
  foreach entry $gates {
    lassign $entry gate gate_delay
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $buffer_net
    incr wrapper_gates
    set stages [expr { int(floor(($latency - $gate_delay) / $wrapper_step)) }]
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set name clkwrap_${wrapper_gates}_$stage
      set delay [odb::dbInst_create $block $wrapper_buffer $name]
      $delay setLocation {*}[$gate getLocation]
      $delay setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block ${name}_net]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect [$gate_clock getNet]
      [$delay findITerm X] connect $delay_net
      $gate_clock disconnect
      $gate_clock connect $delay_net
      incr wrapper_buffers
    }
  }
}
global_connect
unset_case_analysis [get_ports test_mode]
utl::info FLW 1081 "$hung macros hung on the register tree, median [format %.3f $target] ns,\
  $gated tree nets below a clock gate or mux left out; $wrapper_gates wrapper clock gates on the macros' buffers,\
  $wrapper_buffers buffers ahead of the shallower ones"
