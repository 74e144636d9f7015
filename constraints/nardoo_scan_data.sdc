# Scan data behind the pixel pins, in the functional modes
#
# Chain k enters on pix_data[k] at a flop's SCD pin, behind delay cells that
# hold it in the shift mode. Timed in these modes it would be a pix_clk to clk
# crossing. The pins are found by tracing each pixel pin through its pad and
# buffers.

set scan_data_cells {}
set pins [get_pins -of_objects [get_nets {pix_data[*]}]]
while { [llength $pins] > 0 } {
  set pins [lassign $pins pin]
  if { [get_property $pin direction] ne "input" } continue
  if { [regexp {/SCD$} [get_full_name $pin]] } {
    lappend scan_data_cells [get_cells -of_objects $pin]
    continue
  }
  set cell [get_cells -of_objects $pin]
  if { ![regexp {^sg13g2_(IOPadIn|buf_|dlygate)} [get_property $cell ref_name]] } continue
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    lappend pins {*}[get_pins -of_objects [get_nets -of_objects $output]]
  }
}
# scan_en is 0 in these modes, so these SCD pins are never selected.
set_disable_timing -from CLK -to SCD $scan_data_cells
