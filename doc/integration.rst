============================
Nardoo-BGC integration notes
============================

Nardoo-BGC is a 74-pad chip in IHP SG13G2 with 50 signal pads and 24 supply
pads. The pixel bus enters on the west side and the event link leaves on the
east side. SPI, TAP, reset and test pins are on the south side, and the core
clock pad sits at the east end of the north side, next to the northeast
corner. The port protocols and registers are specified in
``doc/interface.rst``, and these notes cover what the board and the tester
must provide.

Supplies
========

The core runs at 1.2 V (1.08 V to 1.32 V over the kit's corners) and the
pads at 3.3 V I/O, as the kit's pad cells are built for. All signal levels at
the pins are those of the I/O supply.

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 35

   * - Net
     - Pad cell
     - Count
     - Sides
   * - VDD (core)
     - ``sg13g2_IOPadVdd``
     - 6
     - two on north and south, one on east and west
   * - VSS (core)
     - ``sg13g2_IOPadVss``
     - 6
     - two on north and south, one on east and west
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 6
     - two on east and west, one on north and south
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 6
     - two on east and west, one on north and south

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``. The event
link side carries 20 signal pads, 19 of them outputs, so it gets two IOVDD and
two IOVSS pads, one pair at each end of the output group.

Pad order
=========

The north and south sides are listed from west to east, the east and west
sides from south to north.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Side
     - Pads
     - Order
   * - North
     - 7
     - VDD, VSS, IOVDD, IOVSS, VSS, VDD, ``clk``
   * - East
     - 26
     - IOVDD, IOVSS, ``evt_ready``, ``evt_sop``, ``evt_valid``,
       ``evt_data[0]`` to ``evt_data[7]``, VDD, ``evt_clk``, VSS,
       ``evt_data[8]`` to ``evt_data[15]``, IOVSS, IOVDD
   * - South
     - 18
     - IOVDD, VDD, VSS, ``test_mode``, ``scan_en``, ``rst_n``,
       ``tap_trst_n``, ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS,
       IOVSS
   * - West
     - 23
     - IOVDD, IOVSS, ``pix_data[0]`` to ``pix_data[6]``, VDD, ``pix_clk``,
       VSS, ``pix_data[7]`` to ``pix_data[13]``, ``pix_line``,
       ``pix_frame``, IOVSS, IOVDD

The forwarded clocks ``pix_clk`` and ``evt_clk`` sit in the middle of their
buses, between a VDD and a VSS pad, to keep the skew across the bus small on
the board. The pin list handed over with the layout gives the pad
coordinates.

Board loads
===========

Sign-off times the chip with 10 pF on every event link output (``evt_clk``,
``evt_data``, ``evt_valid``, ``evt_sop``) and 5 pF on ``spi_miso`` and
``tap_tdo``. These loads lie above the output pad's Liberty capacitance limit
(2.63 pF at the slow corner), so the outside pin of each output pad is
exempted from that limit with the board load as the reason, and its delay is
taken from the pad's tables, which run from 2 to 30 pF. A board with heavier
loads needs the timing run again.

Pixel source
============

The source changes ``pix_data``, ``pix_line`` and ``pix_frame`` no earlier
than the rising ``pix_clk`` edge and has them settled at the chip's pins
within 9 ns of it. It keeps at least 4 cycles between lines and 1,000 cycles
between frames, and a frame must have the programmed number of lines
(ROW_COUNT). A shorter frame gap lets the next frame's pixels overflow the
receive FIFO while the core finishes the last frame.

Event receiver
==============

The receiver samples ``evt_data``, ``evt_valid`` and ``evt_sop`` on the
rising edge of ``evt_clk``. The sign-off timing holds them stable from 10 ns
before that edge until the edge at the pins, so a receiver that needs at most
10 ns of setup and no hold is covered. By design they change half a core
period after ``evt_clk`` rises, which nominally gives about 17 ns of setup
and 5.7 ns of hold, less the skew between the outputs.

``evt_ready`` only gives permission to start an event. Every beat with
``evt_valid`` high must be taken. After the receiver lowers ``evt_ready`` it
must still accept up to 8 beats, so it should lower ``evt_ready`` while it
still has room for two events. A receiver that treats ``evt_ready`` as a
per-beat handshake loses beats, because the chip needs two to three core
cycles to see a change and a beat lasts two.

The receiver aligns to ``evt_sop`` and should drop an event whose
``evt_valid`` falls before its fourth beat, which happens only when
``rst_n`` is asserted in the middle of an event. Events still queued when an
MBIST run starts are lost. With ``evt_ready`` low, the chip queues up to
1,024 events and then counts further events in EVT_DROPPED.

SPI master
==========

The master uses SPI mode 0 at up to 8 MHz with the timing given in the
interface specification. The offsets, counts and solve results of a frame
are final once STATUS.in_frame has returned to 0 after that frame.

TAP and tester
==============

The tester drives TMS and TDI on the falling edge of TCK and samples TDO on
the falling edge too, at up to 10 MHz. TDO changes on the falling edge, as
IEEE 1149.1 requires. If the tester sampled TDO on the rising edge, the path
would have 50 - 45 - 0.35 = 4.65 ns. The TCK input pad (0.68 ns on a falling
input) and the TDO output pad at 5 pF (3.54 ns) take 4.22 ns of that at the
slow corner, 4.43 ns with 5% OCV, which leaves no room for the TCK tree and
the TDO flop in any layout. With the falling edge, the TAP inputs have 10 ns
before the rising edge and TDO has 55 ns. A neighbour in a TAP chain that
samples on the rising edge still sees TDO about 44 ns before that edge.

``tap_trst_n`` should also change on the falling TCK edge, with TMS held
high, so that the TAP leaves reset cleanly into Test-Logic-Reset. There is no
boundary-scan register, so a board-level chain sees the chip in BYPASS.

A memory test from the tester runs as follows:

#. Load IR 0x8 (MBIST_START), shift a 1 through the DR and pass Update-DR.
#. Wait for the run, about 233 us at 88 MHz.
#. Load IR 0x9 (MBIST_STATUS) and shift out 121 bits. Bit 0 is done, bits 1
   to 10 the fail flags and the rest the first failing addresses.
#. If done is 0, repeat the last step.

A run requested while a frame is in progress starts after that frame ends.
If the pixel source stops in the middle of a frame, the run waits until
``pix_frame`` falls or ``rst_n`` is asserted.

Scan test
=========

In test mode (``test_mode`` = 1) the tester clocks the whole chip from the
``clk`` pad at 20 MHz (50 ns), because the ``pix_clk`` and ``tap_tck`` trees
take ``clk`` at their roots. Scan chain k (0 to 7) enters on ``pix_data[k]``
and leaves on ``evt_data[k]``. ``scan_en`` = 1 shifts and ``scan_en`` = 0
captures. The tester changes the inputs at most 20 ns after a rising
``clk`` edge and strobes the outputs no earlier than 20 ns before the next
rising edge. In test mode ``rst_n`` drives the flops directly, so the tester
holds ``rst_n`` and ``tap_trst_n`` high during shift and capture. The scan
description handed over with the layout gives the chains, their order and
lengths, and the lockup latches.

Power-up
========

Hold ``rst_n`` low until the supplies are stable and ``clk`` and ``pix_clk``
run. When the core leaves reset it starts ``evt_clk`` and loads the
background from the first frame that starts after the reset. Reset the TAP
with ``tap_trst_n`` or with five TCK cycles with TMS high.

Hand-off views
==============

The hand-off views are built by ``make handoff`` from the final routed
database into ``build/flow/handoff``, and ``make view_check`` compares them
with the database and with the functional mode's timing (``runs/views.rst``).
They are build products and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the filled layout with seal ring
   * - LEF
     - the chip's abstract with its pad pins
   * - Liberty
     - the chip's timing model at the slow, typical and fast corners, each
       written in a session with that corner alone
   * - Netlist
     - the final Verilog netlist with scan and lockup latches, without
       supply pins (``6_final.v``) and with them (``6_final_pg.v``)
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the constraints, one file per mode

The pin list (``doc/pinout.rst``), the scan description (``doc/scan.rst`` and
``doc/scan_chains.txt``) and the MBIST description (``doc/bist.rst``) are
handed over with them. The pin list and the scan description are generated
from the final database by ``make docs``.

The views have these known limits:

- In the Liberty models ``evt_clk`` is a plain output with a
  clock-to-output arc from ``clk``, like the event data (the models are
  written from ``6_model.sdc``, the flow's final SDC without the generated
  clock on ``evt_clk``). A receiver times the event link from the two arcs,
  or from the integration notes above and the SDC.
- The models come from the flow's constraints, not from one sign-off mode,
  carry only the late clock-to-output delay and no OCV, and list the supply
  pins as plain inputs.
- The ``spi_miso`` budget in the mode SDCs counts from the registers' mean
  clock arrival, which ``nardoo_io.sdc`` finds with the ``at_mean_arrival``
  helper of the sign-off command. On a database
  with a built tree, set ``::clock_tree_built`` to 1 before the SDC is
  read. Without it the budget counts from the ideal clock edge while the
  launch carries the tree, and a timer reads the port about one insertion
  delay too late (``spi_miso`` at -1.29 ns on run 9's database, against
  +1.34 ns in sign-off). The flow's final SDC (``6_final.sdc``) already
  holds the reference pin.
- The LEF has no antenna figures and one obstruction over the whole die on
  every layer.
- Neither netlist holds the fill cells or the antenna diodes, so neither
  serves as an LVS netlist for the GDS.
