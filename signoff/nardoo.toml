# Nardoo-BGC chip sign-off: the implementation's part
include = "signoff/nardoo.limits.toml"
design = "design.json"
patience = 4                     # a flat top of 32,000 cells and ten SRAMs: longer tool time-outs

# The flow variant whose final database is judged: eco, the flow's own;
# another name judges a trial variant with --only (-D variant=NAME)
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/nardoo/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/nardoo/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/nardoo/$variant/6_final.gds"

# Corners are the kit's, with the pad ring's Liberty beside the cells'
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The kit's extra rules are left out, as at a release of over 10,000 cells:
# on this die they take over two hours
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nardoo_clocks.sdc", "constraints/nardoo_derate.sdc", "constraints/nardoo_func.sdc", "constraints/nardoo_scan_data.sdc",
       "constraints/nardoo_board.sdc", "constraints/nardoo_io.sdc", "constraints/nardoo_async.sdc",
       "constraints/nardoo_resets.sdc", "constraints/nardoo_memory.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/nardoo_clocks.sdc", "constraints/nardoo_derate.sdc", "constraints/nardoo_bist.sdc", "constraints/nardoo_scan_data.sdc",
       "constraints/nardoo_board.sdc", "constraints/nardoo_io.sdc", "constraints/nardoo_async.sdc",
       "constraints/nardoo_resets.sdc", "constraints/nardoo_memory.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/nardoo_clocks.sdc", "constraints/nardoo_derate.sdc", "constraints/nardoo_tap.sdc", "constraints/nardoo_scan_data.sdc",
       "constraints/nardoo_board.sdc", "constraints/nardoo_io.sdc", "constraints/nardoo_async.sdc",
       "constraints/nardoo_resets.sdc", "constraints/nardoo_memory.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nardoo_test.sdc", "constraints/nardoo_derate.sdc", "constraints/nardoo_shift.sdc",
       "constraints/nardoo_board.sdc", "constraints/nardoo_resets.sdc", "constraints/nardoo_memory.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nardoo_test.sdc", "constraints/nardoo_derate.sdc", "constraints/nardoo_capture.sdc",
       "constraints/nardoo_board.sdc", "constraints/nardoo_resets.sdc", "constraints/nardoo_memory.sdc"]

# Board drivers, for every input and clock
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Output pads drive board loads above their Liberty limit
[[timing.macro_pin]]
name = ["u_pad_evt_clk/pad", "u_pad_evt_valid/pad", "u_pad_evt_sop/pad", "u_pad_evt_data*/pad",
        "u_pad_spi_miso/pad", "u_pad_tap_tdo/pad"]
reason = "the board load (10 pF on the event link, 5 pF elsewhere) is above the pad's 2.63 pF Liberty limit and inside its delay tables (2 to 30 pF)"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["evt_ready"]
reason = "the receiver moves evt_ready at any time, and two flops in clk take it"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "the SPI master never sees clk, and the slave oversamples each pin through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_rx.u_fifo.write_gray", "u_core.u_pixel_rx.u_fifo.write_bin[4]",
        "u_core.u_pixel_rx.u_fifo.read_gray", "u_core.u_pixel_rx.u_fifo.read_bin[4]"]
reason = "Gray-coded pointers of the receive FIFO. Synthesis shares the top Gray bit with the top bit of the binary count, which always holds the same value."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_rx.u_fifo.g_word*.word_q"]
reason = "a FIFO word is written on the pix_clk edge that advances the Gray write pointer, which the read side sees two clk edges later, and is not written again until the read pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_rx.overflow_toggle"]
reason = "pixel overflow toggles in pix_clk and is turned back into a pulse after two flops in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap_ctrl.mbist_request"]
reason = "MBIST request level from the TAP. Its synchroniser and edge register have no reset, so no reset starts a run."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done"]
reason = "MBIST done level into TCK"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail", "u_core.u_mbist.fail_addr"]
reason = "the fail flags and first failing addresses are final before done rises and have no reset. Only a new run clears them, as its first read element begins 2,052 clk cycles after done falls (23.3 us or more at up to 88 MHz). The TAP captures them only while its synchronised done is 1, and that copy holds done as it was at the rising TCK edge two periods before the capture edge. doc/bist.rst (Pin timing) bounds those two TCK periods to 20 us, so a capture with done = 1 takes the result of the run that set done."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist", "tap"]
reason = "asserted asynchronously, released through a two-flop synchroniser in each of clk and pix_clk"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "IEEE 1149.1 TAP reset, asynchronous to TCK. The tester releases it with TMS high, so the controller stays in Test-Logic-Reset whatever TCK edge follows."

[[crossing]]
scheme = "other"
from = ["rst_n", "tap_trst_n"]
modes = ["shift", "capture"]
reason = "In test mode the reset synchronisers are bypassed and both resets reach the registers from their pins. The tester changes them only while clk is held."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement, and with test_mode low the evt_data test muxes pass the functional data"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the clock of the flop before them is low, where a chain changes clock root or clock gate"
