# Long leaf wires of the clock tree
#
# The tree builder bounds a leaf cluster's diameter but not the wire from
# the cluster's buffer to a register that joined late: in run 12 five MBIST
# fail-address registers at x = 380 um hung on a leaf net whose buffer stood
# 1,464 um away, and their clock pins read 155.17 ps of slew at typical
# against sign-off's 150 ps; the tree of trial cts14 left three of them 963
# to 970 um from theirs. Here every register, latch or macro clock pin
# farther than leaf_reach_um (Manhattan) from its net's driver is taken off
# the net in groups by distance (clock_groups.tcl), and each group gets one
# buffer halfway between the driver and the group's centre, so that neither
# wire is longer than about half the old one. Tree buffers, clock gates and
# the trunk's own nets are left alone. The balance step that follows sees
# the new arrivals.
set leaf_reach_um 300.0
set leaf_repeat_cell sg13g2_buf_8
source [file join [file dirname [file normalize [info script]]] clock_groups.tcl]

estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { $leaf_reach_um * $dbu }]
set repeated_nets 0
set repeaters 0
set moved_pins 0
set index 0
set long_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } continue
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } continue
  lassign [$driver getAvgXY] found dx dy
  if { !$found } {
    set box [[$driver getInst] getBBox]
    set dx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set dy [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set master [[$iterm getInst] getMaster]
    if { [string match *lgcp* [$master getName]] } continue
    if { ![$master isSequential] && ![$master isBlock] } continue
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { abs($x - $dx) + abs($y - $dy) > $reach } { lappend far [list $iterm] }
  }
  if { [llength $far] > 0 } { lappend long_nets [list $net $dx $dy $far] }
}

foreach entry $long_nets {
  lassign $entry net dx dy far
  foreach group [clock_groups $far] {
    set pins {}
    set x 0.0
    set y 0.0
    set farthest 0.0
    foreach item $group {
      set iterm [lindex $item 0]
      set pin [sta::find_pin [$iterm getName]]
      if { $pin eq "NULL" || $pin eq "" } {
        utl::error FLW 1124 "Clock leaf repeat: no timing pin for [$iterm getName]"
      }
      lappend pins $pin
      set box [$iterm getBBox]
      set px [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set py [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
      set x [expr { $x + $px }]
      set y [expr { $y + $py }]
      set farthest [expr { max($farthest, (abs($px - $dx) + abs($py - $dy)) / $dbu) }]
    }
    set count [llength $pins]
    set location [list [expr { ($dx + $x / $count) / 2.0 / $dbu }] [expr { ($dy + $y / $count) / 2.0 / $dbu }]]
    set name clkrep_$index
    incr index
    set first_iterm [lindex $group 0 0]
    insert_buffer -buffer_cell $leaf_repeat_cell -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
    set new_net [$first_iterm getNet]
    if { $new_net eq $net } {
      utl::error FLW 1125 "Clock leaf repeat: insert_buffer moved no pin off [$net getName]"
    }
    $new_net setSigType CLOCK
    utl::info FLW 1126 [format "Clock leaf repeat: %d pins of %s up to %.0f um from its driver, behind %s at (%.0f, %.0f)" \
      $count [$net getName] $farthest $name {*}$location]
    incr repeaters
    incr moved_pins $count
  }
  incr repeated_nets
}
utl::info FLW 1127 "Clock leaf repeat: $repeaters buffers for $moved_pins clock pins on $repeated_nets nets beyond [format %.0f $leaf_reach_um] um"
