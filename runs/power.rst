Power by group on release 1.2
=============================

The chip draws 54.09 mW on the workload at the typical corner, as
sign-off's ``power`` group read it on closing run 15 (commit dc9cd88,
release 1.2). That check loads the typical libraries (1.20 V, 25 °C), the
typical SPEF and the workload's activity on every pin (157,063 pins, none
left unannotated), and writes one row per leaf instance to
``signoff/nardoo/power/instances.tsv``. The total says little about where
the power goes, so ``scripts/power_split.py`` sorts those rows into groups
on the final database. The table below is the "before" against which the
next run will be compared.

How cells are grouped
---------------------

The script reads the database with ``openroad -python`` and takes a cell
into the clock network when its output net is a clock net (``getSigType``
is ``CLOCK``), when it is a clock gate, or when it sits on a clock net with
its output left open (the tree builder's dummy loads). Within the clock
network, the rows go by the name prefix that each flow stage gives its
cells. A clock-net cell with no known prefix gets a row of its own.
Flip-flops and latches are registers, split into the MBIST collars, the
SRAM wrappers' own registers (``rdata_q``, ``data_q``, ``lane_q`` outside
the collar) and the other registers by top unit. Hold cells are the tree
stage's ``input_hold_`` cells, the resizer's ``hold`` cells (hold repair at
the tree stage, after global route and in the ECO) and the ECO's own
``eco_hold_`` cells. Every other standard cell is combinational logic.

Each hold cell and balance buffer is followed through any further buffers
and delay cells to the pins where its chain ends. A hold cell whose chain
ends at several kinds of pin is counted at the first kind in the order of
the hold table. In run 15 that holds for 72 hold cells, 66 of which end at
a macro pin and at a register or logic gate beside it. The script stops
with an error on a missing file, an unknown header, a row it cannot parse,
a row whose internal, switching and leakage power miss its total by more
than 1e-5 of it, an instance that the database, the table and the netlist
do not all hold with the same master, or groups that do not add up to the
table's total.

The table was made with::

   R=/var/cache/nardoo/run15-build
   scripts/power_split.py --instances $R/signoff/nardoo/power/instances.tsv \
     --odb $R/flow/results/ihp-sg13g2/nardoo/eco/6_final.odb \
     --netlist $R/flow/results/ihp-sg13g2/nardoo/eco/6_final.v \
     --title "Run 15, workload at the typical corner"

Before: run 15
--------------

.. list-table:: Run 15, workload at the typical corner
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (uW)
     - Total (mW)
     - Share
   * - 1 Clock network
     - 3,703
     - 14.415
     - 6.718
     - 2.95
     - 21.136
     - 39.1%
   * - 1.1 trunk and taps (``clk_trunk_``, ``clk_tap_``, ``clock_tap_``)
     - 16
     - 0.182
     - 0.214
     - 0.02
     - 0.396
     - 0.7%
   * - 1.2 clock gates (``sg13g2_slgcp_1``) and gate buffers (``clk_gate_buffer_``)
     - 37
     - 0.038
     - 0.007
     - 0.03
     - 0.045
     - 0.1%
   * - 1.3 tree builder's branch buffers (``clkbuf_``)
     - 550
     - 3.222
     - 3.270
     - 0.81
     - 6.492
     - 12.0%
   * - 1.4 leaf buffers (``clkbuf_leaf_``)
     - 926
     - 6.151
     - 0.593
     - 1.37
     - 6.745
     - 12.5%
   * - 1.5 balance buffers of the tree stage (``clkbal_``)
     - 1,390
     - 3.443
     - 2.496
     - 0.41
     - 5.940
     - 11.0%
   * - 1.6 leaf repeaters (``clkrep_``)
     - 7
     - 0.046
     - 0.041
     - 0.00
     - 0.087
     - 0.2%
   * - 1.7 dummy loads (``clkload``)
     - 726
     - 1.202
     - 0.000
     - 0.26
     - 1.202
     - 2.2%
   * - 1.8 root buffer copies (``clkroot_copy_``)
     - 17
     - 0.036
     - 0.058
     - 0.03
     - 0.093
     - 0.2%
   * - 1.9 macro clock buffers (``macro_clock_``)
     - 10
     - 0.064
     - 0.012
     - 0.01
     - 0.076
     - 0.1%
   * - 1.10 inverters for falling-edge registers
     - 20
     - 0.005
     - 0.009
     - 0.00
     - 0.015
     - 0.0%
   * - 1.11 test clock muxes
     - 2
     - 0.002
     - 0.006
     - 0.00
     - 0.007
     - 0.0%
   * - 1.12 no known prefix: ``wireN`` (``sg13g2_buf_16``)
     - 2
     - 0.026
     - 0.012
     - 0.00
     - 0.038
     - 0.1%
   * - 2 Registers
     - 5,691
     - 13.237
     - 0.450
     - 3.94
     - 13.690
     - 25.3%
   * - 2.1 MBIST collars (``u_collar``)
     - 206
     - 0.783
     - 0.000
     - 0.14
     - 0.783
     - 1.4%
   * - 2.2 SRAM wrappers' own registers (``u_sram``, ``u_event_fifo/u_mem``)
     - 800
     - 2.679
     - 0.044
     - 0.56
     - 2.724
     - 5.0%
   * - 2.3 ``u_core.u_motion_est``
     - 2,398
     - 3.178
     - 0.168
     - 1.66
     - 3.348
     - 6.2%
   * - 2.4 ``u_core.u_bg_store``
     - 483
     - 1.729
     - 0.073
     - 0.34
     - 1.803
     - 3.3%
   * - 2.5 ``u_core.u_shifter``
     - 289
     - 1.057
     - 0.069
     - 0.20
     - 1.127
     - 2.1%
   * - 2.6 ``u_core.u_mbist``
     - 195
     - 0.747
     - 0.000
     - 0.13
     - 0.747
     - 1.4%
   * - 2.7 ``u_core.u_event_fifo``
     - 208
     - 0.705
     - 0.000
     - 0.14
     - 0.705
     - 1.3%
   * - 2.8 ``u_core.u_frame_ctrl``
     - 247
     - 0.623
     - 0.007
     - 0.17
     - 0.629
     - 1.2%
   * - 2.9 ``u_core.u_diff_stage``
     - 101
     - 0.378
     - 0.072
     - 0.07
     - 0.451
     - 0.8%
   * - 2.10 ``u_core.u_pixel_rx``
     - 334
     - 0.347
     - 0.011
     - 0.24
     - 0.358
     - 0.7%
   * - 2.11 ``u_core.u_config_regs``
     - 95
     - 0.355
     - 0.000
     - 0.07
     - 0.356
     - 0.7%
   * - 2.12 ``u_core.u_event_tx``
     - 88
     - 0.334
     - 0.000
     - 0.06
     - 0.334
     - 0.6%
   * - 2.13 ``u_core.u_spi_slave``
     - 57
     - 0.206
     - 0.000
     - 0.04
     - 0.206
     - 0.4%
   * - 2.14 ``u_core.u_tap_ctrl``
     - 149
     - 0.064
     - 0.000
     - 0.10
     - 0.065
     - 0.1%
   * - 2.15 top level, outside ``u_core``
     - 36
     - 0.031
     - 0.000
     - 0.01
     - 0.031
     - 0.1%
   * - 2.16 ``u_core.u_clock_reset``
     - 5
     - 0.019
     - 0.004
     - 0.00
     - 0.024
     - 0.0%
   * - 3 Combinational logic
     - 38,715
     - 0.812
     - 1.870
     - 4.92
     - 2.687
     - 5.0%
   * - 4 Hold delay cells
     - 1,379
     - 0.195
     - 0.082
     - 0.48
     - 0.278
     - 0.5%
   * - 4.1 input hold of the tree stage (``input_hold_``)
     - 76
     - 0.013
     - 0.014
     - 0.03
     - 0.027
     - 0.0%
   * - 4.2 hold repair of the resizer (``hold``)
     - 762
     - 0.123
     - 0.053
     - 0.31
     - 0.176
     - 0.3%
   * - 4.3 ECO pin hold (``eco_hold_``)
     - 541
     - 0.060
     - 0.015
     - 0.14
     - 0.075
     - 0.1%
   * - 5 SRAM macros (RM_IHPSG13)
     - 10
     - 9.253
     - 0.006
     - 13.47
     - 9.272
     - 17.1%
   * - 6 Pads and pad ring
     - 522
     - 2.189
     - 4.838
     - 0.06
     - 7.027
     - 13.0%
   * - 6.1 output pads
     - 21
     - 2.177
     - 4.816
     - 0.03
     - 6.993
     - 12.9%
   * - 6.2 input pads
     - 29
     - 0.013
     - 0.021
     - 0.01
     - 0.034
     - 0.1%
   * - 6.3 supply pads
     - 24
     - 0.000
     - 0.000
     - 0.03
     - 0.000
     - 0.0%
   * - 6.4 corners, ring fillers and bond pads
     - 448
     - 0.000
     - 0.000
     - 0.00
     - 0.000
     - 0.0%
   * - 7 Physical-only cells (fill, antenna)
     - 304,108
     - 0.000
     - 0.000
     - 0.01
     - 0.000
     - 0.0%
   * - Total
     - 354,128
     - 40.101
     - 13.964
     - 25.82
     - 54.091
     - 100.0%

Leakage is given in microwatts. The 2,465 antenna diodes in row 7 carry
8.2 nW of leakage between them, and the 301,643 fill cells carry none.

Where the power goes
--------------------

Clock distribution takes most of the chip's power. The clock network draws
21.14 mW (39%), and the registers draw another 13.69 mW, of which 13.24 mW
is internal power, mostly at their clock pins, so close to two thirds of
the 54.09 mW is spent moving and receiving the clock edges. The clock
network here counts every clock, but the trees of ``pix_clk`` and
``tap_tck`` are small beside that of ``clk`` at 88 MHz. Of the network, the
leaf buffers (6.75 mW) and the tree builder's branch buffers (6.49 mW) take
the largest shares, and the tree stage's 1,390 balance buffers come close
behind with 5.94 mW (11% of the chip). The 726 dummy loads that the tree
builder hangs on its nets to even out the branches add 1.20 mW of internal
power and switch nothing downstream.

The SRAM macros draw 9.27 mW, nearly all of it internal. In the instance
rows, banks 4 to 7 draw 1.54 mW each, twice as much as banks 0 to 3
(0.78 mW each), while the two event FIFO macros are idle on this workload and
show only their leakage. Of the 7.03 mW in the pads, 6.96 mW is the
``evt_clk`` output pad alone, which drives its 10 pF board load at 44 MHz.
The data output pads toggle rarely and take a few microwatts each.

The logic itself is cheap. The 38,715 combinational cells draw 2.69 mW
(5%), and the 1,379 hold cells draw 0.28 mW (0.5%) between them, so the
hold repair costs area and delay but hardly any power. Leakage is 0.026 mW
in all, half of it in the macros. A cut in power has to come from the clock
network and the clock pins. There the balance buffers (5.94 mW), which our
flow adds after the tree is built, and the tree builder's dummy loads
(1.20 mW) are the largest parts that are there only to even out the arrival
times.

Balance buffers
---------------

``flow/clock_balance.tcl`` puts chains of buffers ahead of the register and
macro clock pins that arrive more than 0.45 ns before the latest one. Its
lines in ``4_1_cts.log`` agree with the 1,390 cells in the table::

   [INFO FLW-1032] Clock balance round 1: latest sink 3.653 ns, 802 pin groups below 3.203 ns raised by 1389 buffers
   [INFO FLW-1032] Clock balance round 2: latest sink 3.459 ns, 1 pin groups below 3.009 ns raised by 1 buffers
   [INFO FLW-1033] Clock balance: 1390 buffers

Of these, 924 are ``sg13g2_buf_4``, 446 ``sg13g2_buf_2`` and 20
``sg13g2_buf_8``. The 20 eight-drive buffers are the only ones that drive
macro clock pins, two stages in front of the ``A_CLK`` and ``A_BIST_CLK``
pins of each of the ten macros. Each buffer is counted below at the unit
holding most of the clock pins at the end of its chain, and 553 of them
drive pins in more than one unit.

.. list-table:: Balance buffers by the unit of the clock pins they drive
   :header-rows: 1

   * - Most clock pins in
     - Buffers
     - All pins there
     - Pins in other units too
   * - ``u_core.u_motion_est``
     - 407
     - 339
     - 68
   * - SRAM wrappers' own registers (``u_sram``, ``u_event_fifo/u_mem``)
     - 262
     - 141
     - 121
   * - ``u_core.u_bg_store``
     - 144
     - 28
     - 116
   * - ``u_core.u_mbist``
     - 94
     - 68
     - 26
   * - ``u_core.u_shifter``
     - 81
     - 29
     - 52
   * - ``u_core.u_frame_ctrl``
     - 69
     - 35
     - 34
   * - MBIST collars (``u_collar``)
     - 63
     - 9
     - 54
   * - ``u_core.u_event_fifo``
     - 62
     - 30
     - 32
   * - ``u_core.u_event_tx``
     - 60
     - 52
     - 8
   * - ``u_core.u_config_regs``
     - 58
     - 54
     - 4
   * - ``u_core.u_spi_slave``
     - 34
     - 24
     - 10
   * - ``u_core.u_diff_stage``
     - 28
     - 4
     - 24
   * - SRAM macros (``RM_IHPSG13``)
     - 20
     - 20
     - 0
   * - ``u_core.u_pixel_rx``
     - 8
     - 4
     - 4
   * - Total
     - 1390
     - 837
     - 553

Hold cells
----------

The ECO's pin hold step reports 415, 50, 71 and 5 delay cells in its four
passes (``r1a``, ``r1b``, ``r2a``, ``r2b``), which are the 541
``eco_hold_`` cells of the table, and the tree stage reports its 76 input
hold cells (``FLW-1043``). One of those 76 is now a ``sg13g2_buf_2``. The
1,379 hold cells include every one of the chip's 1,378 ``sg13g2_dlygate*``
delay cells, so no delay cell sits outside the hold groups. Four in five
hold cells end at SRAM pins, 442 at the macros' BIST pins and 706 at their
functional pins. None ends at a pad output.

.. list-table:: Hold cells by the pin where their chain ends
   :header-rows: 1

   * - Chain ends at
     - ``input_hold_``
     - ``hold``
     - ``eco_hold_``
     - All
   * - macro BIST pins (``A_BIST_*``)
     - 0
     - 217
     - 225
     - 442
   * - SRAM functional pins
     - 0
     - 424
     - 282
     - 706
   * - collar register inputs
     - 5
     - 6
     - 1
     - 12
   * - other register inputs
     - 61
     - 78
     - 33
     - 172
   * - logic gates only
     - 10
     - 37
     - 0
     - 47
   * - Total
     - 76
     - 762
     - 541
     - 1379

What was not checked
--------------------

Two ``sg13g2_buf_16`` cells on clock nets carry the resizer's ``wire``
prefix and none of the flow's clock names (row 1.12, 0.038 mW). They are
the tree builder's repair of two long clock wires (``RSZ-0048 Inserted 2
buffers in 2 nets`` in ``4_1_cts.log``), each on a leaf net of the strip
tap and followed by a leaf repeater (``clkrep_5``, ``clkrep_6``). Every
other cell found a group.

Sign-off computed the power on its own export of the database
(``signoff/nardoo/layout/final.odb``), which differs in its bytes from the
flow's ``6_final.odb`` that the script read. The power table and
``6_final.odb`` hold the same 354,128 instances with the same masters,
which the script checks. ``6_final.v`` holds the same cells except the
physical-only and pad ring cells, which it leaves out. The registers'
internal power is not split into clock pin and data pin power, because the
sign-off table gives one figure per instance. The resizer's ``hold`` cells
are not split by the stage that made them, since their names do not tell.

After: run 16
-------------

Closing run 16 (commit cca3ad6, release 1.3's RTL of commit 2fcf516 and
the tree stage of commit 8b5db6b, built from an empty folder) draws
41.54 mW on the same workload, as sign-off's ``power`` group read it. The
table was made by the same command on run 16's build folder. Cell counts
are in parentheses where they changed the figure.

==========================================  ===================  ===================
Group                                       Run 15 (mW)          Run 16 (mW)
==========================================  ===================  ===================
Clock network                               21.136               13.974
  trunk and taps                            0.396                0.372
  clock gates and gate buffers              0.045 (37)           0.132 (75)
  tree builder's branch buffers             6.492 (550)          5.184 (733)
  leaf buffers                              6.745 (926)          6.406 (819)
  balance buffers of the tree stage         5.940 (1,390)        0.821 (161)
  leaf repeaters                            0.087                0.109
  dummy loads                               1.202 (726)          0.543 (826)
  root buffer copies                        0.093                0.185
  macro clock buffers                       0.076                0.159
  buffers ahead of wrapper gates            n/a                  0.042 (17)
  other clock cells                         0.060                0.021
Registers                                   13.690               10.889
  MBIST collars                             0.783                0.002
  SRAM wrappers' own registers              2.724                0.570
  every other register                      10.183               10.317
Combinational logic                         2.687                2.350
Hold delay cells                            0.278 (1,379)        0.084 (1,183)
SRAM macros                                 9.272                7.218
Pads and pad ring                           7.027                7.027
Total                                       54.091               41.541
==========================================  ===================  ===================

The balance buffers account for 5.1 mW of the 12.55 mW saved, and the
collars and wrapper registers behind their new gates for 2.9 mW. The
macros draw 2.05 mW less, since their data and BIST inputs now change only
when the macro is written or tested. The leaf and branch buffers below the
new gates toggle only while their gate is open, which gives most of the
rest. The other registers draw about the same as before, so the pipeline
stages, the configuration registers and the engine remain the largest
registers clocked in every cycle (``doc/design_review.rst``, row G11).

The ECO's hold cells are 538 against 541, 188 of them at BIST pins (225
before) and 326 at functional SRAM pins (282 before). The wrapper gates
did not remove the hold padding at the macro pins, because the balance
raises each macro pin into the window that the wrapper's registers end in,
which leaves them at most about 0.45 ns apart on the tree database at the
slow corner, and less at the fast one. That does not cover the macros'
hold times (up to 0.41 ns at the fast corner) with the ECO's 0.2 ns
margin at SRAM pins.

=============================  ======  ======
Hold cells end at              Run 15  Run 16
=============================  ======  ======
macro BIST pins                442     335
SRAM functional pins           706     659
collar register inputs         12      4
other register inputs          172     152
logic gates only               47      33
all hold cells                 1,379   1,183
ECO's own (``eco_hold_``)      541     538
=============================  ======  ======

After: run 18
-------------

Closing run 18 (commit 30d6fee, built from an empty folder) draws
42.92 mW on the same workload (sign-off's ``power`` group). The table was
made by the same command on run 18's build folder
(``R=/work/run18/build``).

==========================================  ===================  ===================
Group                                       Run 16 (mW)          Run 18 (mW)
==========================================  ===================  ===================
Clock network                               13.974               15.373
  trunk and taps                            0.372                0.383
  clock gates and gate buffers              0.132 (75)           0.132 (75)
  tree builder's branch buffers             5.184 (733)          5.104 (733)
  leaf buffers                              6.406 (819)          5.481 (812)
  balance buffers of the tree stage         0.821 (161)          3.010 (528)
  ECO buffers on clock nets                 n/a                  0.090 (27)
  leaf repeaters                            0.109                0.190 (20)
  dummy loads                               0.543 (826)          0.569 (820)
  root buffer copies                        0.185                0.186
  macro clock buffers                       0.159                0.166
  buffers ahead of wrapper gates            0.042 (17)           0.040 (17)
Registers                                   10.889               10.843
  MBIST collars                             0.002                0.002
  SRAM wrappers' own registers              0.570                0.569
Combinational logic                         2.350                2.346
Hold delay cells                            0.084 (1,183)        0.115 (1,404)
SRAM macros                                 7.218                7.217
Pads and pad ring                           7.027                7.026
Total                                       41.541               42.920
==========================================  ===================  ===================

The 1.38 mW more than run 16 are the tree stage's 528 balance buffers
(2.19 mW more than run 16's 161), less 0.93 mW in the leaf buffers. The
read data buffers at the SRAM outputs (``dout_buf_``, 121 cells) count
with the combinational logic. Of the 1,404 hold cells, 550 are the ECO's
(``eco_hold_``): 121 end at BIST pins, 197 at functional SRAM pins and 232
at register inputs (``runs/eco.rst``).

After: run 20, the closing run of release 1.3
---------------------------------------------

Closing run 20 (commit 2feee62, built from an empty folder in a fresh
clone) draws 42.89 mW on the same workload (sign-off's ``power`` group).
The table was made by the same command on run 20's build folder
(``R=/work/run20/build``). Run 20's placement and tree stage are run 18's
(the flow changed only in the ECO), so the groups are run 18's but for the
hold cells; the table sets release 1.2's run 15 beside it.

==========================================  ===================  ===================
Group                                       Run 15 (mW)          Run 20 (mW)
==========================================  ===================  ===================
Clock network                               21.136               15.379
  trunk and taps                            0.396                0.388
  clock gates and gate buffers              0.045 (37)           0.132 (75)
  tree builder's branch buffers             6.492 (550)          5.108 (733)
  leaf buffers                              6.745 (926)          5.481 (812)
  balance buffers of the tree stage         5.940 (1,390)        3.006 (528)
  ECO buffers on clock nets                 n/a                  0.090 (31)
  leaf repeaters                            0.087                0.191 (20)
  dummy loads                               1.202 (726)          0.569 (820)
  root buffer copies                        0.093                0.185
  macro clock buffers                       0.076                0.166
  buffers ahead of wrapper gates            n/a                  0.040 (17)
  other clock cells                         0.060                0.022
Registers                                   13.690               10.842
  MBIST collars                             0.783                0.002
  SRAM wrappers' own registers              2.724                0.569
  every other register                      10.183               10.271
Combinational logic                         2.687                2.345
Hold delay cells                            0.278 (1,379)        0.082 (1,074)
SRAM macros                                 9.272                7.217
Pads and pad ring                           7.027                7.027
Total                                       54.091               42.891
==========================================  ===================  ===================

=============================  ======  ======  ======
Hold cells end at              Run 15  Run 18  Run 20
=============================  ======  ======  ======
macro BIST pins                442     n/a     293
SRAM functional pins           706     n/a     579
collar register inputs         12      n/a     4
other register inputs          172     n/a     150
logic gates only               47      n/a     48
all hold cells                 1,379   1,404   1,074
ECO's own (``eco_hold_``)      541     550     234
=============================  ======  ======  ======

Of run 20's 234 ``eco_hold_`` cells, 78 end at BIST pins, 136 at
functional SRAM pins and 20 at register inputs; the ECO's resizer added one
more hold buffer (``RSZ-0032`` in round 1), which counts among the
``hold`` cells. Run 18's split by pin is in the run 18 section above
(121, 197 and 232 of its 550).

Release 1.4: run 22
-------------------

Run 22 (d958a0b, ``runs/signoff.rst``, "Runs 21 and 22") draws 42.03 mW on
the workload at the typical corner, against 42.89 mW in run 20. The split
(``scripts/power_split.py`` with the same arguments on run 22's build
folder):

==========================================  ===================  ===================
Group                                       Run 20 (1.3)         Run 22 (1.4)
==========================================  ===================  ===================
Clock network                               15.379               14.501
  balance buffers of the tree stage         3.006 (528)          1.193 (207)
  leaf buffers                              5.481 (812)          6.296 (816)
  tree builder's branch buffers             5.108 (733)          5.008 (723)
Registers                                   10.842               10.819
  MBIST collars                             0.002                0.002
  SRAM wrappers' own registers              0.569                0.567
  every other register                      10.271               10.250
Combinational logic                         2.345                2.375
Hold delay cells                            0.082 (1,074)        0.091 (1,029)
SRAM macros                                 7.217                7.216
Pads and pad ring                           7.027                7.027
Total                                       42.891               42.030
==========================================  ===================  ===================

The clock network lost 1.8 mW in balance buffers and gained 0.8 mW in leaf
buffers; the trees of the two runs were not compared net by net. Of run
22's 1,029 hold cells, 199 are the ECO's ``eco_hold_`` cells and 74 the
tree stage's input delay cells.
