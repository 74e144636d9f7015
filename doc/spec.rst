========================
Nardoo-BGC specification
========================

Nardoo-BGC removes the slowly moving background from one 256 x 128 pixel
segment of a spaceborne lightning imager, so that only lightning events leave
the chip. Sixteen chips serve the camera's 1,024 x 512 detector at 1,000
frames per second. For each frame the chip shifts its stored background by
the current line-of-sight offset, compares each pixel with it, reports the
pixels that are brighter than a background-scaled threshold as events, and
writes an updated background. From the same pixels it estimates the offset
that the next frame will use.

The chip is built in IHP SG13G2 at 88 MHz as one flat level named ``nardoo``.
The top module ``nardoo_chip`` holds the 74-pad ring and one instance of
``nardoo_core``, which has the same signal ports. We harden no partition.
Nothing in the design repeats, the core is nearly the whole chip, and a flat
run avoids the abstract latency, antenna and budget problems at a block edge.
The flat timing is therefore the sign-off timing.

Ports, protocols and registers are specified in ``doc/interface.rst``, and the
board-level rules in ``doc/integration.rst``.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Value
     - Measured by
   * - Core clock
     - 88 MHz (11.36 ns) at the slow corner (1.08 V, 125 C) with 5% OCV,
       0.35 ns setup and 0.05 ns hold uncertainty, hold also at the fast
       corner
     - sign-off timing in all five modes
   * - Frame rate
     - at least 1,000 frames per second at R = 128, every event and offset
       correct
     - bench run ``+test=workload`` (``FIGURE frame_rate_hz``)
   * - Solve time
     - at most 1,200 core cycles from frame end to the offset update
     - bench (``FIGURE solve_cycles``)
   * - MBIST
     - under 50,000 core cycles for all ten macros
     - bench run ``+test=mbist`` (``FIGURE bist_cycles``) and the MBIST
       simulation of the routed netlist
   * - Drift tracking
     - residual below 1/32 pixel under a steady drift of 0.25 pixel per frame
     - reference model (``drift_study``, 200 frames), bench run
       ``+test=drift`` and the long runs; missed in 2 of 768 study runs and
       with sensor noise (``noisy_drift``), design review rows M1, E6 and E9
   * - Core clock tree
     - insertion at most 3.5 ns from the ``clk`` pad, skew at most 0.6 ns,
       flops and all twenty macro clock pins
     - clock script on the routed database
   * - Static IR drop
     - at most 2% per rail at 1.25 times the workload's power
     - sign-off ``ir`` and ``power``
   * - Power
     - at most 50.0 mW on the workload at the typical corner (1.2 V, 25 C)
     - sign-off ``power``, split by group with ``scripts/power_split.py``
   * - Outline
     - 52% utilization over the core, macros included, fixed at RTL freeze
     - ``scripts/size_targets.py`` on the placed database: at most 52.5%
   * - Size
     - about 31,000 cells
     - ``scripts/size_targets.py`` on the synthesized netlist: 27,900 to
       34,100 logic cells
   * - Standard-cell area
     - below 850,070 um2 on the routed database, antenna cells included
     - ``scripts/size_targets.py`` on the final database

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 24 18 44

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``clk``
     - pad at the northeast corner
     - 11.36 ns (88 MHz)
     - core pipeline, all ten memories, SPI oversampling, MBIST, event link
   * - ``pix_clk``
     - pixel bus pad, west
     - 20 ns (50 MHz)
     - pixel capture and the write side of the receive FIFO
   * - ``tap_tck``
     - TAP pad, south
     - 100 ns (10 MHz)
     - TAP controller and its data registers
   * - ``evt_clk``
     - generated on the output port ``evt_clk``, ``clk`` divided by 2
     - 22.72 ns (44 MHz)
     - forwarded event clock, no sinks on the chip

The three input clocks are asynchronous to each other. Each crossing goes
through a two-flop synchronizer wrapper (``sync_2ff``) or the Gray-pointer
FIFO of the pixel receiver, and each is bounded by a ``set_max_delay`` of one
core period (11.36 ns). The SPI inputs and ``evt_ready`` are asynchronous and
are sampled by ``clk``. MBIST status crosses into the TCK domain as static
data behind a synchronized done flag.

``rst_n`` is released through a two-flop synchronizer in each of the ``clk``
and ``pix_clk`` domains. ``tap_trst_n`` resets the TAP alone. What each reset
does at the ports is given in the interface specification.

In test mode (``test_mode`` = 1) a clock mux wrapper at the root of the
``pix_clk`` tree and another at the root of the ``tap_tck`` tree select
``clk``, so all scan flops shift and capture on the core clock pad at
20 MHz (50 ns). The reset synchronizers are bypassed, so ``rst_n`` acts
directly.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 10 10 9 20 51

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - What is timed
   * - ``func``
     - 0
     - 0
     - all four at their functional periods
     - pipeline, memories by their functional ports, all pads, with
       ``bist_active`` held at 0
   * - ``bist``
     - 0
     - 0
     - as ``func``
     - MBIST engine and the macros' BIST ports, with ``bist_active`` held at
       1 and the pipeline idle
   * - ``tap``
     - 0
     - 0
     - as ``func``
     - TAP registers and pads, the TCK crossings, and the whole fan-out of
       ``bist_active``, which is left free
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 50 ns
     - scan shift paths, lockup latches, scan pads
   * - ``capture``
     - 1
     - 0
     - ``clk`` at 50 ns
     - capture paths, and ``scan_en`` as a timed input

The ``bist_active`` register splits ``func`` from ``bist`` by case analysis.
While it is set, the pipeline is held idle and the MBIST engine owns the
macros. A case-analysed register launches no path, so in those two modes its
own fan-out (the pipeline hold and the functional macro enables) is not
timed at all. We therefore leave it free in ``tap``, with ``clk`` at
11.36 ns, and time that fan-out there. The macros' A_BIST_EN pins are driven
by the collars' ``bist_en`` registers, which are timed in every clk mode.
The macros' Liberty has no arc on A_BIST_EN, so the nets from those
registers to the pins carry a ``set_max_delay`` of one core period. Each case analysis and bound in
``constraints/`` carries a written reason.

Data flow and pipeline
======================

Pixels arrive on the west side, pass through a pipeline of about twelve
stages at one pixel per core cycle, and events leave on the east side.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Job
     - Estimated cells
   * - ``pixel_rx``
     - captures the bus on ``pix_clk``, Gray-pointer FIFO of 16 words into
       ``clk``
     - 600
   * - ``frame_ctrl``
     - row and column counters, frame state, copy select, frame count,
       applied offset, grid phase and drift estimate, offset update
     - 800
   * - ``bg_store``
     - eight 2048x64 macros, tap addressing, read capture and lane select,
       write lane replication
     - 3,000
   * - ``shifter``
     - bilinear interpolation of the four taps, gradients Ix and Iy, the
       nearest tap
     - 2,500
   * - ``diff_stage``
     - difference, background-scaled threshold, event flag, background
       update from the nearest tap, event word
     - 1,500
   * - ``motion_est``
     - gradient products, N_REGIONS region accumulators and reject flags,
       with the frame-end solve in ``motion_solve``
     - 8,000 + 600 per region
   * - ``event_fifo``
     - 1,024 x 64 in two 512x64 macros, drop count
     - 700
   * - ``event_tx``
     - 64-bit events as four 16-bit beats at half the core rate, ``evt_clk``,
       ``evt_ready``
     - 500
   * - ``spi_slave``, ``config_regs``
     - oversampled SPI mode 0, control and status registers
     - 1,200
   * - ``tap_ctrl``, ``mbist``
     - IEEE 1149.1 TAP, March C- on all ten macros, per-macro compare
     - 2,500
   * - ``clock_reset``
     - reset synchronizers, test clock muxes, ``evt_clk`` divider
     - 100

With N_REGIONS = 8 the estimates add up to about 26,200 cells, and each pair
of regions adds about 1,200. N_REGIONS (even, 4 to 12) was set to 8 from the
cell count of the first synthesis and is fixed with the outline. The sign-off
``size`` bar of 62,000 cells is a ceiling, because synthesis settings alone
move the count by half, so ``scripts/size_targets.py`` holds the logic cells
of the synthesized netlist to 31,000 +/- 10% (27,900 to 34,100), the
utilization of the placed core to at most 52.5% (52% to the percent), and the
standard-cell area of the routed database, antenna cells included, below
850,070 um2.

The receive FIFO is read, and the counters give the pixel's row r and column
c. The tap position (r + ty, c + tx), where t is the applied offset plus the
grid phase, is split into integer and fractional parts and clamped at the
segment edge. The four taps always fall in the four
different banks of the read copy (see `Memories`_), so all four are read in
one cycle. Each macro's output is captured in a register beside its pins, and
the lane of that tap is selected after it, so only a 16-bit tap travels to the
shifter. The shifter interpolates in x and then in y, and forms Ix and Iy from
the same 2x2 neighbourhood. The difference stage computes It, compares it
with the threshold, pushes an event word for an event pixel and writes the
updated background, taken from the nearest tap, into the other copy. The motion estimator takes Ix, Iy,
It and the flags from the same stages.

Within a frame one copy is only read and the other only written, so the
pipeline has no read-after-write hazard. The copies swap only after the last
pixel of the frame has left the pipeline.

Bandwidth
---------

A frame of R = 128 rows holds 32,768 pixels, and 1,000 frames per second need
32.8 million pixels per second. The bus carries one sample per ``pix_clk``
cycle. With the minimum line gap of 4 cycles and frame gap of 1,000 cycles a
frame takes 128 x 256 + 127 x 4 + 1,000 = 34,276 cycles (685.5 us), so the
bus could carry about 1,459 frames per second. The frame rate the chip
sustains is measured by the bench's workload run.

The core takes one pixel per cycle, so a frame costs 32,768 cycles (372.4 us)
plus at most 1,200 cycles of frame-end work. Each pixel reads one word from
each of the four read-copy banks and writes one 16-bit lane of one write-copy
bank in the same cycle.

An event takes four ``evt_clk`` cycles (90.9 ns) on the link, so at most
11.0 million events per second leave the chip, one for every 4.5 pixel
periods of the bus. The 1,024-entry event FIFO absorbs bursts such as a
flash that lights a few hundred pixels on neighbouring lines.

Frame processing
================

The settings of a frame are sampled at its frame start: R, ALPHA, the
threshold scale, shift and offset, EDGE_THRESH, DET_MIN, CONTROL.enable,
CONTROL.solve_enable, the applied offset o = (ox, oy), the drift estimate
v = (vx, vy), the copy select and the load mode. A register written during a
frame therefore takes effect at the next frame start.

In a normal frame, pixel (r, c) with the 14-bit sample p is handled as
follows, with p16 = p << 2 on the 16-bit background scale:

#. b, Ix, Iy and the nearest tap n are formed from the read copy at the tap
   position (r + ty, c + tx), as in `Datapath arithmetic`_.
#. It = p16 - b, and the pixel is an event when It > thr.
#. The write copy at (r, c) gets n + (It >>> alpha), or n itself for an event
   pixel, so a flash does not leak into the background. A clamped pixel
   gets its own sample instead, event or not, moved to the grid phase
   (see below).
#. An event pixel pushes its event word into the event FIFO.
#. The motion estimator accumulates the pixel into its region.

In a load frame the write copy at (r, c) gets p16. A load frame has no
events, no accumulation and no solve.

Frame end is the fall of ``pix_frame``, as seen by the core. Once the last
pixel has left the pipeline, the core solves (in a normal frame with
CONTROL.solve_enable = 1), updates the offset and drift estimate, swaps the
copies, increments the frame count and advances the load-frame count. It
then stays idle until the next frame start. The core reads no pixel from the
receive FIFO between frame end and the end of this work, and the minimum
frame gap covers it (see `Timing budgets`_).

The frame count is 16 bits wide, 0 after reset, and is incremented at every
frame end, load frames included. It wraps. The events of a frame carry that
frame's count.

With CONTROL.enable = 0 the frames are read and discarded whole. They write
nothing, raise no event, do not solve, do not swap the copies, and leave the
frame count alone. The bit takes effect at a frame start.

Background-load mode
--------------------

The stored background means nothing after reset and after MBIST (March C-
leaves every word at 0). With the update rule above, an all-zero background
would make every pixel an event, event pixels keep b, and the background
would stay at zero for good. So the chip loads the background from the
pixels first.

Load mode is entered after ``rst_n``, at the end of an MBIST run, on a write
of 1 to CONTROL.load, and when ROW_COUNT changes. The rules are:

* After ``rst_n`` or MBIST, pixels are discarded until the next frame start.
  Starting in the middle of a frame would leave its upper rows unloaded, and
  their pixels would then be events for ever.
* A write of 1 to CONTROL.load makes the next frame to start a load frame.
  The frame in progress finishes normally.
* A new ROW_COUNT takes effect at the next frame start, and that frame is a
  load frame. Raising R exposes rows that were never written, so the change
  always starts a new load.
* A load that falls due at the start of a frame discarded with
  CONTROL.enable = 0 begins at the next frame start with enable = 1.
* Load mode lasts LOAD_FRAMES complete frames. LOAD_FRAMES is sampled at
  the frame start at which a load begins. A frame with a format error on
  the pixel bus does not count, and neither does a frame discarded with
  CONTROL.enable = 0.
* Each new entry restarts the count of complete load frames.

Datapath arithmetic
===================

This section is bit-exact. The reference model (``model/nardoo_model.py``)
and the RTL must agree bit for bit. The shift ``>>`` is logical on an
unsigned value, ``>>>`` is arithmetic (floor) on a signed value, and there is
no rounding except where a constant is added.

Offsets are signed 10-bit values in 1/32 pixel (5 integer and 5 fraction
bits), from -512 to 511, which is -16.0 to +15.96875 pixels.

Grid phase
----------

The write copy takes each pixel's nearest tap, stepped by It >>> alpha, and
not the interpolated b. The stored background is thus moved by whole pixels
only and is never resampled. Resampled at a fractional offset in every frame,
as in releases 1.0 to 1.5, it lost fine texture faster than a large alpha put
it back. At alpha = 7 a 13 px wave kept 35% of its amplitude after 200 frames
at 0.25 pixel per frame, and its crests became events.

The copy that was written then lies on the grid of the taps, which is off the
pixel grid by the remainder of the tap offset. The core keeps that remainder
as the grid phase q = (qx, qy), in 1/32 pixel from -16 to 15, and reads the
next frame at the tap offset t = o + q. For each axis::

    t  = o + q                          (11-bit signed, -528..526)
    q' = t - 32*((t + 16) >> 5)         after a normal frame (t's low five bits, signed)
    q' = 0                              after a load frame, a resampling frame and rst_n

The new phase takes effect with the copy swap, so a frame discarded with
CONTROL.enable = 0 leaves it alone. For example, at o = (8, 0) from a load the
phase runs 0, 8, -16, -8, 0 and repeats, and the write takes the tap left of
the position while t's remainder is below 16 and the tap right of it
otherwise. The phase is not visible in any register.

A frame resamples when, on either axis, the applied offset is a whole number
of pixels (o mod 32 = 0) and the phase is not 0. Such a frame writes from b
instead of the nearest tap and puts the copy back on the pixel grid. Without
it a scene that stops after a drift can leave the phase at -16 for good. The
taps then sit half a pixel from every pixel, b cannot see a pattern that
alternates from pixel to pixel, and noise piles up in the copy in that
pattern. In the model check ``standing_phase`` (30 counts of noise, alpha 0)
this rejected every region, and one resampling frame per stop prevents it.

Tap position
------------

For rows, with the tap offset ty and the row count R::

    Y    = 32*r + ty                 (signed)
    Ymax = 32*(R - 1)
    if Y < 0:       y0 = 0,      fy = max(Y, -32),               clamped
    elif Y > Ymax:  y0 = R - 2,  fy = min(Y - 32*(R - 2), 64),   clamped
    else:           y0 = min(Y >> 5, R - 2),  fy = Y - 32*y0    (0..32)

    if not clamped and fy == 0 and y0 > 0 and r is odd:
                    y0 = y0 - 1, fy = 32

Columns work alike with X = 32*c + tx and Xmax = 255*32, so x0 lies in 0 to
254, and the last rule uses the parity of c. A pixel is clamped when its row
or its column is clamped. Inside the segment the weights run from 0 to 32/32
inclusive, so the edge pixels stay exact and no address wraps. For example,
at R = 128 and ty = 0, row 127 gives Y = Ymax, y0 = 126 and fy = 32, which
reads row 127 exactly. A weight below 0 or above 32 marks a clamped axis, and
`Taps, interpolation and gradients`_ turns it into a cell one pixel outward.

The last rule changes no b, because a weight of 32 on the lower cell reads the
same tap. It moves the gradient instead. A 2x2 difference measures the slope
halfway between its two taps, so on a whole-pixel tap it sits half a pixel
after the pixel. Under a drift along x the rows sit on whole pixels, and every
Iy would be taken half a pixel below its pixel. With the rule, odd rows and
columns take the difference half a pixel before the pixel, so the offsets
cancel in the region sums.

Taps, interpolation and gradients
---------------------------------

The four taps are read from the read copy as 16-bit unsigned values::

    b00 = B(y0, x0)      b01 = B(y0, x0 + 1)
    b10 = B(y0 + 1, x0)  b11 = B(y0 + 1, x0 + 1)

A clamped axis moves the cell outward first, along x and then along y, with
beyond(inner, edge) = clip(2*edge - inner) and clip() limiting a value to
0 to 65,535::

    fx < 0:   (b00, b01, b10, b11, fx) = (b00, beyond(b01, b00), b10, beyond(b11, b10), -fx)
    fx > 32:  (b00, b01, b10, b11, fx) = (b01, beyond(b00, b01), b11, beyond(b10, b11), fx - 32)
    fy < 0:   (b00, b01, b10, b11, fy) = (b00, b01, beyond(b10, b00), beyond(b11, b01), -fy)
    fy > 32:  (b00, b01, b10, b11, fy) = (b10, b11, beyond(b00, b10), beyond(b01, b11), fy - 32)

The edge tap thus comes first, the tap one pixel beyond it second, and the
weight is the distance past the edge, held at 32 beyond one pixel. Then::

    top = b00*(32 - fx) + b01*fx
    bot = b10*(32 - fx) + b11*fx
    b   = (top*(32 - fy) + bot*fy + 512) >> 10                 (16-bit unsigned)

    Ix  = ((b01 - b00)*(32 - fy) + (b11 - b10)*fy) >>> 5       (17-bit signed)
    Iy  = ((b10 - b00)*(32 - fx) + (b11 - b01)*fx) >>> 5       (17-bit signed)

    n   = b00 if not sy and not sx,  b01 if not sy and sx,
          b10 if sy and not sx,      b11 if sy and sx

n is the tap at the whole pixel nearest to the position, ties going to the
higher pixel, as the grid phase rounds. sx is set when fx >= 16, except on
an outward axis of the low side (tap_axis's weight below 0), where the
second tap lies below the edge and sx is set only when fx > 16. sy follows
fy alike. The extrapolated cell gives a clamped pixel the background at its
own position.
A b held at the edge tap would lag the sample by the whole tap offset, which
with the phase reaches 0.72 pixel at 0.25 pixel per frame, and in the model's
drift study such held edges raised false events on fine texture every fourth
frame. Ix and Iy of a clamped pixel are not used.

Difference, threshold and update
--------------------------------

::

    It    = p16 - b                                            (17-bit signed)
    thr   = ((b * scale) >> shift) + toffset                   (up to 25 bits)
    event = It > thr                                           (signed compare)

    s     = b in a resampling frame, n otherwise

    b_new = p16                      in a load frame
            clip(s + It)             for a clamped pixel, event or not
            s                        for any other event pixel
            clip(s + (It >>> alpha)) otherwise

scale is THRESH_SCALE[7:0], shift is THRESH_SCALE[11:8] (0 to 15), toffset is
THRESH_OFFSET and alpha is ALPHA (0 to 7), all unsigned. No pixel of a load
frame is an event. Because thr is never negative, only pixels brighter than
the background can be events.

A clamped pixel restarts from its own sample, moved onto the grid of the write
copy. Its b came from the edge cell, not from the scene at its position, so
blending it would carry a background that falls behind the scene by the drift
every frame. At alpha = 6 and 0.25 pixel per frame that stale edge reached 16
pixels into the segment, raised false events along the border and biased the
solve past 1/32 pixel after about 50 frames in the reference model. The sample
lies on the pixel grid and n on the grid of the write copy, so n + It = p16 +
(n - b) is the sample moved by the background's own step between the two.
Stored unmoved, the border samples would sit up to half a pixel from their
place, and the solve would read that as a shift on fine texture. In a
resampling frame s = b, so a clamped pixel writes p16.

The clamp rule takes precedence over the event rule. New scene enters the
segment at the leading border, where the pixels are clamped. A bright cloud
that arrives there is an event against the edge, and if the event rule kept
the tap, the dark edge would be written back every frame and carried inward
with the drift, so the whole cloud would stay an event while it is in the
segment. In the model check ``clamped_event`` (``model/findings.py``, a cloud
of 4,000 counts with a 0.6 pixel rim entering at the right border, R = 32,
alpha = 6, 0.25 pixel per frame, 48 frames) the model of commit 7aca3d1,
which put the event rule first, gave 2,774 events, 488 of them on clamped
pixels and 1,024 more than 3 pixels inside the rim. The present model gives
23 events, 15 on clamped pixels and none more than 3 pixels inside the rim.

The cost falls on a flash that hits a clamped pixel. It is still an event, but
its sample is written into the background, and the tap keeps it, less 2^-alpha
of the difference each frame. In the same check a flash of 3,000 counts on
pixel (16, 255) in frame 5 leaves the offsets alone, and the background there
is still 9,718 above the scene (16-bit scale) in frame 23. The clamped band is
one pixel wide at drifts below one pixel per frame, so we accept this against
a cloud that would never be learned.

With the reset values (scale 16, shift 8, toffset 200) the threshold is
b/16 + 200. A background of 10,000 counts (b = 40,000) gives thr = 2,700, so a
pixel must rise by more than 675 counts to be an event.

The event word that carries It and b is given in the interface
specification.

Motion estimator
================

Regions
-------

The segment is tiled by N = N_REGIONS regions (even, 4 to 12, planned 8) in
N/2 columns and 2 bands. Column k (0 to N/2 - 1) starts at column
floor(k x 256 / (N/2)), and band 1 starts at row floor(R/2). The region number
is band x (N/2) + k. Any row count from 16 to 128 thus maps each pixel to
an existing region. At N = 8 the columns start at 0, 64, 128 and 192, and at
R = 16 band 1 starts at row 8.

Sums and reject flags
---------------------

Only the pixels of a normal frame that are not clamped take part. Clamped
pixels are left out of both the flags and the sums, because their gradients
mix unrelated points. Each pixel that takes part sets the flags of its
region, which stay set for the frame:

* edge, when \|Ix\| + \|Iy\| > EDGE_THRESH (a bright cloud edge),
* saturated, when p = 16383,
* event, when the pixel is an event.

With clip(x) = max(-4095, min(4095, x)), sx = clip(Ix), sy = clip(Iy) and
st = clip(It), the region adds::

    Sxx += sx*sx    Syy += sy*sy    Sxy += sx*sy
    Sxt += sx*st    Syt += sy*st

The accumulators are 40-bit signed and cannot overflow (32,768 pixels times
at most 2^24 each). A region is kept when none of its flags is set.

The products come from a two-stage pipelined multiplier bank. One 40-bit
adder per sum serves all regions. The one-hot load enables, decoded a stage
earlier, select the pixel's region through an AND-OR read mux, and the adder's
result goes to every region's register, of which only the loaded region's
takes it. Each region's accumulators sit behind one clock gate whose enable is
that region's load enable or clear, and clear writes zero. The one-cycle loop
is the read mux, the adder and the clear. Five shared adders in place of one
per sum and region keep the design near its planned size.

Solve
-----

At the frame end of a normal frame with CONTROL.solve_enable = 1, a
sequential engine with a shared multiplier and a restoring divider solves the
2x2 system::

    T..  = sum over the kept regions of each sum               (44-bit signed)
    no region kept                      -> rejected
    m    = max(|Txx|, |Tyy|, |Txy|, |Txt|, |Tyt|)
    s    = max(0, bitlen(m) - 22)
    N..  = T.. >>> s                    (each in -2^22 .. 2^22 - 1)
    det  = Nxx*Nyy - Nxy*Nxy
    det <= 0 or det < DET_MIN * 65536   -> rejected
    numx = Nyy*Nxt - Nxy*Nyt
    numy = Nxx*Nyt - Nxy*Nxt
    ex   = sgn(numx) * floor(|numx| * 32 / det),  clipped to -511..511
    ey   = sgn(numy) * floor(|numy| * 32 / det),  clipped to -511..511

The solved shift e = (ex, ey) is the motion left over after the applied
offset, in 1/32 pixel. Its sign follows p(r, c) ~ b(r + ey/32, c + ex/32), so
the tap must move by +e. SOLVE_CYCLES counts the core cycles from frame end
to the offset update, and must not exceed 1,200.

Offset update
-------------

The chip keeps a drift estimate v beside the applied offset o. The background
that is written back follows the taps of its frame, and it keeps the fraction
1 - 2^-alpha of each frame's residual misalignment. The next offset must correct
that carried error as well as the new motion. Adding the solved shift to the
applied offset alone makes the offset oscillate for ever when alpha > 0. At
alpha = 6 and a drift of 0.25 pixel per frame it runs 0, 0.25, 0.5, 0.5, 0.25,
0, 0 and repeats. The drift estimate follows the scene motion per frame, and
the applied offset adds the part of the last residual that the background
still holds.

At each frame end both axes are updated by the first rule that applies, with
sat() saturating to -512 to 511:

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Frame
     - Update
     - STATUS.solve_rejected
   * - load frame
     - v' = v, o' = v
     - unchanged
   * - CONTROL.solve_enable = 0, or CONTROL.enable = 0
     - o' = o, v' = v
     - unchanged
   * - rejected solve
     - v' = v, o' = v
     - 1
   * - accepted solve
     - v' = sat(v + e), o' = sat(v' + e - c), where c is e / 2^alpha
       truncated toward zero
     - 0

The carried part c is truncated toward zero, so a negative shift gets the
same lead as a positive one (an arithmetic shift would give a negative e one
count less). The update relies on the solve's clip of e to -511..511. The
magnitude of e is 9 bits wide, and at e = -512 it would wrap to 0, so
``frame_ctrl`` holds the bound with an assertion. After ``rst_n``,
o = v = 0. An SPI write to the offset overrides the result at the next frame
start, as the interface specification describes.

Memories
========

Background store
----------------

The background holds 16-bit pixels (the 14-bit sample with two fraction
bits). Pixel (r, c) lives in bank 2 x (r mod 2) + (c mod 2), at word
(r div 2) x 32 + (c div 2) div 4, in lane (c div 2) mod 4. Each bank thus
holds 64 rows of 32 words, 2,048 words in all. Copy A and copy B have four
banks each. In each frame one copy is read and the other written, and they
swap at frame end. The four taps of any position lie in rows of different
parity and columns of different parity, so they come from four different
banks. For example, the taps at (y0, x0) = (5, 9) read bank 3 word 65 lane 0,
bank 2 word 65 lane 1, bank 1 word 97 lane 0 and bank 0 word 97 lane 1.

A pixel write touches one 16-bit lane through the bit mask. One write bus
therefore carries 16 data bits, 4 lane enables and 11 address bits. Each
macro's wrapper registers the data and lane enables and replicates them into
the four lanes and the 64 mask bits, so that the wide buses start beside
each macro and 20 shared bits, not 128, go to each of the eight. These
registers are clocked only when their macro is written in the next cycle,
and each wrapper's read capture register only in the cycle after a read
(`Clock gating`_). A single
register for all eight macros drove 129 mask pins over 2.7 mm through a
repair chain of 22 buffers.

This follows the split, ping-pong memory organization of "A new architecture
for the N-point FFT" (section III, the split memory scheme), in which the
input and output RAM sets swap roles on each pass and each set is split so
that every operand comes from its own RAM.

Event FIFO
----------

The event FIFO holds 1,024 events in two 512x64 macros. Entry i is placed in
macro i mod 2 at address i div 2, so writes and reads alternate between the
two macros. A read that meets a write on the same macro waits one cycle, and
a one-event output register hides that from the link.

Macro read path
---------------

All ten macros sit behind wrappers (``sram_2048x64``, ``sram_512x64``) that
tie A_DLY to 1 and expose the BIST ports. A_CLK and A_BIST_CLK both come from
the core clock tree.

The read path binds the clock. The Liberty gives a clock-to-output of
9.05 ns at the slow corner, or 9.50 ns with 5% OCV. With 0.35 ns of
uncertainty and 0.15 ns of setup, 11.36 - 9.50 - 0.35 - 0.15 = 1.36 ns remain,
about 1.3 ns, for the wire and for the skew between the macro clock pin and
the capture flop. Nothing may therefore lie between A_DOUT and its capture
register (no BIST mux, lane select or compare), and that register sits within
about 100 um of the macro pins. The macro's MBIST collar compares the captured word one cycle
later. The macro inputs come straight from registers, through one mux level
at most.

Test
====

Scan
----

Every flop is a scan flop, in eight chains ordered by placement with lengths
within 1% of each other. Chain k (0 to 7) enters on ``pix_data[k]`` and
leaves on ``evt_data[k]`` in test mode, so the chains run from the west edge
to the east edge. Our own scripts insert scan after synthesis (flop swap)
and after global placement (stitching by location, with lockup latches),
because the stock DFT step adds no lockup latch. A lockup latch is placed
wherever a chain passes between the pixel root, the TCK root and the core
tree, between clock gates, and between edges, since all of these are known
from the netlist before the tree is built. Every other shift path is a hold
path that the flow repairs at both corners with ``scan_en`` free. In the
RTL each chain output comes from a kept placeholder buffer (``scan_anchor``),
whose input the stitch script reconnects to the last flop of its chain.
Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``. The
macros are not in the chains and are tested by MBIST. The stitch run gives
the chain lengths.

MBIST
-----

The TAP starts MBIST and reads its result. The start is a request level in
the TCK domain. The core starts a run on a 0-to-1 change of the synchronized
level. The synchronizer and the edge register have no reset and follow the
level at all times, so a reset of either side alone can end a run but never
start one. A start that arrives during a frame waits for the end of the
frame-end work, and no new frame starts while it is pending.

During the run the pipeline is idle, the event FIFO is emptied and pixel
words are discarded. A_MEN and A_BIST_MEN of all macros are held low for one
cycle on each side of each A_BIST_EN change, as the macro datasheet
requires. The functional enables drop with ``bist_active`` as the engine
leaves idle, four cycles before A_BIST_EN rises. The engine runs March C- on
all ten macros in parallel over one address counter from 0 to 2,047::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The FIFO macros take part while the address is below 512. Data are all zeros
or all ones, and all mask bits are set. The engine keeps a sticky fail flag
for each macro and the address of its first failing read. March C- has 10 operations per
word, so a run takes 2,048 x 10 = 20,480 cycles (232.7 us at 88 MHz) plus a
few cycles for the guards and synchronization, about 20,500. The bench's
``+test=mbist`` run gives the measured figure. At the end done is set and
background-load mode starts. March C- leaves all words at 0.

BIST distribution
-----------------

The engine sits in the channel, and the ten macros' BIST pins lie along the
two macro rows and the FIFO pair, up to about 2 mm from it. Each macro has 64
data pins, so a data background sent from one register reaches 640 pins
spread over 2.5 mm of the die. Placement repair built that as a chain of
about 50 buffers (11.2 ns of an 11.36 ns cycle). We therefore send only a
command across the die and build everything wide at each macro.

Each macro wrapper holds an MBIST collar (``mbist_collar``) with a copy of
the engine's macro control registers: A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
A_BIST_REN, the 11-bit address (9 bits at the FIFO macros) and the data
background bit. The engine sends the next value of these registers, the
command in the table below, and each collar loads it on the same edge as
the engine's own copy, so the ten macros see every control change in
exactly the cycle in which the single engine register used to give it. The
run length seen at the TAP (20,493 core cycles from Update-DR to ``done``)
therefore does not change. The collar's data bit drives only its own
macro's 64 data pins.

.. list-table:: MBIST command, engine to collars
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Next value of
   * - ``en``
     - 1
     - A_BIST_EN
   * - ``men``
     - 1
     - A_BIST_MEN of the background macros, 1 while the engine is in its
       March state
   * - ``men_low_half``
     - 1
     - A_BIST_MEN of the FIFO macros, ``men`` while the address is below 512
   * - ``wen``, ``ren``
     - 2
     - A_BIST_WEN and A_BIST_REN, for a write or a read of the March state
   * - ``addr``
     - 11
     - A_BIST_ADDR (the low 9 bits at the FIFO macros)
   * - ``data``
     - 1
     - the data background bit, written to all 64 A_BIST_DIN pins and
       expected on a read

The engine's own macro control registers were loaded from the current state
and address, so a field is the value that the register would have taken.
For example, in the cycle in which the engine enters its March state at
address 0, the collars load ``men`` = 1 and ``wen`` = 1 at the next edge,
and the macros write word 0 one cycle later, as before. Every field is a
plain register input at the collar, so no collar register needs an enable
that fans out across the die.

Each collar also checks its own macro's reads. It delays its read enable
(gated by its MEN) and its data bit by two cycles, to the cycle in which the
wrapper's capture register holds the word, and registers a mismatch bit when
that word is not all zeros for a 0 background or not all ones for a 1
background. The mismatch reaches the engine in the same cycle as the
engine's own compare register did before, and the engine keeps the fail flag
and the first failing address of each macro as before. Only the command
(17 bits) and the ten mismatch bits cross the die. The collar's registers
are clocked only while ``bist_active`` is set, through a gate of their own
(`Clock gating`_).

Register copies were chosen over a register stage at each macro. A stage
would delay every command and every mismatch by one cycle, so the engine's
guard cycles around A_BIST_EN, its clear of the old result and its ``done``
would all have to move to keep the cycles seen at the ports. The copies keep
the engine's sequencer as it was. Their cost is that the command leaves the
engine as the D input of the registers, after the engine's next-state
logic, and the budget under `Timing budgets`_ shows that it still has most
of a cycle for the wire. The ten copies have the same inputs, so flattened
into one module they would be merged into one register again. The synthesis
hook therefore keeps each SRAM wrapper as a module of its own and stops if
it does not find all ten.

Floorplan
=========

The eight 2048x64 macros measure 784.48 x 626.70 um each (491,634 um2), and
the two 512x64 macros 784.48 x 191.34 um (150,102 um2). Together they take
4.23 mm2. The standard cells take about 0.7 mm2, so 52% utilization gives a
core of (4.23 + 0.7) / 0.52 = 9.49 mm2. The synthesized netlist at RTL
freeze gave a core of 3,399.84 x 2,770.74 um (9.42 mm2), fixed from then on.
The MBIST collars and the wrappers' write registers added 346 flops and
about 19,000 um2 of synthesized cells, and the placement trial of that design
stood at 52.4% utilization.
The pad row is 180 um deep, and with the seal ring, the core ring and the
routing between the pads and the core each side adds about 360 um, for a die
of 4,120 x 3,491 um. The placed database and the utilization script give the
final figures.

Data flow runs from west to east. Copy A's four banks form the top row (R0,
pins facing down) and copy B's the bottom row (MX, pins facing up), with bank
k of both copies in column k and 40 um or more between macros. A row of four
banks is 4 x 784.48 + 3 x 40 = 3,258 um wide, which leaves about 71 um at
each end of the core. The two rows take 1,253 um of the 2,771 um core height,
and the remaining 1,518 um holds the central channel and the strip below the
bottom row.

The central channel holds the pipeline. ``pixel_rx`` sits at the west end by
the pixel pads, then address generation, shifter and difference stage at the
centre with the motion estimator beside them. The two FIFO macros (460 um
tall with their gap) and ``event_tx`` sit at the east end by the event pads.
The capture registers and write wrappers line the macro pin edges, and
each macro's MBIST collar is placed by its pins with them. The MBIST engine
is left to placement, which puts it near the middle of the channel among
its collars (its registers' mean at x = 1.86 mm, y = 1.39 mm in the
placement trial of the collar design), so the farthest collar, at copy A's
bank 3, is about 1.3 mm in x and 1.0 mm in y from it. The strip
under the bottom row holds the TAP, SPI, configuration registers and reset
logic next to the south pads.

The pad ring has 50 signal pads and 24 supply pads, with 7 on the north, 26
on the east, 18 on the south and 23 on the west side. The longest side (east,
26 pads of 80 um) uses 2,080 um of the 3,160 um between the corner cells.
The order of the pads is given in the integration notes.

Clock tree and power grid
=========================

The ``clk`` pad sits at the northeast corner. A trunk of sixteen-drive
buffers, placed by our own script, runs from a root buffer at the pad down
the east side and west along the channel's centre line to four taps, one
for each quarter of the macro rows' width, and a fifth tap in the strip
under the bottom row (``doc/clock_trunk.rst`` gives its stages and their
budget). The tree tool then builds the branches from the taps: clusters of
at most eight sinks (the kit's fanout limit holds on clock nets too) and
buffers about every 600 um. Every trunk and branch net takes a
double-width, double-spacing rule through detailed routing. Release 1.0
used the tree tool's own tree from a root buffer at the pad, which is built
from its tag.

Two groups of sinks would otherwise arrive well apart from the registers:

- The tool puts macros and clock gates on a shallow tree of their own from
  the root, with 4 to 5 mm of wire to each sink. The twenty SRAM clock pins
  are therefore taken off the clock net before the tree is built. Each macro
  then gets an eight-drive buffer at its pins, fed from the nearest tree net
  that brings it to the registers' median arrival and that no clock gate,
  test clock mux or inverter lies above. The clock gates stay on the
  tool's tree.
- The event link registers act on the falling edge, which leaves the pad
  about 0.6 ns after the rising one at the slow corner. The inverter ahead
  of each is fed through a new buffer from an earlier tree net that brings
  it to the median.

A register, latch or macro clock pin more than 500 um from the driver of
its tree net gets a repeater halfway to it, so that no leaf wire carries
the clock pin slew past its limit. A repeater whose pins then arrive
0.15 ns or more after the median is fed from an earlier net of its branch,
as a late clock gate is. Pins that still arrive early get short chains of
buffers, and nothing is made later than the latest pin. The window is
0.45 ns: the skew limit of 0.6 ns less the 0.1 ns by which routing and
extraction widened the spread of release 1.2's tree, less 0.05 ns of
margin. Its top is the latest pin measured once, after every branch is
mended and before the first buffer is added, and it stays there for every
round, so the buffers that a round adds never move its aim. A root copy is
added wherever the tool leaves a net with more than eight loads. We aim at
3.2 ns insertion and 0.45 ns skew after the tree, inside the limits under
`Targets`_. Sign-off's clock figures count registers only, so our clock
script measures insertion from the ``clk`` pad to every flop and all twenty
macro clock pins, and the skew among them, at the slow corner on the routed
database, each sink at the edge it acts on. It fails above the limits.

Clock gating
------------

A register group that holds its value for most cycles is clocked through a
clock gate wrapper (``clock_gate``, the kit's ``sg13g2_slgcp_1``). Its test
enable is ``scan_en``, so every gate passes the clock during scan shift, and
in capture a gated register captures when its enable register holds 1, as
at every other gate. No macro clock pin is ever fed from below a gate.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Gate
     - Registers
     - Enable
   * - region gates (motion estimator)
     - one region's sums
     - the region is loaded or cleared
   * - settings gate (frame control)
     - frame settings
     - frame start
   * - bank and divisor gates (solver)
     - deposit bank, divisor
     - depositing, check phase
   * - FIFO word gates (pixel receiver)
     - one word of the receive FIFO
     - that word is written
   * - collar gate, one per macro
     - the collar's registers
     - ``bist_active``
   * - write gate, one per background macro
     - the wrapper's write data and lane registers (20)
     - the macro is written in the next cycle
   * - read gate, one per macro
     - the wrapper's read capture register (64)
     - the macro read at the last edge, by its functional or its BIST port

The collar gate passes the first edge after the one on which
``bist_active`` rises, three cycles before the collars load A_BIST_EN, and
the last edge is the one on which it falls, after the last mismatch has
been registered and cleared. Every collar register therefore takes the same
values as an ungated one would: outside a run the command's enables are 0
and its address and data bit are constant, and the last passed edge loads
exactly those values. The collar's control and read check registers reset
asynchronously to the idle command, so they are known after reset without
a clock edge.

The write gate's enable is the D input of the macro's write enable
register, so the data and lane registers load on every edge that sets
A_WEN. They have no reset and stay unknown until the macro's first write,
which is harmless because the macro samples A_DIN and A_BM only on a write.
The read gate's enable is the OR of two registers that hold a read of the
last edge: one of the wrapper for the functional port (A_MEN and A_REN) and
the collar's read register for the BIST port (A_BIST_MEN and A_BIST_REN).
The capture register thus loads A_DOUT exactly in the cycle after each read
and holds the word otherwise. Every consumer of the captured word (the lane
select, the FIFO output, the collar compare) uses it only in that cycle.

Sign-off times each gate's enable against the gate's own clock pin. The collar gates'
``bist_active`` is held by case analysis in ``func`` and ``bist``, so
those enables are timed in ``tap``. The write and read gates
are timed in ``func`` and ``bist``.

Each wrapper's gates take their clock from its macro's own clock buffer,
so the collar and the write registers launch to the macro's pins from the
macro's capture clock. The gate and its small subtree put the registers
after the macro clock, which gives the hold at the macro pins most of its
margin without delay cells and the read path more time. The buffer is fed
from the tree net that brings the wrapper's latest gated register 0.15 ns
after the median arrival, and the macro pins at least 0.15 ns before it.
The balance raises macro pins that end below its window.

Power
-----

The workload for power and IR drop is the full-rate frame: four banks
reading, the other copy written each cycle and all regions accumulating.
The block's budget is 50.0 mW on it at the typical corner. Release 1.2
measured 54.09 mW, of which about 21 mW was the clock network and 13 mW the
registers, mostly their clock pins (``runs/power.rst``). Clock gating and a
tree with few balance buffers are therefore the main means. At 1.2 V the
budget is about 42 mA, or about 7 mA per core VDD pad. The IR limit of 2%
at 1.25 times the workload's power is 1.6% (19 mV at 1.2 V) at the
workload's power. The sign-off ``power`` and ``ir`` checks give the figures, on the
activity that sign-off records from the bench's ``+test=workload`` run.

Power grid
----------

The grid has a core ring on TopMetal1 and TopMetal2 joined to the pads,
TopMetal1 and TopMetal2 stripes over the core, Metal1 rails, and Metal5
straps over each macro to its Metal4 VDD, VDDARRAY and VSS pins. Routing uses
Metal1 to TopMetal2.

The VDD and VSS rings are 10 um wide and 5 um apart, 4.5 um outside the
core; the north and south sides are on TopMetal2 and the east and west
sides on TopMetal1. Each core supply pad has a strap of its own from its
core-side rail to the far edge of its ring, 5 um clear of the other net,
with TopVia2 cuts where it crosses its own net on the other top metal. Over
a pad whose own pin on the strap's layer covers the rail (the VDD pads), the
strap joins that pin by overlap and adds no cut, since the pad's layout
holds TopVia2 cuts there.


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Path
     - Budget
   * - Macro read
     - 1.3 ns for wire and skew after the macro's clock-to-output (see
       `Macro read path`_).
   * - MBIST command
     - from the engine's state registers through its next-state logic
       (about 1 ns) to the ten collar registers, the farthest about 2.3 mm
       of wire away (see `Floorplan`_). With 0.35 ns of uncertainty,
       0.45 ns of skew, 0.4 ns of clock-to-output, 0.1 ns of setup and 5%
       OCV on about 4 ns of data path,
       11.36 - 0.35 - 0.45 - 0.4 - 1.0 - 0.1 - 0.2 = 8.9 ns remain for the
       wire, of which about 2.3 mm of buffered wire takes about 3 ns. From
       each collar's data register to its macro's 64 data pins, a flow
       script builds a tree of eight four-drive buffers along the pin edge
       before placement repair, which otherwise strung up to ten buffers in
       a chain. Both legs must keep 2.5 ns of setup slack at the slow
       corner.
   * - MBIST result
     - from the capture register through a 64-input AND or OR reduction
       (about 1.5 ns) to the collar's mismatch register beside it, then up
       to about 2.3 mm of wire to the engine's fail flags. Both legs must
       keep 2.5 ns of setup slack at the slow corner.
   * - Write bus
     - from the write data and column registers of ``diff_stage``, through
       one decode gate for the lane enables, to the data and lane registers
       in the eight SRAM wrappers. The difference stage sits in the
       channel's middle, so the farthest wrapper is about 2.3 mm of wire
       away, which leaves the same margin as the MBIST command.
   * - Region loop
     - an N:1 AND-OR read mux, a 40-bit add and the clear in one 11.36 ns
       cycle with OCV at the slow corner. The adder is synthesis's own
       (``+``), timed for the period, since there are only five.
   * - Pixel input
     - the data are valid from 9 ns after the rising ``pix_clk`` edge at the
       pins to the next edge, which leaves 20 - 9 - 0.35 = 10.65 ns for the
       input pad, the wire and the receive FIFO's write decode, since the
       pins go straight to the FIFO's words and clock gates. The minimum
       input delay is 0, so these need about the ``pix_clk`` insertion
       delay of extra delay on their inputs for hold, which the setup side
       can spare.
   * - Event link
     - the outputs change on the falling ``clk`` edge 5.68 ns after
       ``evt_clk`` rises, and ``evt_clk`` rises again 22.72 ns later. The
       receiver thus sees about 22.72 - 5.68 = 17 ns of setup and 5.7 ns of
       hold, less the skew between the ``evt_clk`` and data paths. The output
       delay of 10 ns leaves 17.04 - 10 - 0.35 = 6.7 ns for that skew. The
       launching flops sit beside the east pads and all use the same pad
       cell and load.
   * - TAP inputs
     - the tester drives TMS and TDI on the falling TCK edge with an input
       delay of 40 ns, and the TAP captures them on the rising edge 50 ns
       after the falling one, which leaves 10 ns.
   * - TDO
     - TDO is launched on the falling TCK edge, and the tester samples it on
       the next falling edge with an output delay of 45 ns, which leaves
       100 - 45 = 55 ns for the TCK pad and tree, the flop and the output pad.
   * - SPI MISO
     - the output delay of 5 ns counts from the mean ``clk`` arrival, because
       the master never sees the core clock. That leaves
       11.36 - 5 - 0.35 = 6.0 ns from the launching register, of which the
       output pad takes about 3.5 ns at 5 pF.
   * - Frame gap
     - the minimum frame gap is 1,000 ``pix_clk`` cycles (20 us). From the
       frame end seen by the core to the offset update, the pipeline drain
       and the solve take at most 1,200 core cycles (13.6 us). That leaves
       6.4 us (about 560 core cycles) for the end-of-frame token to cross the
       receive FIFO and for the copy swap.
   * - Output pads
     - ``sg13g2_IOPadOut30mA`` takes 3.5 to 4.1 ns at 5 to 10 pF, which the
       event link, MISO and TDO budgets above allow for.
