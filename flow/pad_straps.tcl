# Straps from the core supply pads to the core ring
#
# pdngen's pad connections stop 2 um short of the ring on the north and south
# sides and miss the VDD pads altogether, so each core VDD and VSS pad gets a
# strap of its own here. A strap runs on TopMetal2 or TopMetal1, whichever
# has room across the pad, from the pad's rail to the far edge of its ring,
# with TopVia2 arrays where it crosses its own net on the other layer (none
# over a pad pin of its own net on the strap's layer, see below).

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
# 5 um from shapes of the other net: a strap is wider than 5 um and runs more
# than 50 um, where TM2.bR asks 5 um
set clearance [expr { 5 * $dbu }]
set widest [expr { 30 * $dbu }]
set via_pitch [expr { round(1.96 * $dbu) }]
set via_inset [expr { round(1.0 * $dbu) }]
set top_via [$tech findVia TopVia2EWNS]
set strap_layers {TopMetal2 TopMetal1}

# pdngen's TopVia2 arrays where the core stripes cross the ring. A strap cut
# within 1.2 um of one would merge with it and break TV2.a and TV2.b, so
# such cuts are left out.
set ::ring_arrays {}
set ::ring_array_spacing [expr { round(1.2 * $dbu) }]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] && [$box getBlockVia] ne "NULL" && [string match via6_7_* [[$box getBlockVia] getName]] } {
        lappend ::ring_arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc near_ring_array { cut } {
  set spacing $::ring_array_spacing
  foreach array $::ring_arrays {
    lassign $array x0 y0 x1 y1
    if { [$cut xMax] + $spacing > $x0 && [$cut xMin] - $spacing < $x1
         && [$cut yMax] + $spacing > $y0 && [$cut yMin] - $spacing < $y1 } {
      return 1
    }
  }
  return 0
}

proc box_layers { box } {
  if { [$box isVia] } {
    set via [$box getTechVia]
    if { $via eq "NULL" } { set via [$box getBlockVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$box getTechLayer] getName]]
}

# Pin shapes of a pad in die coordinates
proc pad_pin_shapes { inst } {
  set shapes {}
  set bbox [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geom [$mpin getGeometry] {
        set x0 [$geom xMin]
        set y0 [$geom yMin]
        set x1 [$geom xMax]
        set y1 [$geom yMax]
        switch [$inst getOrient] {
          R0 { set rect [list $x0 $y0 $x1 $y1] }
          MX { set rect [list $x0 [expr { $height - $y1 }] $x1 [expr { $height - $y0 }]] }
          R90 { set rect [list [expr { $height - $y1 }] $x0 [expr { $height - $y0 }] $x1] }
          MXR90 { set rect [list $y0 $x0 $y1 $x1] }
          default { utl::error FLW 1001 "Pad [$inst getName] has orientation [$inst getOrient]" }
        }
        lassign $rect a0 b0 a1 b1
        lappend shapes [list [$net getName] [[$geom getTechLayer] getName] \
          [expr { $a0 + [$bbox xMin] }] [expr { $b0 + [$bbox yMin] }] \
          [expr { $a1 + [$bbox xMin] }] [expr { $b1 + [$bbox yMin] }]]
      }
    }
  }
  return $shapes
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# Top-metal grid shapes outside the core, once
set core [$block getCoreArea]
set reach [expr { 60 * $dbu }]
set grid_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layers [box_layers $box]
      if { [lsearch -exact $layers TopMetal1] < 0 && [lsearch -exact $layers TopMetal2] < 0 } continue
      if { [$box xMin] > [$core xMin] + $reach && [$box xMax] < [$core xMax] - $reach
           && [$box yMin] > [$core yMin] + $reach && [$box yMax] < [$core yMax] - $reach } continue
      set ring [expr { ![$box isVia] && [$box getWireShapeType] eq "RING" }]
      lappend grid_shapes [list $net_name $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax] $ring]
    }
  }
}

set made 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net_name VDD }
    sg13g2_IOPadVss { set net_name VSS }
    default { continue }
  }
  set side [dict get {R0 south MX north R90 east MXR90 west} [$inst getOrient]]
  set pad [$inst getBBox]
  set vertical [expr { $side eq "south" || $side eq "north" }]

  # Ring segment of this net on the pad's side
  set ring ""
  foreach shape $grid_shapes {
    lassign $shape name layers x0 y0 x1 y1 is_ring
    if { !$is_ring || $name ne $net_name } continue
    switch $side {
      south { set ok [expr { $x1 - $x0 > $y1 - $y0 && $y1 < [$core yMin] }] }
      north { set ok [expr { $x1 - $x0 > $y1 - $y0 && $y0 > [$core yMax] }] }
      west { set ok [expr { $y1 - $y0 > $x1 - $x0 && $x1 < [$core xMin] }] }
      east { set ok [expr { $y1 - $y0 > $x1 - $x0 && $x0 > [$core xMax] }] }
    }
    if { $ok } { set ring $shape }
  }
  if { $ring eq "" } {
    utl::error FLW 1002 "No $net_name ring segment on the $side side for [$inst getName]"
  }
  lassign $ring - ring_layers ring_x0 ring_y0 ring_x1 ring_y1

  # Rails of the pad on its core side: pin shapes that run its whole width
  set pins [pad_pin_shapes $inst]
  set rails {}
  foreach pin $pins {
    lassign $pin name layer x0 y0 x1 y1
    if { $name ne $net_name } continue
    if { ($vertical && $x1 - $x0 == [$pad getDX]) || (!$vertical && $y1 - $y0 == [$pad getDY]) } {
      lappend rails $pin
    }
  }

  set placed 0
  foreach layer $strap_layers {
    set other [expr { $layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1" }]

    # Span from the nearest usable rail to the ring's far edge
    set near ""
    foreach rail $rails {
      lassign $rail - rail_layer x0 y0 x1 y1
      if { $rail_layer ne $layer && $rail_layer ne $other } continue
      switch $side {
        south { set edge $y0 }
        north { set edge $y1 }
        west { set edge $x0 }
        east { set edge $x1 }
      }
      set inner [expr { $side eq "south" || $side eq "west" ? $edge : -$edge }]
      if { $near eq "" || $inner > [lindex $near 0] } { set near [list $inner $edge $rail] }
    }
    if { $near eq "" } continue
    set start [lindex $near 1]
    switch $side {
      south { set span [list $start $ring_y1] }
      north { set span [list $ring_y0 $start] }
      west { set span [list $start $ring_x1] }
      east { set span [list $ring_x0 $start] }
    }

    # Blocked stretches across the pad on this layer
    if { $vertical } {
      set across [list [$pad xMin] [$pad xMax]]
      set corridor [list [$pad xMin] [lindex $span 0] [$pad xMax] [lindex $span 1]]
    } else {
      set across [list [$pad yMin] [$pad yMax]]
      set corridor [list [lindex $span 0] [$pad yMin] [lindex $span 1] [$pad yMax]]
    }
    set blocked {}
    foreach shape $grid_shapes {
      lassign $shape name layers x0 y0 x1 y1
      if { $name eq $net_name || [lsearch -exact $layers $layer] < 0 } continue
      if { [overlaps [list $x0 $y0 $x1 $y1] $corridor] } {
        lappend blocked [expr { $vertical ? [list $x0 $x1] : [list $y0 $y1] }]
      }
    }
    foreach pin $pins {
      lassign $pin name pin_layer x0 y0 x1 y1
      if { $name eq $net_name || $pin_layer ne $layer } continue
      if { [overlaps [list $x0 $y0 $x1 $y1] $corridor] } {
        lappend blocked [expr { $vertical ? [list $x0 $x1] : [list $y0 $y1] }]
      }
    }

    # Widest free stretch, less the clearance
    set free_start [expr { [lindex $across 0] + 5 * $dbu }]
    set best {}
    foreach stretch [concat [lsort -integer -index 0 $blocked] [list [list [expr { [lindex $across 1] - 5 * $dbu }] 0]]] {
      lassign $stretch lo hi
      set free_end [expr { $lo - $clearance }]
      if { $free_end > $free_start
           && ($best eq "" || $free_end - $free_start > [lindex $best 1] - [lindex $best 0]) } {
        set best [list $free_start $free_end]
      }
      set free_start [expr { max($free_start, $hi + $clearance) }]
    }
    if { $best eq "" || [lindex $best 1] - [lindex $best 0] < 10 * $dbu } continue
    lassign $best lo hi
    if { $hi - $lo > $widest } {
      set middle [expr { ($lo + $hi) / 2 }]
      set lo [expr { $middle - $widest / 2 }]
      set hi [expr { $middle + $widest / 2 }]
    }
    if { $vertical } {
      set strap [list $lo [lindex $span 0] $hi [lindex $span 1]]
    } else {
      set strap [list [lindex $span 0] $lo [lindex $span 1] $hi]
    }

    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    lassign $strap x0 y0 x1 y1
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE

    # TopVia2 arrays onto the rail and the ring where they lie on the other layer.
    # Where the pad has a pin of its own on the strap's layer over its rail, the
    # pad's layout already joins the two with TopVia2 cuts that its LEF does not
    # show: the strap joins that pin by overlap, and no cut of ours goes there,
    # since one would merge with or crowd the pad's own (TV2.a, TV2.b).
    set targets [list [lrange $ring 2 5]]
    if { [lsearch -exact $ring_layers $other] < 0 } { set targets {} }
    set rail [lindex $near 2]
    if { [lindex $rail 1] eq $other } {
      lassign [lrange $rail 2 5] rx0 ry0 rx1 ry1
      set joint [list [expr { max($x0, $rx0) }] [expr { max($y0, $ry0) }] \
        [expr { min($x1, $rx1) }] [expr { min($y1, $ry1) }]]
      set pad_joined 0
      foreach pin $pins {
        lassign $pin name pin_layer px0 py0 px1 py1
        if { $name eq $net_name && $pin_layer eq $layer
             && [overlaps [list $px0 $py0 $px1 $py1] $joint] } {
          set pad_joined 1
        }
      }
      if { $pad_joined } {
        utl::info FLW 1006 "[$inst getName]: $net_name strap joins the pad's own $layer pin, no cut on its rail"
      } else {
        lappend targets [lrange $rail 2 5]
      }
    }
    set vias 0
    foreach target $targets {
      lassign $target tx0 ty0 tx1 ty1
      set ax0 [expr { max($x0, $tx0) + $via_inset }]
      set ay0 [expr { max($y0, $ty0) + $via_inset }]
      set ax1 [expr { min($x1, $tx1) - $via_inset }]
      set ay1 [expr { min($y1, $ty1) - $via_inset }]
      for { set x [expr { $ax0 + $via_pitch / 2 }] } { $x + $via_pitch / 2 <= $ax1 } { incr x $via_pitch } {
        for { set y [expr { $ay0 + $via_pitch / 2 }] } { $y + $via_pitch / 2 <= $ay1 } { incr y $via_pitch } {
          set cut [odb::dbSBox_create $swire $top_via $x $y STRIPE]
          if { [near_ring_array $cut] } {
            odb::dbSBox_destroy $cut
            continue
          }
          incr vias
        }
      }
    }
    utl::info FLW 1003 "[$inst getName]: $net_name strap on $layer, [expr { ($hi - $lo) / $dbu }] um wide, $vias vias"
    lappend grid_shapes [list $net_name [list $layer] $x0 $y0 $x1 $y1 0]
    set placed 1
    incr made
    break
  }
  if { !$placed } {
    utl::error FLW 1004 "No room for a strap from [$inst getName] to the $net_name ring"
  }
}
utl::info FLW 1005 "$made pad straps"

source [file join [file dirname [info script]] pad_join_check.tcl]
check_pad_joins
