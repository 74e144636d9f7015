# Functional port timing

source /opt/signoff/sdc.tcl

# Pixel bus
set pixel_inputs [get_ports {pix_data[*] pix_line pix_frame}]
set_input_delay -clock pix_clk -max 9.0 $pixel_inputs
set_input_delay -clock pix_clk -min 0.0 $pixel_inputs

# Event link
set event_outputs [get_ports {evt_data[*] evt_valid evt_sop}]
set_output_delay -clock evt_clk -max 10.0 $event_outputs
set_output_delay -clock evt_clk -min 0.0 $event_outputs

# The falling-edge pad registers take words that change only on the clk rise
# where evt_clk rises, so the pins change on the next fall and are sampled
# 1.5 core periods later (proved by event_link.sby). Setup is launched one core
# period before the closest fall, which is the fall that really launches them.
set_multicycle_path -setup 2 -start -fall_from [get_clocks clk] -to $event_outputs
# Hold is then checked from the fall after the sampling edge, as on the board.
set_multicycle_path -hold 1 -start -fall_from [get_clocks clk] -to $event_outputs

# SPI output
# The master samples MISO against its own SCLK and never sees clk, so the
# budget counts from the mean clk arrival at the registers.
set core_arrival [at_mean_arrival clk]
set_output_delay {*}$core_arrival -max 5.0 [get_ports spi_miso]
set_output_delay {*}$core_arrival -min 0.0 [get_ports spi_miso]

# TAP
# The tester drives TMS and TDI and samples TDO on the falling edge of TCK.
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay -clock tap_tck -clock_fall -max 40.0 $tap_inputs
set_input_delay -clock tap_tck -clock_fall -min 0.0 $tap_inputs
set_output_delay -clock tap_tck -clock_fall -max 45.0 [get_ports tap_tdo]
set_output_delay -clock tap_tck -clock_fall -min 0.0 [get_ports tap_tdo]
