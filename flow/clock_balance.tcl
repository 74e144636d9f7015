# Core clock balance after the tree
#
# Register and macro clock pins that arrive more than the window before the
# latest one get a short chain of buffers in front of them, a round at a
# time, until all sit in the window. The window is the 0.6 ns skew limit
# less the 0.1 ns by which routing and extraction widened release 1.2's
# spread, less 0.05 ns of margin. Its top is the latest pin of the first
# measurement, taken after every branch has been mended, and it stays fixed:
# in run 15 the top was measured again each round, and the first round's
# own buffers moved the latest pin from 3.653 to 3.459 ns after it had
# raised 802 groups towards the first. Nothing is made later than the top,
# so the insertion delay stays where the tree put it. A group of more than three pins gets four-drive
# buffers, and macro pins eight-drive ones, since two-drive buffers ahead of
# registers 200 um apart broke the clock slew limit. The falling-edge event
# link registers count with their falling-edge arrival less half a period,
# as the clock script counts them: the tree stage feeds them from an earlier
# tree net (clock_taps.tcl), in steps of a tree level, which left them up to
# 0.5 ns before the others on the trunk's tree; here they are raised into
# the window with the rest.

set balance_window 0.45
set balance_rounds 4
set balance_cell sg13g2_buf_2
set balance_step 0.14
set balance_stages_per_round 2
source [file join [file dirname [file normalize [info script]]] clock_groups.tcl]

set ::balance_half_period [expr { [get_property [get_clocks clk] period] / 2.0 }]
proc balance_latency { pin falling } {
  set vertex [lindex [$pin vertices] 0]
  set latency ""
  set wanted [expr { $falling ? "v" : "^" }]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ clk (\^|v) \(clock prop\)} [$path tag] -> edge] && $edge eq $wanted } {
        set arrival [expr { [$path arrival] * 1e9 - ($falling ? $::balance_half_period : 0.0) }]
        if { $latency eq "" || $arrival > $latency } { set latency $arrival }
      }
    }
    $paths finish
  }
  return $latency
}

# Clock nets that drive register or macro clock pins, with those pins. Other
# loads (clock gates, tree buffers, dummy loads) stay where they are.
proc balance_leaf_nets { } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } continue
      set master [[$iterm getInst] getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if { [$master isBlock] && $pin_name in {A_CLK A_BIST_CLK} } {
        lappend sinks [list $iterm 0]
      } elseif { [$master isSequential] && $pin_name eq "CLK"
                 && ![string match *lgcp* [$master getName]] } {
        lappend sinks [list $iterm [regexp {\$_DFFE?_N} [[$iterm getInst] getName]]]
      }
    }
    if { [llength $sinks] > 0 } { lappend leaves [list $net $sinks] }
  }
  return $leaves
}

# The limits hold in functional mode, where the test clock muxes pass the
# pixel and TCK clocks. With test_mode free, clk also reaches those registers
# through the muxes, later than any core register.
set_case_analysis 0 [get_ports test_mode]

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set inserted 0
for { set round 1 } { $round <= $balance_rounds } { incr round } {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3

  # Clock arrival at every register and macro clock pin, by driving net
  set measured {}
  set latest ""
  foreach leaf [balance_leaf_nets] {
    lassign $leaf net sinks
    set found {}
    foreach sink $sinks {
      lassign $sink iterm falling
      set pin [sta::find_pin [$iterm getName]]
      if { $pin eq "NULL" || $pin eq "" } {
        utl::error FLW 1034 "No timing pin for [$iterm getName]"
      }
      set latency [balance_latency $pin $falling]
      if { $latency eq "" } continue
      lappend found [list $pin $iterm $latency]
      if { $latest eq "" || $latency > $latest } { set latest $latency }
    }
    if { [llength $found] > 0 } { lappend measured $found }
  }
  if { $latest eq "" } {
    utl::error FLW 1031 "No register or macro clock pin has a propagated clk arrival"
  }

  if { $round == 1 } {
    set top $latest
    set floor [expr { $top - $balance_window }]
    set sinks {}
    foreach found $measured { lappend sinks {*}$found }
    foreach sink [lrange [lsort -real -decreasing -index 2 $sinks] 0 4] {
      lassign $sink pin iterm latency
      utl::info FLW 1035 [format "Clock balance: late pin %s at %.3f ns" [$iterm getName] $latency]
    }
  }
  set measured_latest $latest
  set latest $top

  # The early pins of each net, in groups by distance (clock_groups.tcl),
  # go behind a chain of buffers that stays below the top
  set raised 0
  set added 0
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
      set stages [expr { min(int(ceil(($floor - $low) / $balance_step)),
                             int(floor(($latest - $high) / $balance_step)), $balance_stages_per_round) }]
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
      set cell $balance_cell
      if { $count > 3 } { set cell sg13g2_buf_4 }
      foreach iterm $iterms {
        if { [[[$iterm getInst] getMaster] isBlock] } { set cell sg13g2_buf_8 }
      }
      for { set stage 0 } { $stage < $stages } { incr stage } {
        set name clkbal_${round}_${raised}_$stage
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] \
          -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
        [[lindex $iterms 0] getNet] setSigType CLOCK
        incr added
      }
      incr raised
    }
  }
  utl::info FLW 1032 "Clock balance round $round: latest sink [format %.3f $measured_latest] ns,\
    $raised pin groups below [format %.3f $floor] ns raised by $added buffers"
  incr inserted $added
  if { $raised == 0 } break
}
unset_case_analysis [get_ports test_mode]
utl::info FLW 1033 "Clock balance: $inserted buffers"
if { $inserted > 700 } {
  utl::warn FLW 1036 "Clock balance: $inserted buffers, over 700; read the late pins of FLW-1035"
}
