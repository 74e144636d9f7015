# MBIST data fan-out at each macro
#
# Each collar's data register drives its macro's 64 A_BIST_DIN pins, which
# lie along the pin edge over about 780 um. Left to placement repair, the
# net of bank 0 became a chain of ten buffers. The pins are split here,
# before repair, into groups of eight neighbours, each behind a four-drive
# buffer at the group's centre, so that the register drives eight buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bist_fanout_macros 0
set bist_fanout_buffers 0

foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]] } continue

  set pins {}
  foreach iterm [$inst getITerms] {
    if { ![string match {A_BIST_DIN*} [[$iterm getMTerm] getName]] } continue
    set box [$iterm getBBox]
    lappend pins [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }
  if { [llength $pins] != 64 } {
    utl::error FLW 1201 "[$inst getName] has [llength $pins] A_BIST_DIN pins, not 64"
  }
  # Synthesis may have split the net with buffers of its own. Every pin goes
  # back on the register's net, and the buffers left without loads go.
  set root ""
  set old_buffers {}
  foreach pin $pins {
    set net [[lindex $pin 0] getNet]
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } break
      if { [lsearch -exact $old_buffers [$driver getInst]] < 0 } { lappend old_buffers [$driver getInst] }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if { $root eq "" } { set root $net }
    if { $net ne $root } {
      utl::error FLW 1202 "[$inst getName]: A_BIST_DIN pins come from [$root getName] and [$net getName]"
    }
  }
  set root_net [sta::find_net [$root getName]]
  foreach pin $pins {
    set iterm [lindex $pin 0]
    if { [$iterm getNet] ne $root } {
      set load [sta::find_pin [$iterm getName]]
      disconnect_pin [sta::find_net [[$iterm getNet] getName]] $load
      connect_pin $root_net $load
    }
  }
  set removed 1
  while { $removed } {
    set removed 0
    foreach buffer $old_buffers {
      set output [[$buffer findITerm X] getNet]
      if { [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0 } continue
      set old_buffers [lsearch -all -inline -not -exact $old_buffers $buffer]
      set output_name [$output getName]
      delete_instance [sta::find_instance [$buffer getName]]
      delete_net [sta::find_net $output_name]
      set removed 1
      break
    }
  }

  # insert_buffer stops on parasitics from before the edits (EST-0104)
  estimate_parasitics -placement

  set pins [lsort -real -index 1 $pins]
  for { set first 0 } { $first < 64 } { incr first 8 } {
    set group [lrange $pins $first [expr { $first + 7 }]]
    set x 0.0
    set y 0.0
    set loads {}
    foreach pin $group {
      set x [expr { $x + [lindex $pin 1] }]
      set y [expr { $y + [lindex $pin 2] }]
      lappend loads [sta::find_pin [[lindex $pin 0] getName]]
    }
    set location [list [expr { $x / 8 / $dbu }] [expr { $y / 8 / $dbu }]]
    set name bist_din_${bist_fanout_macros}_[expr { $first / 8 }]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $loads 0]] \
      -load_pins $loads -location $location -buffer_name $name -net_name ${name}_net
    incr bist_fanout_buffers
  }
  incr bist_fanout_macros
}

if { $bist_fanout_macros != 10 } {
  utl::error FLW 1203 "MBIST data fan-out found $bist_fanout_macros macros, not 10"
}
utl::info FLW 1204 "MBIST data fan-out: $bist_fanout_buffers buffers at $bist_fanout_macros macros"
