# Balance groups by distance
#
# The balance step (clock_balance.tcl at the tree stage) puts the early
# clock pins of one leaf net behind a chain of buffers. A leaf net of the
# trunk's tree can span a macro row: one ECO buffer drove 11 MBIST registers
# from y = 446 um to 1,142 um, and its pins reached 226.6 ps of slew against
# sign-off's 150 ps. So the early pins are split into groups of at most
# clock_group_size pins whose box spans at most clock_group_span um (width
# plus height), each behind its own chain at its own centre. The grouping is
# greedy: the westmost pin left opens a group, and the nearest pins that
# keep the box within the span join it.
set ::clock_group_size 8
set ::clock_group_span 150.0

# items: list of {ITERM ...}; returns a list of groups, each a list of items
proc clock_groups { items } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr { $::clock_group_span * $dbu }]
  set left {}
  foreach item $items {
    set box [[lindex $item 0] getBBox]
    lappend left [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $item]
  }
  set left [lsort -integer -index 0 $left]
  set groups {}
  while { [llength $left] > 0 } {
    lassign [lindex $left 0] x0 y0 first
    set group [list $first]
    set lx $x0; set ux $x0; set ly $y0; set uy $y0
    set rest {}
    set candidates {}
    foreach entry [lrange $left 1 end] {
      lassign $entry x y
      lappend candidates [list [expr { abs($x - $x0) + abs($y - $y0) }] $entry]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      set entry [lindex $candidate 1]
      lassign $entry x y item
      set nlx [expr { min($lx, $x) }]; set nux [expr { max($ux, $x) }]
      set nly [expr { min($ly, $y) }]; set nuy [expr { max($uy, $y) }]
      if { [llength $group] < $::clock_group_size && ($nux - $nlx) + ($nuy - $nly) <= $span } {
        lappend group $item
        set lx $nlx; set ux $nux; set ly $nly; set uy $nuy
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set left [lsort -integer -index 0 $rest]
  }
  return $groups
}
