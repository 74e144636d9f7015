# SRAM read data outputs with a far capture register
#
# A macro's A_DOUT pin may drive at most 64 fF (the run-time Liberty copy),
# and each drives one read capture register of its wrapper. Placement spreads
# a wrapper's 64 capture registers around the middle of the macro's pin edge,
# so the outer pins' registers stand 200 to 280 um away (run 16's placement:
# 114 of the 640 nets over 150 um). Once routed, bit 44 of the second event
# FIFO macro, 252 um from its register, read 66.6 fF at sign-off in run 16,
# after the ECO's pin step had passed it on its own extraction. Every A_DOUT
# net whose farthest load lies more than dout_reach_um from the pin gets a
# two-drive buffer at the pin, ahead of repair, so that the macro drives a
# few microns of wire and the buffer the rest. The buffer's delay also adds
# to the read path's hold at the capture register, whose clock comes later
# than the macro's.
set dout_reach_um 150.0
set dout_cell sg13g2_buf_2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dout_nets 0
set dout_buffers 0
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]] } continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { ![string match {A_DOUT*} [[$iterm getMTerm] getName]] } continue
    set net [$iterm getNet]
    if { $net eq "NULL" } continue
    incr dout_nets
    set box [$iterm getBBox]
    set px [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set py [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set loads {}
    set farthest 0.0
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } continue
      set lbox [[$load getInst] getBBox]
      set lx [expr { ([$lbox xMin] + [$lbox xMax]) / 2.0 }]
      set ly [expr { ([$lbox yMin] + [$lbox yMax]) / 2.0 }]
      set farthest [expr { max($farthest, (abs($lx - $px) + abs($ly - $py)) / $dbu) }]
      lappend loads [sta::find_pin [$load getName]]
    }
    if { [llength $loads] == 0 || $farthest <= $dout_reach_um } continue
    # Just outside the macro's nearest edge, beside the pin
    set edges [list [expr { $py - [$macro_box yMin] }] [expr { [$macro_box yMax] - $py }] \
                 [expr { $px - [$macro_box xMin] }] [expr { [$macro_box xMax] - $px }]]
    set side [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
    set gap [expr { 3.0 * $dbu }]
    switch $side {
      0 { set py [expr { [$macro_box yMin] - $gap }] }
      1 { set py [expr { [$macro_box yMax] + $gap }] }
      2 { set px [expr { [$macro_box xMin] - $gap }] }
      3 { set px [expr { [$macro_box xMax] + $gap }] }
    }
    set name dout_buf_$dout_buffers
    insert_buffer -buffer_cell $dout_cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
      -location [list [expr { $px / $dbu }] [expr { $py / $dbu }]] -buffer_name $name -net_name ${name}_net
    incr dout_buffers
  }
}
if { $dout_nets != 640 } {
  utl::error FLW 1205 "SRAM read data buffers: $dout_nets A_DOUT nets found, not 640"
}
utl::info FLW 1206 "SRAM read data buffers: $dout_buffers of $dout_nets A_DOUT nets with a load beyond [format %.0f $dout_reach_um] um"
