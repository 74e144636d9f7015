# Core clock trunk along the channel
#
# Sixteen-drive buffers from the pad to the channel's east end and along its
# centre line to the midpoint, which splits twice into four taps at equal
# depth, and a fifth tap in the strip under the bottom macro row, fed from
# the midpoint down the gap between two macros. Every core clock load is
# moved onto the tap of its quarter, or onto the strip tap if it lies in the
# strip, and the tree tool builds the branches from the taps and gated nets
# only (-clk_nets), so the trunk stays as drawn.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [$db findMaster sg13g2_buf_16]
set core [$block getCoreArea]

# Channel between the macro rows
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set channel_low [$core yMin]
set channel_high [$core yMax]
set macro_west ""
set macro_east ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![regexp {u_bg_store} [$inst getName]] } continue
  set box [$inst getBBox]
  if { [$box yMax] < $core_middle } {
    set channel_low [expr { max($channel_low, [$box yMax]) }]
  } else {
    set channel_high [expr { min($channel_high, [$box yMin]) }]
  }
  if { $macro_west eq "" || [$box xMin] < $macro_west } { set macro_west [$box xMin] }
  if { $macro_east eq "" || [$box xMax] > $macro_east } { set macro_east [$box xMax] }
}
set centre_y [expr { ($channel_low + $channel_high) / 2 }]
set span [expr { $macro_east - $macro_west }]
set middle_x [expr { $macro_west + $span / 2 }]
set east_x [expr { ([$core xMax] + $macro_east) / 2 }]

# Pad and its load net
set clock_net [[$block findBTerm clk] getNet]
set pad_pin ""
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn" } {
    set pad_pin [[$iterm getInst] findITerm p2c]
  }
}
if { $pad_pin eq "" } {
  utl::error FLW 1110 "No input pad behind port clk"
}
set core_net [$pad_pin getNet]
set pad_box [$pad_pin getBBox]
set root_x [expr { min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu) }]
set root_y [expr { min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu) }]

# FIFO macros on the centre line, which no trunk buffer may sit over
set fifo_west ""
set fifo_east ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![regexp {u_event_fifo} [$inst getName]] } continue
  set box [$inst getBBox]
  if { $fifo_west eq "" || [$box xMin] < $fifo_west } { set fifo_west [$box xMin] }
  if { $fifo_east eq "" || [$box xMax] > $fifo_east } { set fifo_east [$box xMax] }
}
set clear [expr { 10 * $dbu }]

# Trunk buffers sit on a row's sites and stay where they are put
set first_row [lindex [$block getRows] 0]
set ::site_width [[$first_row getSite] getWidth]
set ::row_height [[$first_row getSite] getHeight]
set ::site_origin [lindex [$first_row getOrigin] 0]
set ::row_origin [lindex [$first_row getOrigin] 1]
set ::macro_halo [expr { 10 * $dbu }]
proc trunk_buffer { name x y input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set width [$::trunk_master getWidth]

  # Off any macro and its halo, to the nearer side
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } continue
    set box [$macro getBBox]
    if { $x + $width > [$box xMin] - $::macro_halo && $x < [$box xMax] + $::macro_halo
         && $y > [$box yMin] - $::macro_halo && $y < [$box yMax] + $::macro_halo } {
      set west [expr { [$box xMin] - $::macro_halo - $width }]
      set east [expr { [$box xMax] + $::macro_halo }]
      set x [expr { $x - $west < $east - $x ? $west : $east }]
    }
  }
  # On the nearest row segment that holds the whole cell, so that its
  # supply pins lie on that row's rails. A strip without rows, such as the
  # one between the top macro row's east end and the core edge, has no
  # rails: a buffer put there is cut off from VDD and VSS.
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] - [$row_box xMin] < $width } continue
    set row_x [expr { [lindex [$row getOrigin] 0] + round(($x - [lindex [$row getOrigin] 0]) / double($::site_width)) * $::site_width }]
    set row_x [expr { max([$row_box xMin], min($row_x, [$row_box xMax] - $width)) }]
    set row_y [lindex [$row getOrigin] 1]
    set distance [expr { abs($row_x - $x) + abs($row_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row_x $row_y [$row getOrient]]
    }
  }
  if { $best eq "" } {
    utl::error FLW 1115 "No row holds trunk buffer $name"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  utl::info FLW 1116 "Trunk buffer $name at ([expr { $x / double([$block getDbUnitsPerMicron]) }], [expr { $y / double([$block getDbUnitsPerMicron]) }]) um, [expr { $distance / double([$block getDbUnitsPerMicron]) }] um from its aim"
  $inst setPlacementStatus FIRM
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  return $output
}

# Loads of the pad net, before the trunk joins it
set loads {}
foreach iterm [$core_net getITerms] {
  if { [$iterm isInputSignal] } { lappend loads $iterm }
}

# Root at the pad, the channel's east end, west of the FIFOs, midpoint
set net [trunk_buffer clk_trunk_root $root_x $root_y $core_net]
set net [trunk_buffer clk_trunk_east $east_x $centre_y $net]
set stages 0
if { $fifo_west ne "" && $fifo_west > $middle_x } {
  set net [trunk_buffer clk_trunk_line [expr { $fifo_west - $clear }] $centre_y $net]
  set stages 1
}
set middle_net [trunk_buffer clk_trunk_middle $middle_x $centre_y $net]

# Two splits to four taps, with none over the FIFOs
set tap_x [list [expr { $macro_west + $span / 8 }] [expr { $macro_west + 3 * $span / 8 }] \
  [expr { $macro_west + 5 * $span / 8 }] [expr { $macro_west + 7 * $span / 8 }]]
set split_x [list [expr { $macro_west + $span / 4 }] [expr { $macro_west + 3 * $span / 4 }]]
if { $fifo_west ne "" } {
  foreach index {0 1 2 3} {
    set x [lindex $tap_x $index]
    if { $x > $fifo_west - $clear && $x < $fifo_east + $clear } {
      lset tap_x $index [expr { $x - $fifo_west < $fifo_east - $x ? $fifo_west - $clear : $fifo_east + $clear }]
    }
  }
  foreach index {0 1} {
    set x [lindex $split_x $index]
    if { $x > $fifo_west - $clear && $x < $fifo_east + $clear } {
      lset split_x $index [expr { $fifo_west - 3 * $clear }]
    }
  }
}
set tap_nets {}
foreach side {0 1} {
  set split_net [trunk_buffer clk_trunk_split_$side [lindex $split_x $side] $centre_y $middle_net]
  foreach half {0 1} {
    set tap [expr { 2 * $side + $half }]
    lappend tap_nets [trunk_buffer clk_tap_$tap [lindex $tap_x $tap] $centre_y $split_net]
  }
}

# Large clock gates at the centre of their registers
# The region gates sit together by their enable logic, up to 1.1 mm from
# the registers they feed, so their subtrees were the latest sinks. An
# MBIST collar's gate gets the same buffer: in run 24's first tree the event
# FIFO collar's one-drive gate fed four tree buffers (0.12 pF, 0.59 ns with
# a 0.76 ns slew), and its 20 registers, spread 500 um along the macro's pin
# edge, were the latest sinks at 3.80 ns. Their centre lies inside the
# macro, so a collar gate goes to the register nearest that centre.
set gates_moved 0
foreach iterm $loads {
  set gate [$iterm getInst]
  if { ![string match sg13g2_slgcp_* [[$gate getMaster] getName]] } continue
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated eq "NULL" } continue
  set x 0
  set y 0
  set count 0
  foreach sink [$gated getITerms] {
    if { ![$sink isInputSignal] } continue
    set location [[$sink getInst] getLocation]
    set x [expr { $x + [lindex $location 0] }]
    set y [expr { $y + [lindex $location 1] }]
    incr count
  }
  set collar [string match *u_collar.u_gate* [$gate getName]]
  if { $count < 64 && !$collar } continue
  set x [expr { $x / $count }]
  set y [expr { $y / $count }]
  if { $collar } {
    set nearest ""
    foreach sink [$gated getITerms] {
      if { ![$sink isInputSignal] } continue
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
        set spot [list $sink_x $sink_y]
      }
    }
    lassign $spot x y
  }
  $gate setLocation $x $y

  # The gate's one-drive output took 0.5 ns into its tree's first buffer
  set buffer [odb::dbInst_create $block $::trunk_master clk_gate_buffer_$gates_moved]
  $buffer setLocation $x [expr { $y + $::row_height }]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block clk_gate_buffer_${gates_moved}_net]
  $buffered setSigType CLOCK
  foreach sink [$gated getITerms] {
    if { ![$sink isInputSignal] } continue
    $sink disconnect
    $sink connect $buffered
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $buffered
  incr gates_moved
}
utl::info FLW 1113 "$gates_moved clock gates moved to the centre of their registers (a collar's to its register nearest the centre), each with a sixteen-drive buffer at its output"

# Strip tap for the registers south of the bottom macro row
# The configuration, SPI and MBIST registers in the strip under the bottom
# macro row were the latest sinks of trial trunk4 once routed: their tree
# nets from the centre line crossed the macro row, which no track crosses
# below Metal5, and one of them was routed 2.4 mm long where the placement
# estimate had taken the straight line. They get a tap of their own in the
# strip, fed from the midpoint buffer straight down the gap between the two
# macros below it, so that only that one net crosses the row. A buffer
# beside the midpoint drives that net: hung on the midpoint's own net, it
# made every quarter tap 0.1 ns later.
set row_south ""
set gaps {}
set bottom_row {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![regexp {u_bg_store} [$inst getName]] } continue
  set box [$inst getBBox]
  if { [$box yMax] >= $core_middle } continue
  if { $row_south eq "" || [$box yMin] < $row_south } { set row_south [$box yMin] }
  lappend bottom_row [list [$box xMin] [$box xMax]]
}
set bottom_row [lsort -integer -index 0 $bottom_row]
for { set index 1 } { $index < [llength $bottom_row] } { incr index } {
  lappend gaps [expr { ([lindex $bottom_row [expr { $index - 1 }] 1] + [lindex $bottom_row $index 0]) / 2 }]
}
set strip_loads {}
if { $row_south ne "" } {
  foreach iterm $loads {
    if { [lindex [[$iterm getInst] getLocation] 1] < $row_south - $::macro_halo } { lappend strip_loads $iterm }
  }
}
set strip_net ""
if { [llength $strip_loads] > 0 && [llength $gaps] > 0 } {
  set gap_x [lindex $gaps 0]
  foreach x $gaps {
    if { abs($x - $middle_x) < abs($gap_x - $middle_x) } { set gap_x $x }
  }
  set strip_y [expr { ([$core yMin] + $row_south - $::macro_halo) / 2 - 2 * $dbu }]
  set feed_net [trunk_buffer clk_trunk_strip $middle_x [expr { $centre_y - 2 * $::row_height }] $middle_net]
  set strip_net [trunk_buffer clk_tap_strip [expr { $gap_x - [$::trunk_master getWidth] / 2 }] $strip_y $feed_net]
}

# Every other load onto the tap of its quarter
set moved 0
foreach iterm $loads {
  set x [lindex [[$iterm getInst] getLocation] 0]
  set tap [expr { min(3, max(0, int(floor(4.0 * ($x - $macro_west) / $span)))) }]
  set net [lindex $tap_nets $tap]
  if { $strip_net ne "" && $iterm in $strip_loads } { set net $strip_net }
  $iterm disconnect
  $iterm connect $net
  incr moved
}
if { $strip_net ne "" } { lappend tap_nets $strip_net }
$core_net setSigType CLOCK
global_connect
utl::info FLW 1111 "Clock trunk: [expr { 9 + $stages + 2 * ($strip_net ne "") }] buffers to [llength $tap_nets] taps at y [format %.1f [expr { double($centre_y) / $dbu }]] um,\
  $moved loads moved onto the taps, [llength $strip_loads] of them onto the strip tap"

# Branches from the taps and the roots below them
set roots {}
foreach net $tap_nets { lappend roots [$net getName] }
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } continue
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } continue
  set only_buffer 1
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match clk_gate_buffer_* [[$iterm getInst] getName]] } { set only_buffer 0 }
  }
  if { $only_buffer } continue
  if { [regexp {^sg13g2_(slgcp|lgcp|mux2)_} [[[$driver getInst] getMaster] getName]]
       || [string match clk_gate_buffer_* [[$driver getInst] getName]] } {
    lappend roots [$net getName]
  }
}
lappend ::env(CTS_ARGS) -clk_nets [join $roots " "]
utl::info FLW 1112 "Tree built from [llength $roots] roots: the taps and the nets below clock gates, their buffers and muxes"
