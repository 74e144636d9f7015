Faults at the ports of release 1.3
==================================

Release 1.3 (92b29f5) had four faults that a user meets at the pins. Each
was mended in the RTL at commit 7f39657, and each has a test, committed at
d958a0b, that fails on release 1.3's RTL and passes on 7f39657. The tests
were run in Verilator with the sign-off's own bench build, once with the
RTL of 92b29f5 and once with that of 7f39657, and with the same bench.

Frame end waiting for a later pixel clock edge
----------------------------------------------

``pixel_rx`` registered the bus (``data_q``, ``line_q``, ``frame_q``) and
formed each FIFO word from those registers, so a sample or a frame end
taken on a ``pix_clk`` edge was written into the receive FIFO only on the
next edge. With ``pix_clk`` stopped after the edge that samples
``pix_frame`` low, the frame end never reached the core, the frame-end work
never ran, and an MBIST request waited for it without end.

The bus pins now go straight to the FIFO's words and clock gates, and the
registers keep only the previous ``pix_frame`` and the frame, line and
sample markers, so every word is written on the edge that takes it. The
pixel input budget (``doc/spec.rst``, "Pixel input") now covers the FIFO's
write decode. In trial run 21 the ``pix_clk`` group had 3.85 ns of setup
slack after the tree stage.

Test: ``pix_clk_stop_run`` in the bench's ``mbist`` run. After a load frame
at R = 16, a frame ends, ``pix_clk`` is held low for 600 us from the edge
after the frame end, and the TAP requests MBIST 1 us later and polls done
with one-bit scans. On release 1.3::

   BENCH FAIL at 4476135.60 ns: frame end with pix_clk stopped: register 0x0e reads 0x0001, expected 0x0002 (mask 0xffff)
   BENCH FAIL at 5001658.30 ns: STATUS.in_frame still 1 52.0 us after the frame end with pix_clk stopped
   BENCH FAIL at 5001658.30 ns: MBIST done not seen 578.0 us after the request with pix_clk stopped

and five more failures that follow from these. On 7f39657 the run passes,
with done 20,563 core cycles after the request.

MBIST_STATUS at rst_n
---------------------

``mbist`` cleared done, the fail flags and the failing addresses
asynchronously with the core reset, while the TAP captured the result
whenever its two-flop copy of done was 1, which lasts up to three TCK edges
after done falls. A capture in that window read done = 1 with every flag
and address 0, which is a passing test.

The fail flags and addresses now have no reset. Only a new run clears
them, before its first read, so they stay as they were while the TAP's copy
of done is 1. A capture reads either the whole result or all zeros, and
all zeros from the fourth rising TCK edge after ``rst_n`` falls
(``doc/bist.rst``, "Resets during a run"). The crossing of the fail flags in
``signoff/nardoo.toml`` gives this as its reason.

Test: the MBIST bench (``tests/mbist/mbist_tb.sv``, run by
``scripts/mbist_sim.py``) makes three runs with macro 3 failing at address
1,971 and drops ``rst_n`` 20 ns before the capture edge, at the capture
edge, and before the fourth edge ahead of a capture. On release 1.3::

   MBIST FAIL: rst_n 20 ns before the capture edge: MBIST_STATUS 0000000000000000000000000000001 is neither the result 000000000000000007b300000000011 nor all zeros

On 7f39657::

   MBIST reset captures: 3 runs, 20 ns before the capture edge read result, at the edge read result, fourth edge read zeros
   MBIST PASS

The script fails when the bench does not print that line, which was seen
once with the line taken out of a copy of the bench.

SOLVE_CYCLES at frames without a solve
--------------------------------------

``frame_ctrl`` loaded SOLVE_CYCLES at every frame-end update, so load
frames and frames with solve_enable = 0 wrote the drain count (12) into it.
It now loads only at a frame end with a solve.

Test: ``solve_result_frames`` in the bench's ``load`` run, at R = 16 with a
still scene: the load frame after ``rst_n``, a solving frame, a frame with
CONTROL = 1, a solving frame and a load frame with CONTROL = 7, each read
once STATUS.in_frame is 0. On release 1.3::

   BENCH FAIL at 5863935.60 ns: SOLVE_CYCLES after the load frame after rst_n: got 0xc, expected 0x0
   BENCH FAIL at 6109095.60 ns: SOLVE_CYCLES after a frame with solve_enable = 0: got 0xc, expected 0x85
   BENCH FAIL at 6356455.60 ns: SOLVE_CYCLES after a load frame with CONTROL = 7: got 0xc, expected 0x85

KEPT_REGIONS and solve_rejected are checked in the same frames and were
already right.

Format errors in discarded frames
---------------------------------

``frame_ctrl`` registered every format error into STATUS.format_error,
whatever the enable sampled at the frame start. The error is now qualified
by the enable of the frame it belongs to, which for a frame start inside a
frame is the frame whose end was lost.

Test: ``discarded_format_errors`` in the bench's ``load`` run: with
CONTROL = 2 and STATUS cleared, one frame for each format error of the
table. On release 1.3::

   BENCH FAIL at 6473265.60 ns: discarded frame with a 257-sample line: register 0x0d reads 0x0006, expected 0x0002 (mask 0xffff)
   BENCH FAIL at 6588865.60 ns: discarded frame with R + 1 lines: register 0x0d reads 0x0006, expected 0x0002 (mask 0xffff)
   BENCH FAIL at 6698145.60 ns: discarded frame with a second line of 200 samples: register 0x0d reads 0x0006, expected 0x0002 (mask 0xffff)
   BENCH FAIL at 6766945.60 ns: discarded frame of R / 2 lines: register 0x0d reads 0x0006, expected 0x0002 (mask 0xffff)
   BENCH FAIL at 6997225.60 ns: format_error from a frame start inside a discarded frame (STATUS 0x0006)

A frame end is lost only when the receive FIFO drops it, so the fifth case
starts a short frame two ``pix_clk`` cycles after a solving frame, below
the minimum gap, and its words are dropped during the solve. The first
draft of the case also expected no pix_overflow from those words, and
failed on 7f39657 with STATUS 0x000a. The drop comes from the short gap
after an enabled frame, before the core has taken the discarded frame's
start, and the chip reports every dropped word. ``doc/interface.rst``
("Pixel bus") now says so, and the case checks that the drop is reported,
clears STATUS before the frame whose start shows the error, and then
expects neither format_error nor pix_overflow. This is a narrowing of the
sentence on discarded frames, made to fit the chip, and is listed as open
in the README.

Bench time
----------

The new tests lengthen the ``load`` and ``mbist`` runs by about 1.2 ms and
1 ms of simulated time. The sign-off's bench check on d958a0b's bench took
37.9 s for all twelve runs on a quiet machine, and 44 to 47 s while layout
runs shared it (43.8 s for the bench without the new tests under the same
load), against the 40 s that sign-off asks for.

MBIST_STATUS at slow TCK
------------------------

After release 1.4, the capture above was found to hold only while TCK runs
near its rated speed. Read from the RTL of 7f39657 (``mbist.sv``,
``tap_ctrl.sv``); no bench case was run for it.

- The TAP captures ``{fail_addr, fail, 1}`` at the rising edge that leaves
  Capture-DR when its two-flop copy of done is 1. That copy holds done as
  it was at the rising edge into Select-DR-Scan, two TCK periods earlier.
- A new run clears done at its start and clears the fail flags and
  addresses 2,052 ``clk`` cycles later, at the last address of its first
  element (one cycle to leave IDLE, four in SETTLE, 2,047 more addresses
  of the write element), 23.3 us at 88 MHz. The write element changes no
  flag before that.
- So a run that starts just after the edge into Select-DR-Scan is read as
  done with every flag and address 0, a pass, when those two TCK periods
  together exceed 23.3 us: at TCK of 40 kHz (25 us periods), or when TCK
  stops between those edges, whatever its rate.

The RTL is unchanged. ``doc/bist.rst`` ("Pin timing") bounds each of those
two TCK periods to 10 us, 20 us together, and the reason of the fail
flags' crossing in ``signoff/nardoo.toml`` names the bound. A reason's text
changes no check, so no layout or sign-off run was made for it.
