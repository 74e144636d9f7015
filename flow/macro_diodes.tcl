# Antenna diodes at the SRAM input pins
#
# The stricter antenna deck (runs/antenna.rst) found gates inside two SRAM
# macros over the ratio that may stand: the macro's own wiring gives up to
# 70, and the top's wire to the pin adds the rest wherever the driver's
# diffusion joins the net only through a higher metal. OpenROAD's check
# cannot see it: the SRAM abstract gives the gate area, and the driver's
# diffusion raises the tech LEF's limit on the whole net. So each SRAM input
# pin whose net spans diode_min_span um or more gets a diode beside it before
# global routing, which then joins it to the pin on the lowest layers. Nets
# shorter than that carry too little metal to reach the limit with 70 from
# the macro. The diodes sit on the row nearest the pin, outside the macro's
# halo, and the detailed placer legalises them.
#
# It runs once, before the first global route. A second run finds the
# diodes by name and adds none.
set diode_min_span 60.0
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode_master eq "NULL" } {
  utl::error FLW 1120 "No sg13g2_antennanp master for the SRAM pin diodes"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { 10 * $dbu }]
set core [$block getCoreArea]

proc diode_net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if { $found } { lappend xs $x; lappend ys $y }
  }
  if { [llength $xs] < 2 } { return 0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
}

set existing 0
foreach inst [$block getInsts] {
  if { [string match macro_diode_* [$inst getName]] } { incr existing }
}
if { $existing > 0 } {
  utl::info FLW 1121 "SRAM pin diodes: $existing already placed, none added"
  return
}

set added 0
set short 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if { ![$iterm isInputSignal] } continue
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } continue
    if { [diode_net_span $net] < $diode_min_span * $dbu } {
      incr short
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } continue
    # Outward from the nearest macro edge, past the halo
    set to_bottom [expr { $y - [$box yMin] }]
    set to_top [expr { [$box yMax] - $y }]
    set to_left [expr { $x - [$box xMin] }]
    set to_right [expr { [$box xMax] - $x }]
    set nearest [expr { min($to_bottom, $to_top, $to_left, $to_right) }]
    if { $nearest == $to_bottom } {
      set y [expr { [$box yMin] - $halo - 4 * $dbu }]
    } elseif { $nearest == $to_top } {
      set y [expr { [$box yMax] + $halo }]
    } elseif { $nearest == $to_left } {
      set x [expr { [$box xMin] - $halo - 2 * $dbu }]
    } else {
      set x [expr { [$box xMax] + $halo }]
    }
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - 4 * $dbu) }]
    set diode [odb::dbInst_create $block $diode_master macro_diode_$added]
    $diode setLocation [expr { int($x) }] [expr { int($y) }]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
}
global_connect
utl::info FLW 1122 "SRAM pin diodes: $added placed, $short pins on nets under [format %.0f $diode_min_span] um left without"
detailed_placement
check_placement -verbose
