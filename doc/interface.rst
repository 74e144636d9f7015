====================
Nardoo-BGC interface
====================

The chip takes pixels on a source-synchronous bus on the west side and sends
64-bit event words on a forwarded-clock link on the east side. An SPI slave
gives access to the control and status registers, and an IEEE 1149.1 TAP
starts the memory BIST and reads its result. The core runs on ``clk`` at
88 MHz, and the pixel bus, the TAP and the SPI are asynchronous to it. The
arithmetic behind the values that leave the chip is given in the
specification (``doc/spec.rst``).

Ports
=====

``nardoo_chip`` and ``nardoo_core`` have the same signal ports. Times are at
the chip's pins.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Side
     - Function and timing
   * - ``clk``
     - in
     - north
     - core clock, 11.36 ns (88 MHz), at the northeast corner
   * - ``pix_clk``
     - in
     - west
     - pixel bus clock, 20 ns (50 MHz)
   * - ``pix_data[13:0]``, ``pix_line``, ``pix_frame``
     - in
     - west
     - pixel bus, sampled on the rising ``pix_clk`` edge. Valid from 9 ns
       after one rising edge until the next rising edge.
   * - ``evt_clk``
     - out
     - east
     - forwarded event clock, ``clk`` divided by 2 (22.72 ns)
   * - ``evt_data[15:0]``, ``evt_valid``, ``evt_sop``
     - out
     - east
     - event link. They change on the falling ``clk`` edge that follows the
       rising ``clk`` edge on which ``evt_clk`` rises, and are stable from at
       least 10 ns before each rising ``evt_clk`` edge until that edge.
   * - ``evt_ready``
     - in
     - east
     - permission to start an event, asynchronous, synchronized in ``clk``
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - south
     - SPI slave inputs, asynchronous, oversampled by ``clk``
   * - ``spi_miso``
     - out
     - south
     - SPI slave output
   * - ``tap_tck``
     - in
     - south
     - TAP clock, 100 ns (10 MHz)
   * - ``tap_tms``, ``tap_tdi``
     - in
     - south
     - captured on the rising TCK edge. Valid from 40 ns after a falling
       edge until the next falling edge.
   * - ``tap_tdo``
     - out
     - south
     - changes on the falling TCK edge and is valid at most 55 ns after it
   * - ``tap_trst_n``
     - in
     - south
     - asynchronous TAP reset, active low
   * - ``rst_n``
     - in
     - south
     - asynchronous reset of the core and pixel domains, active low
   * - ``test_mode``, ``scan_en``
     - in
     - south
     - scan control, 0 in functional use

Resets
======

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each of the ``clk`` and ``pix_clk`` domains. The core leaves
reset on the second rising ``clk`` edge after ``rst_n`` rises, and the pixel
domain on the second rising ``pix_clk`` edge. ``tap_trst_n`` is asynchronous
and acts on the TAP alone. Five rising TCK edges with TMS high have the same
effect as ``tap_trst_n``. In test mode the synchronizers are bypassed and
``rst_n`` acts directly.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - While asserted
     - After release
   * - ``rst_n`` (core and pixel domains)
     - The pixel receiver takes no sample. The event link is idle
       (``evt_valid`` = ``evt_sop`` = 0, ``evt_data`` = 0, ``evt_clk`` low)
       and ``evt_ready`` is ignored. The SPI slave ignores SCLK and drives
       MISO to 0. All registers take their reset values, both FIFOs are
       empty, and a running MBIST stops with done cleared. The TAP
       keeps its state, its IR and its MBIST request level.
     - The chip is in background-load mode and discards pixels until the
       next frame start. ``evt_clk`` runs again. The SPI slave waits for CS_N
       high before it accepts a frame. A request level that was already high
       does not start MBIST.
   * - ``tap_trst_n`` or Test-Logic-Reset
     - The TAP is in Test-Logic-Reset, the IR holds IDCODE, the MBIST request
       level is cleared and TDO is 0. While ``tap_trst_n`` is low, TMS and TDI
       are ignored. The core is not touched. A running MBIST completes, and
       a start that is already pending still runs.
     - The TAP leaves Test-Logic-Reset on the first rising TCK edge with TMS
       low. The MBIST status stays readable through MBIST_STATUS.

The first transfer after a reset is handled as follows.

* A frame is taken when ``pix_frame`` is sampled low on a rising ``pix_clk``
  edge from the third after ``rst_n`` rises, and then rises. A frame whose
  ``pix_frame`` is already high at that edge is discarded whole.
* An SPI frame whose CS_N falls before the core leaves reset is ignored
  whole. A frame is accepted when CS_N has been high for at least 120 ns
  after the core left reset. A frame whose CS_N falls in between is either
  accepted or ignored whole, never in part.
* The event link can start an event as soon as one is queued and
  ``evt_ready`` is seen high.

Pixel bus
=========

A sample is taken on every rising ``pix_clk`` edge at which ``pix_frame`` and
``pix_line`` are both 1. The 14-bit sample is unsigned, and 16383 counts as
saturated. Each sample and frame end reaches the core without a later
``pix_clk`` edge, so ``pix_clk`` may stop after any edge.

* ``pix_frame`` rises at least one ``pix_clk`` cycle before the first sample
  of a frame and falls at least one cycle after the last sample. It stays
  high for the whole frame.
* ``pix_line`` is high for exactly the 256 samples of a line.
* A frame is R lines of 256 samples, with R = ROW_COUNT (16 to 128).
* The line gap (``pix_line`` low between lines) is at least 4 ``pix_clk``
  cycles.
* The frame gap (``pix_frame`` low) is at least 1,000 ``pix_clk`` cycles
  (20 us). It covers the core's frame-end work.

Frame start is the first sample after ``pix_frame`` rose. Line start is the
first sample after ``pix_line`` rose. Frame end is the fall of ``pix_frame``
after at least one sample. A fall of ``pix_frame`` with no sample in the
frame does nothing, and ``pix_line`` high while ``pix_frame`` is low is
ignored. At R = 128 and the minimum gaps, a frame period is 34,276
``pix_clk`` cycles (685.5 us).

The core processes one pixel per ``clk`` cycle, faster than the bus delivers.
The receive FIFO holds 16 words. A word that arrives while it is full is
dropped and sets STATUS.pix_overflow. With the minimum gaps above the FIFO
does not fill.

Each of the following format errors sets STATUS.format_error as the core
takes the sample or frame end that shows it.
Violations of the minimum gaps are not flagged as format errors.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Line longer than 256 samples
     - The extra samples are dropped.
   * - Frame with more than R lines
     - The extra lines are dropped.
   * - Line shorter than 256 samples
     - The next line starts at column 0 of the next row.
   * - Frame ending short (fewer than R lines, or a short last line)
     - The frame ends as usual.
   * - Frame start inside a frame (the end of the previous frame was lost)
     - The frame restarts at row 0, column 0, without frame-end work for the
       lost frame.

In each case the positions that received no sample keep the old contents of
the write copy, and the rest of the frame is processed as usual. While the
chip discards pixels (during MBIST, after ``rst_n`` and after MBIST until the
next frame start, and in frames with CONTROL.enable = 0) the samples raise
neither format_error nor pix_overflow. Note that a frame gap below the
minimum can fill the FIFO during the frame-end work of an enabled frame. The
words dropped then set pix_overflow even when their frame is discarded, and
this is the only way a frame end is lost.

Event link
==========

Event word
----------

Each event is one 64-bit word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Width
     - Field
   * - 63:57
     - 7
     - row r (0 to R - 1)
   * - 56:49
     - 8
     - column c (0 to 255)
   * - 48:33
     - 16
     - frame count of the frame
   * - 32:16
     - 17
     - difference It, two's complement
   * - 15:0
     - 16
     - interpolated background b

For example, an event at row 3, column 10 of frame 0x0012 with It = 3,000 and
b = 40,000 is 0x0614_0024_0BB8_9C40, which leaves as the beats 0x0614,
0x0024, 0x0BB8 and 0x9C40.

Beats and timing
----------------

``evt_clk`` is ``clk`` divided by 2 and runs whenever the core is out of
reset. An event is four consecutive beats, one per ``evt_clk`` cycle, all
with ``evt_valid`` = 1:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Beat
     - ``evt_sop``
     - ``evt_data``
   * - 0
     - 1
     - word[63:48]
   * - 1
     - 0
     - word[47:32]
   * - 2
     - 0
     - word[31:16]
   * - 3
     - 0
     - word[15:0]

Between events ``evt_valid`` is 0, or beat 0 of the next event follows at
once. ``evt_sop`` and ``evt_data`` are 0 whenever ``evt_valid`` is 0. The
receiver samples all three on the rising edge of ``evt_clk``. Events leave in
the order they were queued, which is raster order within a frame and frame
order across frames. At most one event leaves every four ``evt_clk`` cycles.

evt_ready
---------

``evt_ready`` is permission to start an event, and not a per-beat handshake.
It is synchronized in ``clk``, which takes two to three core cycles while a
beat lasts two, so the chip cannot hold a beat back on a late fall of ready.
The rules are:

* An event starts only when the synchronized ``evt_ready`` is high at the
  decision to start it.
* Every beat with ``evt_valid`` = 1 transfers, whatever the level of
  ``evt_ready``. The chip never repeats a beat, and an event once started is
  sent whole unless ``rst_n`` is asserted.
* After ``evt_ready`` falls at the pin, at most 8 beats follow at rising
  ``evt_clk`` edges, which are the rest of the event in progress and at most
  one more event. The receiver must accept them.
* After ``evt_ready`` rises and stays high, beat 0 of a waiting event
  appears within 4
  ``evt_clk`` cycles.

A ``rst_n`` in the middle of an event cuts it short, and the receiver must
drop an event whose ``evt_valid`` falls before beat 3.

Event FIFO
----------

The event FIFO holds 1,024 events. The event on the link has already left
it, so with ``evt_ready`` held low from reset the chip stores exactly 1,024
events. When the FIFO is full, a new event is dropped and EVT_DROPPED counts
it. The stored events and their order are not affected. The FIFO is emptied
when an MBIST run starts, and the events it held then are lost without being
counted.

SPI
===

The slave uses SPI mode 0 (CPOL 0, CPHA 0), MSB first. A frame is 24 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 23
     - 1 for a read, 0 for a write
   * - 22:16
     - register address
   * - 15:0
     - write data, or read data on MISO

Timing at the pins:

* SCLK runs at up to 8 MHz with high and low times of at least 60 ns, and is
  low when CS_N changes. At least 60 ns lie between a CS_N edge and an SCLK
  edge.
* CS_N is high for at least 120 ns between frames.
* MOSI is sampled on the rising SCLK edge and must be stable from 15 ns
  before it until 35 ns after it. A mode 0 master that changes MOSI on the
  falling edge meets this at the minimum high and low times.
* MISO changes within four core cycles after a falling SCLK edge, and is
  valid at the pin at most 52 ns after that edge. A master that samples on
  the rising edge thus has at least 8 ns of setup at the minimum low time.
  After CS_N rises, MISO returns to 0 within four core cycles.

In a read the register value is captured when the 8th rising SCLK edge (the
last address bit) has been seen, and MISO carries it MSB first in bits 15 to
0. MISO is 0 at all other times. A write takes effect after the 24th rising
SCLK edge. A frame cut short (CS_N rises before 24 bits) does nothing, and
bits after the 24th are ignored. SPI works during MBIST and in all frame
states.

Registers
=========

The registers are 16 bits wide. Unused bits read 0. Unknown addresses read
0 and ignore writes. The 10-bit signed fields of OFFSET and DRIFT are
sign-extended to 16 bits on read.

.. list-table::
   :header-rows: 1
   :widths: 8 18 16 10 48

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4E42
     -
   * - 0x01
     - CONTROL
     - RW
     - 0x0003
     - [0] enable, [1] solve_enable, [2] load (write 1 to start a load, reads
       0)
   * - 0x02
     - ROW_COUNT
     - RW
     - 128
     - [7:0] R
   * - 0x03
     - LOAD_FRAMES
     - RW
     - 1
     - [3:0] number of complete load frames
   * - 0x04
     - ALPHA
     - RW
     - 4
     - [2:0] background update weight 2^-alpha
   * - 0x05
     - THRESH_SCALE
     - RW
     - 0x0810
     - [7:0] scale, [11:8] shift
   * - 0x06
     - THRESH_OFFSET
     - RW
     - 200
     - [15:0] toffset
   * - 0x07
     - EDGE_THRESH
     - RW
     - 4000
     - [15:0] edge flag threshold on \|Ix\| + \|Iy\|
   * - 0x08
     - DET_MIN
     - RW
     - 1
     - [15:0] smallest accepted determinant, in units of 65,536
   * - 0x09
     - OFFSET_X
     - RW
     - 0
     - [9:0] signed. A write sets ox and vx, a read returns the applied ox.
   * - 0x0A
     - OFFSET_Y
     - RW
     - 0
     - [9:0] signed, likewise for y
   * - 0x0B
     - DRIFT_X
     - RO
     - 0
     - [9:0] signed drift estimate vx
   * - 0x0C
     - DRIFT_Y
     - RO
     - 0
     - [9:0] signed drift estimate vy
   * - 0x0D
     - STATUS
     - RO, W1C on [3:2]
     - 0x0001
     - [0] load_mode, [1] solve_rejected, [2] format_error,
       [3] pix_overflow, [4] mbist_done, [5] mbist_active, [6] in_frame
   * - 0x0E
     - FRAME_COUNT
     - RO
     - 0
     - [15:0]
   * - 0x0F
     - EVT_DROPPED
     - RO, write clears
     - 0
     - [15:0] events dropped at a full FIFO, saturating at 65,535
   * - 0x10
     - SOLVE_CYCLES
     - RO
     - 0
     - [15:0] core cycles from frame end to the offset update, last solve
   * - 0x11
     - KEPT_REGIONS
     - RO
     - 0
     - [N-1:0] regions kept at the last solve, bit i for region i

Settings
--------

Every setting is sampled at a frame start, so a write takes effect at the
next frame start. Apart from CONTROL.load and the offsets, the written value
reads back at once. A write of 1 to CONTROL.load starts background-load mode
at the next frame start. A ROW_COUNT write clips the whole 16-bit value into
16 to 128 (a write of 200 or 0x0100 gives 128, a write of 5 gives 16). When
ROW_COUNT differs from the R in effect at a frame start, the new R applies
from that frame, which is a load frame. LOAD_FRAMES = 0 acts as 1.

OFFSET_X and OFFSET_Y read the applied offset, so after a write the old
offset reads back until the next frame start. At that frame start the
written value becomes both the applied offset and the drift estimate of that
axis, and overrides the result of the last frame end. Bits 15:10 of the write
are ignored.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 8 17 75

   * - Bit
     - Name
     - Meaning
   * - 0
     - load_mode
     - 1 while a background load is due or active: from reset, from the
       start of an MBIST run, from a write of 1 to CONTROL.load and from a
       frame start with a new R, until the frame end of the last load frame
   * - 1
     - solve_rejected
     - set by a rejected solve and cleared by an accepted one. Load frames
       and frames without a solve leave it alone.
   * - 2
     - format_error
     - sticky, set by a pixel bus format error, cleared by writing 1
   * - 3
     - pix_overflow
     - sticky, set when the receive FIFO drops a word, cleared by writing 1
   * - 4
     - mbist_done
     - set at the end of an MBIST run, cleared at the start of the next run
       and by ``rst_n``
   * - 5
     - mbist_active
     - 1 from the start of an MBIST run until done is set
   * - 6
     - in_frame
     - 1 from a frame start that the core takes (normal, load or discarded
       with CONTROL.enable = 0) until its frame-end work is complete

FRAME_COUNT changes only at a frame end, and SOLVE_CYCLES and KEPT_REGIONS
only at a frame end with a solve, accepted or rejected. Bits of KEPT_REGIONS
from N_REGIONS upward read 0. After a frame, a read made once
STATUS.in_frame has returned to 0 gives that frame's offsets, drift
estimates, counts and solve results.

TAP
===

The TAP follows the IEEE 1149.1 state machine with a 4-bit IR that captures
0b0001. After Test-Logic-Reset the IR holds IDCODE. There is no
boundary-scan register. TDO changes on the falling TCK edge and is driven in
Shift-IR and Shift-DR, and 0 at other times. Registers shift out bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 52

   * - IR
     - Instruction
     - DR length
     - Data register
   * - 0x1
     - IDCODE
     - 32
     - 0x14E42001, read only
   * - 0x8
     - MBIST_START
     - 1
     - Capture-DR loads the request level, Update-DR sets it to the shifted
       bit
   * - 0x9
     - MBIST_STATUS
     - 121
     - MBIST result, read only (shifted-in bits are ignored)
   * - 0xF and every other code
     - BYPASS
     - 1
     - captures 0

The IDCODE holds version 1 in bits 31:28, part number 0x4E42 in bits 27:12,
manufacturer 0 in bits 11:1 until one is assigned, and 1 in bit 0.

MBIST_STATUS captures the result only when the synchronized done flag is 1,
and all zeros otherwise.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 0
     - done
   * - 10:1
     - fail flag of macro m in bit 1 + m
   * - 21 + 11m : 11 + 11m
     - first failing address of macro m with its LSB in bit 11 + 11m (0 to
       2,047, or 0 to 511 for the FIFO macros), 0 when the macro has not
       failed

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Macro m
     - Memory
   * - 0 to 3
     - background copy A, banks 0 to 3
   * - 4 to 7
     - background copy B, banks 0 to 3
   * - 8 and 9
     - event FIFO macros 0 and 1

MBIST
=====

A run is started by a 0-to-1 change of the request level. With the IR at
MBIST_START, shifting a 1 and passing Update-DR starts a run. To run again,
write 0 and then 1, or reset the TAP and write 1. A reset of either side
alone never starts a run.

The run starts once no frame is in progress and the frame-end work is
complete. It tests all ten macros with March C-, as the specification
describes. At its start done is cleared, STATUS.mbist_active is set and the
event FIFO is emptied. The fail flags and the failing addresses are cleared
before the first read of the run. During the
run the chip takes no new frame, discards pixels and starts no event, and
an event already on the link is sent whole. At its end done is set,
STATUS.mbist_active is cleared, all background words are 0, and
background-load mode starts with pixels discarded until the next frame
start. The done flag and the status can be read through MBIST_STATUS or
through STATUS.mbist_done. The first failing address is that of the first
failing read in time, which is not always the lowest address, because
March C- also runs downward.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - SPI write to OFFSET_X or OFFSET_Y during a frame
     - Applies at the next frame start (see `Settings`_). The other axis is
       not affected. Of two writes before one frame start, the later wins.
   * - Frame-end offset update and an SPI write to the offset
     - The write wins at the next frame start, whether it came before,
       during or after the frame-end work.
   * - SPI read during the frame-end work
     - Offsets, drift estimates, FRAME_COUNT, SOLVE_CYCLES, KEPT_REGIONS and
       solve_rejected read either the old or the new value. The order is
       free.
   * - SPI write to ROW_COUNT during a frame
     - Applies at the next frame start with a new load (see `Settings`_). A
       write of the R in effect changes nothing.
   * - SPI write to any other setting during a frame
     - Takes effect at the next frame start.
   * - Write of 1 to STATUS[3:2] in the cycle that sets the bit
     - The bit stays set.
   * - EVT_DROPPED write in the cycle of a drop
     - The drop is counted, and the register reads 1.
   * - FIFO read meeting a write on one macro
     - The write goes first and the read waits one cycle. The output
       register hides the wait, and no event is lost or reordered.
   * - Event at a full FIFO
     - The new event is dropped and EVT_DROPPED counts it.
   * - MBIST_START during a frame
     - The run waits for the frame's end and its frame-end work. The frame
       is processed in full, and frames that start while the run is pending
       are discarded.
   * - MBIST_START while frames are being discarded
     - After ``rst_n`` or MBIST the run starts at once. During a frame
       discarded with CONTROL.enable = 0 the run may start at once or wait
       for the frame's end. The order is free.
   * - MBIST_START during a run
     - Ignored. It does not queue a second run.
   * - ``rst_n`` during a run or while a run is pending
     - The run ends or is dropped, the status is cleared and no run follows.
   * - ``tap_trst_n`` during a run
     - The run completes.
   * - CONTROL.load, or a ROW_COUNT change, during load mode
     - The count of complete load frames restarts at the next frame start.
   * - MBIST during load mode
     - Load mode starts again after the run, with pixels discarded until the
       next frame start.
   * - Format error in a load frame
     - The frame does not count, and the next frame is a load frame.

Test mode
=========

With ``test_mode`` = 1 the ``pix_clk`` and ``tap_tck`` trees take ``clk``,
the reset synchronizers are bypassed, and scan chain k (0 to 7) enters on
``pix_data[k]`` and leaves on ``evt_data[k]``. ``scan_en`` = 1 shifts the
chains, and ``scan_en`` = 0 captures. In functional use both pins are held
at 0.
