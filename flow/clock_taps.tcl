# Falling-edge registers fed from earlier tree nets
#
# The event link registers take the clk edge that the pad passes 0.6 ns
# after the rising one at the slow corner. The inverter ahead of each is fed
# through a new buffer from the tree net upstream that arrives early enough
# to bring its register to the median arrival. A clock gate whose subtree
# ends late, or a leaf repeater whose pins do (clock_leaf_repeat.tcl), is
# fed the same way. A wrapper's gates stay on their macro's buffer. Uses tree_loads from
# clock_macros_on.tcl. On the channel trunk the climb stops at a tap's net,
# since loads hung on the trunk itself made every tap behind them later. It
# also stops at the output of a moved gate's sixteen-drive buffer: a feed
# hung on the gate's own output, 230 um away, took a FIFO collar's one-drive
# gate to a 0.5 ns slew and made its registers the latest sinks.
set block [ord::get_db_block]
set db [ord::get_db]
set tap_buffer [$db findMaster sg13g2_buf_8]
set tap_step 0.12
set ::clock_half_period [expr { [get_property [get_clocks clk] period] / 2.0 }]

proc edge_arrival { pin edge } {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ clk (\^|v) \(clock prop\)} [$path tag] -> tag_edge] && $tag_edge eq $edge } {
        set arrival [expr { [$path arrival] * 1e9 - ($edge eq "v" ? $::clock_half_period : 0.0) }]
        if { $latest eq "" || $arrival > $latest } { set latest $arrival }
      }
    }
    $paths finish
  }
  return $latest
}

# Functional mode, where the test clock muxes pass the pixel and TCK clocks
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Register arrivals at their active edge
set arrival_of [dict create]
set values {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [string match *lgcp* [$master getName]] } continue
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" } continue
  set edge [expr { [regexp {\$_DFFE?_N} [$inst getName]] ? "v" : "^" }]
  set arrival [edge_arrival [sta::find_pin [$clock getName]] $edge]
  if { $arrival eq "" } continue
  dict set arrival_of [$clock getName] $arrival
  if { $edge eq "^" } { lappend values $arrival }
}
set values [lsort -real $values]
set target [lindex $values [expr { [llength $values] / 2 }]]

# Heads of late subtrees with their latest register
set heads {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_inv_} $master_name] && [[$inst findITerm Y] getNet] ne "NULL"
             && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK" } {
    set input A
    set edge "v"
    set nets [list [[$inst findITerm Y] getNet]]
  } elseif { [regexp {^sg13g2_slgcp_} $master_name] && [[$inst findITerm GCLK] getNet] ne "NULL"
             && ![string match macro_clock_* [[[$inst findITerm CLK] getNet] getName]] } {
    set input CLK
    set edge "^"
    set nets [list [[$inst findITerm GCLK] getNet]]
  } elseif { [string match clkrep_* [$inst getName]] && [[$inst findITerm X] getNet] ne "NULL" } {
    set input A
    set edge "^"
    set nets [list [[$inst findITerm X] getNet]]
  } else {
    continue
  }
  set latest ""
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net eq "NULL" } continue
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      if { [dict exists $arrival_of [$iterm getName]] } {
        set value [dict get $arrival_of [$iterm getName]]
        if { $latest eq "" || $value > $latest } { set latest $value }
      } elseif { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if { $latest ne "" && $latest - $target >= 0.15 } {
    lappend heads [list $inst $input $edge [expr { $latest - $target }]]
  }
}

# Climb the tree from each head until the arrival is early enough
set tapped 0
set feeds [dict create]
foreach head $heads {
  lassign $head inst input edge shift
  set iterm [$inst findITerm $input]
  set here [edge_arrival [sta::find_pin [$iterm getName]] $edge]
  if { $here eq "" } continue
  set source [$iterm getNet]
  set roomy ""
  while { 1 } {
    set driver [$source getFirstOutput]
    if { $driver eq "NULL" } break
    set driver_inst [$driver getInst]
    if { ![regexp {^sg13g2_buf_} [[$driver_inst getMaster] getName]] } break
    if { [regexp {^clk_(tap|trunk|gate_buffer)_} [$driver_inst getName]] } break
    set driver_input [$driver_inst findITerm A]
    set source [$driver_input getNet]
    if { [tree_loads $source] < 8 } { set roomy $source }
    set there [edge_arrival [sta::find_pin [$driver_input getName]] $edge]
    if { $there ne "" && $here - $there >= $shift + $tap_step } break
  }
  if { $source eq [$iterm getNet] } continue
  while { [tree_loads $source] >= 8 } {
    set driver [$source getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } break
    if { [regexp {^clk_(tap|trunk|gate_buffer)_} [[$driver getInst] getName]] } break
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set location [$inst getLocation]

  # Share a feed buffer of the same source within 100 um, since the event
  # link registers sit together and filled their tap's net
  set shared ""
  if { [dict exists $feeds [$source getName]] } {
    foreach feed [dict get $feeds [$source getName]] {
      set feed_location [[[$feed getFirstOutput] getInst] getLocation]
      set distance [expr { abs([lindex $feed_location 0] - [lindex $location 0]) + abs([lindex $feed_location 1] - [lindex $location 1]) }]
      if { [tree_loads $feed] < 8 && $distance < 100 * [$block getDbUnitsPerMicron] } { set shared $feed; break }
    }
  }
  if { $shared ne "" } {
    incr tapped
    $iterm disconnect
    $iterm connect $shared
    continue
  }
  # A full tap net gives way to the earliest net of the climb with room,
  # since the event link inverters filled their tap's net and its feeds
  if { [tree_loads $source] >= 8 } {
    if { $roomy eq "" } continue
    set source $roomy
  }
  incr tapped
  set number 0
  while { [$block findInst clock_tap_[incr number]] ne "NULL" } {}
  set name clock_tap_$number
  set tap [odb::dbInst_create $block $tap_buffer $name]
  $tap setLocation [lindex $location 0] [lindex $location 1]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $source
  [$tap findITerm X] connect $tap_net
  $iterm disconnect
  $iterm connect $tap_net
  dict lappend feeds [$source getName] $tap_net
}
global_connect
unset_case_analysis [get_ports test_mode]
utl::info FLW 1082 "$tapped late subtrees of [llength $heads] fed from earlier tree nets, aiming at [format %.3f $target] ns"
