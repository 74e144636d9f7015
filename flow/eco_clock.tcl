# Core clock balance on extracted parasitics, in each ECO round
#
# The tree stage balances the register and macro clock pins on placement
# estimates, and routing moves each pin by its own amount: in run 16's
# placement rebuilt at twelve threads, the base route's extraction put the
# sinks 0.30 to 0.63 ns earlier than the tree database had, and the spread
# grew from 0.439 to 0.718 ns, with 232 pins more than 0.6 ns before the
# latest. This step measures each register and macro clock pin on the SPEF
# of the routed database (the falling-edge event link registers by their
# falling-edge arrival less half a period, as scripts/clock_check.py counts
# them) and puts the pins of a leaf net that arrive more than the window
# before the latest pin behind a short chain of buffers, in groups by
# distance (clock_groups.tcl), one round per ECO round. Nothing is made later
# than the latest pin. Round 1 works on the base route and routes every net
# again; round 2 measures that route and mends what is left, and reroutes
# only the nets whose pins changed (and the trunk's rule nets).
#
# It must run before any repair, since repair estimates the parasitics again
# and the SPEF's delays are then gone.

# The window: the 0.6 ns limit less 0.05 ns for what the round's own reroute
# moves
set eco_clock_window 0.55
set eco_clock_step 0.11
set eco_clock_max_stages 3
set eco_clock_max_buffers 400
# Setup at the slow corner must stay at +0.40 ns or more in func, bist and
# tap; trial t4 (the base route of run 16's inputs, without this bound) went
# from 0.58 to 0.43 ns on the round's estimates. The bound counts each
# buffer at eco_clock_stage_delay, above the step, since a buffer with its
# wire can take more than the step at the slow corner.
set eco_clock_setup_guard 0.50
set eco_clock_stage_delay 0.16
set ::eco_clock_half_period [expr { [get_property [get_clocks clk] period] / 2.0 }]

proc eco_clock_latency { pin falling } {
  set vertex [lindex [$pin vertices] 0]
  set latency ""
  set wanted [expr { $falling ? "v" : "^" }]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ clk (\^|v) \(clock prop\)} [$path tag] -> edge] && $edge eq $wanted } {
        set arrival [expr { [$path arrival] * 1e9 - ($falling ? $::eco_clock_half_period : 0.0) }]
        if { $latency eq "" || $arrival > $latency } { set latency $arrival }
      }
    }
    $paths finish
  }
  return $latency
}

# The skew limit holds in functional mode: test_mode, scan_en and the MBIST's
# bist_active at 0, as sign-off's func constraints set them. With them free,
# clk also reaches registers through the test and BIST clock muxes, later
# than any core register.
set eco_clock_cases [list [get_ports test_mode] [get_ports scan_en] [get_pins -hierarchical {*u_mbist?bist_active$*/Q}]]
foreach pins $eco_clock_cases { set_case_analysis 0 $pins }
# The path iterators below read arrivals that only a timing update computes
report_worst_slack -max -digits 3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pin slew. Sign-off allows 150 ps at register and macro clock pins at
# the typical corner; the slow corner's slews are about 1.5 times the
# typical ones. A leaf net with a clock pin over eco_clock_slew_limit at the
# slow corner gets its driver one size up. The new sizes are applied at the
# end of eco_pins.tcl, after every buffer insertion, since the resizer
# refuses to insert a buffer once a cell has been replaced (EST-0104).
# A net whose driver has no larger size (the tree's sixteen-drive buffers)
# is split instead: its pins within 80% of the limit go, in groups by
# distance (clock_groups.tcl), behind an eight-drive repeater halfway
# between the driver and the group, as clock_leaf_repeat.tcl does at the
# tree stage. In run 18 a collar register of the first FIFO macro on such a
# net read 0.20 ns here and 159 ps at the typical corner at sign-off, so the
# limit is 0.17 ns.
set eco_clock_slew_limit 0.17
set eco_clock_split_cell sg13g2_buf_8
set eco_clock_upsize { sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
                       sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16 }
source [file join [file dirname [file normalize [info script]]] clock_groups.tcl]
set upsized 0
set split_nets {}
set slow_pins 0
if { ![info exists ::eco_resizes] } { set ::eco_resizes {} }
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } continue
  set worst 0.0
  set worst_pin ""
  set near_limit {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } continue
    set master [[$iterm getInst] getMaster]
    if { !([$master isSequential] || [$master isBlock]) } continue
    set pin [sta::find_pin [$iterm getName]]
    if { $pin eq "NULL" || $pin eq "" } continue
    set slew [get_property $pin slew_max]
    if { $slew > $worst } { set worst $slew; set worst_pin [$iterm getName] }
    if { $slew > 0.8 * $eco_clock_slew_limit } { lappend near_limit [list $iterm $pin] }
  }
  if { $worst <= $eco_clock_slew_limit } continue
  incr slow_pins
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  puts "ECO clock: slew [format %.3f $worst] ns at $worst_pin, driver [$inst getName] ($master)"
  if { [dict exists $eco_clock_upsize $master] } {
    lappend ::eco_resizes [list [$driver getName] [dict get $eco_clock_upsize $master]]
    incr upsized
  } else {
    lappend split_nets [list $net $driver $near_limit]
  }
}
set split_buffers 0
foreach entry $split_nets {
  lassign $entry net driver near_limit
  lassign [$driver getAvgXY] found dx dy
  if { !$found } {
    set box [[$driver getInst] getBBox]
    set dx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set dy [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set items {}
  foreach near $near_limit { lappend items [list [lindex $near 0] [lindex $near 1]] }
  foreach group [clock_groups $items] {
    set pins {}
    set x 0.0
    set y 0.0
    foreach item $group {
      lassign $item iterm pin
      lappend pins $pin
      set box [$iterm getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    set count [llength $pins]
    set location [list [expr { ($dx + $x / $count) / 2.0 / $dbu }] [expr { ($dy + $y / $count) / 2.0 / $dbu }]]
    set name eco_slew_clk_${::eco_round}_$split_buffers
    set first_iterm [lindex $group 0 0]
    insert_buffer -buffer_cell $eco_clock_split_cell -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
    set new_net [$first_iterm getNet]
    if { $new_net eq $net } { utl::error FLW 1130 "ECO clock: insert_buffer moved no pin off [$net getName]" }
    $new_net setSigType CLOCK
    puts [format "ECO clock: %d pins of %s behind %s at (%.0f, %.0f)" $count [$net getName] $name {*}$location]
    incr split_buffers
  }
}
utl::info FLW 1102 "ECO clock: $slow_pins leaf nets with a clock pin over [format %.3f $eco_clock_slew_limit] ns at the slow corner,\
  $upsized drivers to be upsized, [llength $split_nets] nets split by $split_buffers repeaters"

# Rising-edge register and macro clock pins by leaf net, with their arrival
set measured {}
set latest ""
set earliest ""
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } continue
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [[$iterm getMTerm] getName]
    set falling 0
    if { [$master isBlock] && $pin_name in {A_CLK A_BIST_CLK} } {
    } elseif { [$master isSequential] && $pin_name eq "CLK"
               && ![string match *lgcp* [$master getName]] } {
      set falling [regexp {\$_DFFE?_N} [$inst getName]]
    } else {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if { $pin eq "NULL" || $pin eq "" } { utl::error FLW 1128 "ECO clock: no timing pin for [$iterm getName]" }
    set latency [eco_clock_latency $pin $falling]
    if { $latency eq "" } continue
    lappend found [list $pin $iterm $latency]
    if { $latest eq "" || $latency > $latest } { set latest $latency; set latest_pin [$iterm getName] }
    if { $earliest eq "" || $latency < $earliest } { set earliest $latency; set earliest_pin [$iterm getName] }
  }
  if { [llength $found] > 0 } { lappend measured $found }
}
if { $latest eq "" } { utl::error FLW 1097 "No register or macro clock pin has a propagated clk arrival" }
set all_latencies {}
foreach found $measured { foreach sink $found { lappend all_latencies [list [lindex $sink 2] [[lindex $sink 1] getName]] } }
set all_latencies [lsort -real -index 0 $all_latencies]
set count [llength $all_latencies]
set spread {}
foreach share {0.01 0.05 0.5 0.95 0.99} {
  lappend spread "p[expr { int($share * 100) }] [format %.3f [lindex $all_latencies [expr { int($share * ($count - 1)) }] 0]]"
}
puts "ECO clock: $count sinks, [join $spread {, }] ns"
foreach sink [lrange $all_latencies end-9 end] { puts "ECO clock: late [format %.3f [lindex $sink 0]] ns at [lindex $sink 1]" }
utl::info FLW 1098 "ECO clock: sinks from [format %.3f $earliest] ns ($earliest_pin) to [format %.3f $latest] ns ($latest_pin)"

# The early pins of a leaf net, in groups by distance (clock_groups.tcl)
set floor [expr { $latest - $eco_clock_window }]
set plan {}
set planned 0
set held_back 0
foreach found $measured {
  set early {}
  foreach sink $found {
    lassign $sink pin iterm latency
    if { $latency < $floor } { lappend early [list $iterm $pin $latency] }
  }
  foreach group [clock_groups $early] {
    set pins {}
    set iterms {}
    set low ""
    set high ""
    foreach item $group {
      lassign $item iterm pin latency
      lappend pins $pin
      lappend iterms $iterm
      if { $low eq "" || $latency < $low } { set low $latency }
      if { $high eq "" || $latency > $high } { set high $latency }
    }
    set stages [expr { min(int(ceil(($floor - $low) / $eco_clock_step)),
                           int(floor(($latest - $high) / $eco_clock_step)), $eco_clock_max_stages) }]
    if { $stages < 1 } continue
    # A later clock takes its delay from every path that the group's
    # registers launch: the group rises only as far as their outputs' worst
    # setup slack stays at eco_clock_setup_guard
    set launch ""
    foreach iterm $iterms {
      foreach out [[$iterm getInst] getITerms] {
        if { ![$out isOutputSignal] || [$out getNet] eq "NULL" } continue
        set out_pin [sta::find_pin [$out getName]]
        if { $out_pin eq "NULL" || $out_pin eq "" } continue
        set slack [get_property $out_pin slack_max]
        if { $slack ne "" && ($launch eq "" || $slack < $launch) } { set launch $slack }
      }
    }
    if { $launch ne "" && $launch < 1e6 } {
      set allowed [expr { int(floor(($launch - $eco_clock_setup_guard) / $eco_clock_stage_delay)) }]
      if { $allowed < $stages } {
        incr held_back
        set stages $allowed
      }
    }
    if { $stages < 1 } continue
    lappend plan [list $pins $iterms $stages]
    incr planned $stages
  }
}

# A tree whose spread needs more than eco_clock_max_buffers is not mended
# here: so many buffers would change the routing and the timing of the
# whole chip, and the spread needs a change at the tree stage.
set raised 0
set added 0
if { $planned > $eco_clock_max_buffers } {
  utl::warn FLW 1106 "ECO clock: [llength $plan] leaf nets would need $planned buffers, over $eco_clock_max_buffers; none inserted"
  set plan {}
}
foreach step $plan {
  lassign $step pins iterms stages
  set x 0
  set y 0
  set cell sg13g2_buf_2
  if { [llength $pins] > 3 } { set cell sg13g2_buf_4 }
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    if { [[[$iterm getInst] getMaster] isBlock] } { set cell sg13g2_buf_8 }
  }
  set count [llength $pins]
  set location [list [expr { $x / $count / $dbu }] [expr { $y / $count / $dbu }]]
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set name eco_clkbal_${::eco_round}_${raised}_$stage
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
    [[lindex $iterms 0] getNet] setSigType CLOCK
    incr added
  }
  incr raised
}
foreach pins $eco_clock_cases { unset_case_analysis $pins }
utl::info FLW 1099 "ECO clock: $raised pin groups below [format %.3f $floor] ns raised by $added buffers,\
  $held_back groups held lower by their registers' setup slack"
