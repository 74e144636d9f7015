# Hold delay at the missing pin
#
# repair_timing -hold walks a missing path from its start and puts its delay
# cell on the first net whose setup slack covers the cell's delay at the fast
# corner. On a broadcast that is the root: in closing run 8 the second ECO
# round put one sg13g2_dlygate4sd3_1 (0.710 ns at the slow corner) on the
# MBIST data register's output, ahead of the whole buffer chain to the
# macros' A_BIST_DIN pins, for a hold miss at one macro pin, and sign-off
# read -0.240 ns of setup on that chain.
#
# This pass puts each delay cell on the missing endpoint's own pin instead,
# so that no other load is slowed. For each endpoint whose hold slack is under
# the margin it inserts the smallest delay cell, and steps to a larger one
# while hold is still short. The cell stays only where the endpoint's setup
# slack stays above setup_guard and the design's worst setup slack does not
# fall below both its value before and setup_guard; otherwise it is taken
# out again and the endpoint is left to repair_timing. Ports are left to
# repair_timing too.
#
# SRAM macro input pins take macro_margin in place of hold_margin. Their
# capture clock comes from a leaf buffer of their own at the macro, and the
# routes that an ECO round changes move it: in run 13, bank 3's clock at the
# fast corner arrived 0.13 ns later on the second round's extraction than on
# that round's estimates (hold required at A_ADDR[4] 1.53 -> 1.66 ns), and
# the pin, repaired to +0.10 ns, read -0.026 ns at sign-off. The same pins
# have about 10 ns of setup slack at the slow corner, so the larger margin
# costs them nothing but delay cells.
#
# A path whose launch register hangs on the macro's own clock buffer (the
# collar and the wrapper's write data and lane registers, through their
# clock gates) shares the macro's clock up to that buffer, so what the
# routes move there moves launch and capture alike, and such a path takes
# hold_margin as a register path does. In run 16's placement rebuilt at
# twelve threads, the first round put 481 delay cells at macro pins for the
# 0.2 ns margin, every one of them at a pin with 0.016 to 0.2 ns of hold
# already, and 390 of them fed from such registers (A_DIN, A_BM and the
# A_BIST pins). A pin with paths of both kinds needs each kind's margin.

proc eco_pin_hold_undo { buffer in_net out_net load_iterm } {
  $load_iterm disconnect
  $load_iterm connect $in_net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
}

# The macro clock buffer (macro_clock_N, clock_macros_on.tcl) above a
# clock pin, through buffers and clock gates, or "" if there is none
proc eco_pin_hold_macro_buffer { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 12 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return "" }
    set inst [$driver getInst]
    if { [regexp {^macro_clock_\d+$} [$inst getName]] } { return [$inst getName] }
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_buf_} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^sg13g2_slgcp_} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The margin that a macro input pin needs, as the slack it must reach: each
# path that starts at a register on the macro's own clock buffer needs
# hold_margin, any other macro_margin
proc eco_pin_hold_macro_need { pin load_iterm hold_margin macro_margin } {
  set macro [$load_iterm getInst]
  set clock_iterm [$macro findITerm A_CLK]
  set macro_buffer [expr { $clock_iterm eq "NULL" ? "" : [eco_pin_hold_macro_buffer $clock_iterm] }]
  set need ""
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 50 -endpoint_path_count 50 \
                  -slack_max $macro_margin] {
    set slack [get_property $path slack]
    set margin $macro_margin
    set start [get_property $path startpoint]
    if { $macro_buffer ne "" && ![$start is_top_level_port] } {
      set start_iterm [sta::sta_to_db_pin $start]
      if { $start_iterm ne "NULL" && $start_iterm ne "" } {
        set start_clock [[$start_iterm getInst] findITerm CLK]
        if { $start_clock ne "NULL" && [eco_pin_hold_macro_buffer $start_clock] eq $macro_buffer } {
          set margin $hold_margin
        }
      }
    }
    # The pin's own slack must rise by what this path lacks
    set lacks [expr { $margin - $slack }]
    if { $need eq "" || $lacks > $need } { set need $lacks }
  }
  if { $need eq "" } { return "" }
  return [expr { [get_property $pin slack_min] + $need }]
}

proc eco_pin_hold { hold_margin setup_guard tag {macro_margin ""} } {
  if { $macro_margin eq "" } { set macro_margin $hold_margin }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  # A search frees the path ends of the one before it (a second search
  # ahead of reading the first one's endpoints crashed OpenROAD), so each
  # result is read at once
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if { [$pin is_top_level_port] } continue
    dict set ends [get_full_name $pin] 1
  }
  # Macro pins are looked up on their own, so that register endpoints under
  # the larger margin don't crowd them out of the path count
  if { $macro_margin > $hold_margin } {
    set macro_pins {}
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } continue
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } continue
        set pin [sta::find_pin [$iterm getName]]
        if { $pin ne "NULL" && $pin ne "" } { lappend macro_pins $pin }
      }
    }
    if { [llength $macro_pins] == 0 } {
      utl::error FLW 1123 "ECO hold: no SRAM macro input pin found"
    }
    foreach path [find_timing_paths -path_delay min -to $macro_pins -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max $macro_margin] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  set inserted 0
  set skipped 0
  set shared_branch 0
  set index 0
  foreach name [dict keys $ends] {
    set pin [get_pins $name]
    set load_iterm [sta::sta_to_db_pin $pin]
    if { $load_iterm eq "NULL" || $load_iterm eq "" } {
      utl::warn FLW 1117 "ECO hold: no instance pin $name"
      incr skipped
      continue
    }
    set hold_before [get_property $pin slack_min]
    if { [[[$load_iterm getInst] getMaster] isBlock] } {
      set margin [eco_pin_hold_macro_need $pin $load_iterm $hold_margin $macro_margin]
      if { $margin eq "" } continue
      if { $hold_before ne "" && $hold_before < $macro_margin && $margin < $macro_margin } { incr shared_branch }
    } else {
      set margin $hold_margin
    }
    if { $hold_before eq "" || $hold_before >= $margin } continue
    set setup_before [get_property $pin slack_max]
    set worst_before [sta::worst_slack -max]
    set in_net [$load_iterm getNet]
    if { $in_net eq "NULL" || [$in_net isDoNotTouch] } {
      incr skipped
      continue
    }
    lassign [$load_iterm getAvgXY] found x y
    if { !$found } {
      set box [[$load_iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set buffer_name eco_hold_${tag}_$index
    incr index
    insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    # insert_buffer prefixes the name with the load's hierarchy and appends a
    # number, so the cell is found as the new driver of the pin
    set out_net [$load_iterm getNet]
    set driver [expr { $out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput] }]
    if { $out_net eq $in_net || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $cells 0] } {
      utl::error FLW 1118 "ECO hold: insert_buffer put no [lindex $cells 0] in front of $name"
    }
    set buffer [$driver getInst]
    set buffer_name [$buffer getName]
    set kept 0
    foreach cell $cells {
      if { [[$buffer getMaster] getName] ne $cell } { replace_cell [get_cells $buffer_name] $cell }
      set hold_after [get_property $pin slack_min]
      set setup_after [get_property $pin slack_max]
      set worst_after [sta::worst_slack -max]
      if { $setup_after < $setup_guard || ($worst_after < $worst_before && $worst_after < $setup_guard) } break
      set kept $cell
      if { $hold_after >= $margin } break
    }
    if { $kept eq "0" } {
      eco_pin_hold_undo $buffer $in_net $out_net $load_iterm
      incr skipped
      continue
    }
    if { [[$buffer getMaster] getName] ne $kept } { replace_cell [get_cells $buffer_name] $kept }
    utl::info FLW 1119 [format "ECO hold: %s at %s, hold %.3f to %.3f ns, setup %.3f to %.3f ns" \
      $kept $name $hold_before [get_property $pin slack_min] $setup_before [get_property $pin slack_max]]
    incr inserted
  }
  utl::info FLW 1120 "ECO hold ($tag): [dict size $ends] endpoints under [format %.3f $hold_margin] ns (macro pins [format %.3f $macro_margin] ns), $inserted delay cells at their pins, $skipped left to repair_timing"
  utl::info FLW 1129 "ECO hold ($tag): $shared_branch macro pins under [format %.3f $macro_margin] ns judged at a lower margin for paths from their macro's own clock buffer"
  return $inserted
}
