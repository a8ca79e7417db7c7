Integration notes
=================

body_demod is hardened flat in ASAP7 as one level of the same name. Its
outline is 220.32 um by 146.88 um, and the LEF gives the pin shapes. Signals
use M1 to M7, and M8 and M9 are left to the chip's grid. The behaviour at the
ports and registers is given in the interface specification. Release 1.4 is a
new base layout (``make handoff``) built at the faster speed grade's clock and
signed off at both grades, so a chip may clock ``clk_core`` at 1,088.64 MHz or
at up to 1,209.6 MHz with the same views. The figures below come from that
layout, made by run 24 and built again from clean checkouts by run 25 (the
same DEF byte for byte) and run 29 (every figure the same), both of which
signed it off in both configurations. Release 1.5 adds a derivative built with
sixteen 128 x 64 SRAMs, which fits the same outline and pins (section The
128 x 64 derivative).

Changes in release 1.6
----------------------

Release 1.6 is a new base of both layouts with release 1.4's logical interface, pins, outline, M7 straps,
feed points, modes, port budgets and grades. Its SRAM clocks are gated: each macro is clocked only in the
cycles that access it, through a clock gate of its own on a clock branch that starts at the body store's
clock gate. A chip sees the lower power and a new clock latency in the views; the LEF pins are unchanged, and the
derivative's view now gives every arc within 2 ps of flat timing, ``car_ready`` included.
The figures come from run 32, the whole sign-off of both layouts from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Release 1.4 (run 24) and derivative of release 1.5 (run 28)
     - Release 1.6 (run 32)
   * - SRAM clocks
     - release 1.4's on every edge; the derivative's gated
     - gated in both layouts; each macro clocked in about 22% of the workload's cycles
   * - ``clk_core`` arrival at the port registers, SS, TT and FF (path report)
     - 301.3, 221.0 and 175.3 ps; derivative 310.4, 227.8 and 180.8 ps
     - 313.6, 230.7 and 183.6 ps; derivative 314.1, 230.2 and 182.5 ps
   * - Power at TT on the workload, 1,088.64 MHz (estimate)
     - 45.4 mW, of which the SRAMs 24.3 mW; derivative 27.5 mW, of which the SRAMs 7.3 mW
     - 27.0 mW, of which the SRAMs 6.3 mW; derivative 27.4 mW, of which the SRAMs 7.3 mW
   * - Power at TT on the workload, 1,209.6 MHz (estimate)
     - 50.2 mW, of which the SRAMs 26.9 mW
     - 29.8 mW, of which the SRAMs 6.9 mW
   * - Static drop on VDD, each SRAM charged at least 3 mW
     - 0.61% at 1,088.64 MHz, 0.68% at 1,209.6 MHz; derivative 0.98%
     - 0.59% at 1,088.64 MHz, 0.66% at 1,209.6 MHz; derivative 0.92%

The chip's grid should still carry 3 mW for each 256 x 64 SRAM where it stands: the drop analysis adds
2.222 mW to each macro's own 0.78 to 0.80 mW, in both grades. The scan-shift mode clocks every macro on
every shift edge, since the layout puts ``scan_en`` on the macro gates' test pins.

Changes in release 1.7
----------------------

Release 1.7 keeps release 1.6's logical interface, pins, outlines, straps, modes, port budgets and grades in
the base and the derivative, adds the square, and mends two faults in all three layouts, which were built
again from the mended sources. The figures come from run 37.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Release 1.6 (run 32)
     - Release 1.7 (run 37)
   * - ``apb_pready`` at an APB reset
     - 0 from one edge before the flops take the reset, so a transfer ending at the reset's first edge
       waited through the reset
     - 0 only in the cycles that end at an edge at which the flops take the reset
   * - ``rst_apb_n`` bound, 800 ps
     - counted with the capture clock's arrival at the first stages, about 1.1 ns into ``clk_core`` at SS
     - from the pin to the first stages' data pins without the clock's arrival; in ``shift`` to every APB
       flop through the reset bypass
   * - ``rst_apb_n`` setup arcs in the Liberty view
     - equal to the flat requirement
     - the 800 ps bound less the first stage's clock arrival, up to 102.8 ps against ``clk_apb`` and
       269.1 ps against ``clk_core`` at SS in the base; the chip keeps the pin's own maximum delay
   * - ``clk_core`` arrival at the port registers, SS, TT and FF (path report)
     - 313.6, 230.7 and 183.6 ps; derivative 314.1, 230.2 and 182.5 ps
     - 303.5, 224.0 and 178.8 ps; derivative 300.3, 219.3 and 173.7 ps
   * - Setup at SS in ``func``, 1,088.64 and 1,209.6 MHz
     - +97.2 and +5.3 ps; derivative +25.7 ps
     - +107.0 and +15.1 ps; derivative +49.9 ps
   * - Power at TT on the workload, 1,088.64 MHz (estimate)
     - standard cells 20.72 mW, SRAMs 6.29 mW; derivative 20.06 and 7.33 mW
     - standard cells 20.14 mW, SRAMs 6.30 mW; derivative 20.24 and 7.33 mW

Changes in release 1.8
----------------------

Release 1.8 keeps release 1.7's logical interface, pins, outlines, straps, modes, port budgets and grades in
all three layouts and mends one fault, for which the three layouts were built again. The figures come from
run 39.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Release 1.7 (run 37)
     - Release 1.8 (run 39)
   * - A transfer whose setup cycle ends at the edge at which the APB reset takes effect
     - waits through the reset and completes with read data 0 and ``apb_pslverr`` = 0
     - waits through the reset and completes in the first cycle after it with the response of the
       interface specification, section Registers
   * - ``rst_apb_n`` setup arcs in the Liberty view, SS
     - the bound less up to 102.8 ps against ``clk_apb`` and 269.1 ps against ``clk_core`` in the base
     - the bound less up to 80.0 and 284.7 ps in the base, 287.0 ps in the derivative; the chip keeps the
       pin's own maximum delay
   * - Setup at SS in ``func``, 1,088.64 and 1,209.6 MHz
     - +107.0 and +15.1 ps; derivative +49.9 ps; square +107.9 ps
     - +103.7 and +11.8 ps; derivative +29.3 ps; square +105.0 ps
   * - Power at TT on the workload, 1,088.64 MHz (estimate)
     - standard cells 20.14 mW, SRAMs 6.30 mW; derivative 20.24 and 7.33 mW
     - standard cells 20.53 mW, SRAMs 6.30 mW; derivative 20.40 and 7.33 mW; square 20.74 and 6.31 mW

The square (release 1.7)
------------------------

Release 1.7 adds a third layout of the base for a chip whose floorplan gives the block a square slot,
with the same neighbours on the same sides (``make LAYOUT=square handoff``, views in
build/handoff_square). Its netlist is the base's, so the logical interface, modes, port budgets, reset
rules and the body latency of 9,566 cycles are the base's. It is signed off at 1,088.64 MHz only. A chip
holds one of the three layouts, the base, the 128 x 64 derivative or the square, each the cell
``body_demod``.

The outline is 179.28 um by 179.28 um (32,141 um2), as the first floorplan of the square gave it from the
base's 52% starting utilization. The square aspect is this chip's departure from the specification's 3:2.
Pins keep their edges, layers, order and pitch: the through bus enters on the north edge and leaves on the
south edge at the same x positions, the streams, clocks, resets, scan and APB are on the west edge and the
carriers and system information on the east edge, each group centred on the segment between the SRAM
pairs as in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Base (run 37)
     - Square (run 37)
   * - Outline
     - 220.32 x 146.88 um (32,361 um2)
     - 179.28 x 179.28 um (32,141 um2)
   * - Through bus pins, M5, north and south
     - x = 82.524 to 137.820 um
     - x = 61.980 to 117.276 um
   * - West pins, M4 (APB, scan, test, resets, clocks, channel info, samples)
     - y = 51.948 to 94.956 um
     - y = 68.124 to 111.132 um
   * - East pins, M4 (system information, carriers)
     - y = 62.508 to 84.396 um
     - y = 78.684 to 100.572 um
   * - M7 supply straps, 10.8 um pitch for each rail
     - 20 a rail, VDD from x = 8.104 um, VSS from 7.016 um
     - 17 a rail, VDD from x = 3.784 um, VSS from 2.696 um
   * - Feed points on the assumed M8 grid (20 um a rail)
     - 140 VDD, 140 VSS
     - 153 VDD, 136 VSS
   * - Setup at SS in ``func``, 1,088.64 MHz
     - +107.0 ps
     - +107.9 ps
   * - Hold at SS, TT and FF
     - +10.0, +8.7 and +2.9 ps
     - +15.9, +10.3 and +4.4 ps
   * - ``clk_core`` arrival at the port registers, SS, TT and FF (path report)
     - 303.5, 224.0 and 178.8 ps
     - 292.3, 210.8 and 165.2 ps
   * - Power at TT on the workload, 1,088.64 MHz (estimate)
     - standard cells 20.14 mW, SRAMs 6.30 mW
     - standard cells 20.46 mW, SRAMs 6.30 mW
   * - Static drop on VDD, each SRAM charged at least 3 mW (estimate)
     - 0.64% (4.4 mV)
     - 0.67% (4.7 mV)

The chip's M8 straps keep the pitch and positions of the supply section (VDD at y = 10 + 20k um, VSS at
y = 20 + 20k um); over the square's height that is nine VDD and eight VSS straps. The views carry the square's
clock latency, about 11 ps less at SS than the base's.

The 128 x 64 derivative
-----------------------

Release 1.5 adds a derivative for chips whose memory list has ``fakeram7_128x64`` and not
``fakeram_256x64``: each bank of the body store is two 128-word macros. A chip holds one of the two, release
1.4's block or the derivative; both are the cell ``body_demod``. The derivative is a drop-in replacement:
its outline, pins (the LEF's pin section equals release 1.4's), M7 straps, feed points, logical interface,
modes, port budgets and reset rules are release 1.4's, and so is the body latency of 9,566 cycles. It is
signed off at 1,088.64 MHz only; the faster grade is not offered for it.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Release 1.4, run 24
     - Derivative, run 28
   * - SRAMs
     - eight ``fakeram_256x64``
     - sixteen ``fakeram7_128x64``, each clocked only in its access cycles
   * - ``clk_core``
     - 1,088.64 MHz, or up to 1,209.6 MHz
     - 1,088.64 MHz
   * - Views handed over (``make handoff`` and ``make LAYOUT=128x64 handoff``)
     - build/handoff: ``body_demod.gds``, ``.lef``, ``.v``, ``body_demod_SS.lib`` (TT, FF),
       ``body_demod_SS.spef`` (TT, FF), ``body_demod_func_1088.sdc``, ``body_demod_func_1210.sdc``,
       ``body_demod_shift_1088.sdc``, ``body_demod_shift_1210.sdc``
     - build/handoff_128x64: the same names, with ``body_demod_func_1088.sdc`` and
       ``body_demod_shift_1088.sdc`` only
   * - ``clk_core`` arrival at the port registers, SS, TT and FF (path report)
     - 301.3, 221.0 and 175.3 ps
     - 310.4, 227.8 and 180.8 ps
   * - Power at TT on the workload, 1,088.64 MHz (estimate)
     - 45.4 mW, of which the SRAMs 24.3 mW
     - 27.5 mW, of which the SRAMs 7.3 mW
   * - Static drop on VDD, each SRAM charged at least 3 mW
     - 0.61% (4.3 mV)
     - 0.98% (6.8 mV), the SRAMs charged 48.5 mW
   * - ``clk_core`` scan chains
     - 10 chains of 1,121 flops and five of 1,122
     - four chains of 1,121 flops and 11 of 1,122
   * - Liberty arcs against flat timing
     - within 2 ps at SS, TT and FF
     - within 2 ps but ``car_ready``'s falling setup, which the view gives 4.5 ps low at SS (-3.4 against
       +1.1 ps) and 2.2 ps low at TT

For the derivative the chip's grid should carry the SRAMs' current where they stand: the drop analysis
charges each of the sixteen 3 mW, twice release 1.4's SRAM total, although on the workload they draw 0.43
to 0.49 mW each. The ``car_ready`` arc is short because the timing model misses one path through a full
adder's sum; a chip that drives ``car_ready`` within its 370 ps budget keeps over 300 ps on it.

Changes from release 1.3
------------------------

Release 1.4 has the same logical interface, pins, outline, M7 straps and feed
points as release 1.3, and the LEF view check holds its pins to release 1.2's
LEF by edge and order as before. What the chip sees change is the faster
grade, the bound on ``rst_apb_n``, and clock and power figures.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Release 1.3, run 21
     - Release 1.4, run 24
   * - ``clk_core``
     - 1,088.64 MHz
     - 1,088.64 MHz, or up to 1,209.6 MHz with the faster grade's
       constraints
   * - Constraints handed over
     - ``body_demod_func.sdc``, ``body_demod_shift.sdc``
     - ``body_demod_func_1088.sdc``, ``body_demod_func_1210.sdc``,
       ``body_demod_shift_1088.sdc``, ``body_demod_shift_1210.sdc``
   * - ``rst_apb_n`` and the crossings
     - a maximum delay of 900 ps
     - a maximum delay of 800 ps, at both grades
   * - APB read data and error in test mode
     - reset by the ``rst_apb_n`` pin through the bypass
     - reset by the synchronized APB reset, as in the functional mode
   * - ``clk_core`` arrival at the port registers, SS, TT and FF (path
       report, midway between early and late)
     - 294.3, 216.2 and 171.6 ps
     - 301.3, 221.0 and 175.3 ps
   * - Power at TT on the workload
     - 44.8 mW at 1,088.64 MHz, of which the SRAMs 24.3 mW
     - 45.4 mW at 1,088.64 MHz (SRAMs 24.3 mW); 50.2 mW at 1,209.6 MHz
       (SRAMs 26.9 mW)
   * - Static drop on VDD
     - 0.62% (4.3 mV)
     - 0.61% (4.3 mV) at 1,088.64 MHz, 0.68% (4.8 mV) at 1,209.6 MHz
   * - ``clk_core`` scan chains
     - 10 chains of 1,121 flops and five of 1,122
     - the same
   * - Spare cells
     - 1,204 in 84 clusters
     - the same, section Spare cells

Changes from release 1.2 to 1.3
-------------------------------

Release 1.3 has the same logical interface, clocks and pins as release 1.2.
Its standard cells draw less power: synthesis turns register enables into
clock gates, which took 688 um2 off the synthesized area, and the outline is
set from 52% starting utilization as before, so the abstract is smaller. The
pins keep their edges, their order along each edge, their layers and their
shapes, and only their positions move with the smaller outline; the LEF view
check holds the pins to release 1.2's LEF in this way.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Release 1.2, run 16
     - Release 1.3, run 21
   * - Outline
     - 223.56 um x 149.04 um
     - 220.32 um x 146.88 um
   * - Pins
     - 918 signal pins, spans in run 16's DEF
     - the same pins on the same edges and in the same order, spans in the
       table below
   * - M7 supply straps
     - 21 a rail at 10.8 um pitch, VDD from x = 4.324 um
     - 20 a rail at 10.8 um pitch, VDD from x = 8.104 um, VSS from 7.016 um
   * - Feed points of the drop run
     - 147 a rail
     - 140 a rail
   * - ``rst_apb_n``
     - asynchronous, a maximum delay of 900 ps, no hold check; the fix's
       view kept the false bypass paths in its arc against ``clk_apb``
     - asynchronous, a maximum delay of 900 ps to the two synchronizers'
       first stages, counted with the clock's arrival there; the view's setup
       and hold arcs equal the layout's
   * - ``clk_core`` insertion delay, SS, TT and FF
     - 272.9, 200.5 and 159.7 ps
     - 294.3, 216.2 and 171.6 ps
   * - ``clk_apb`` insertion delay, SS, TT and FF
     - 82.8, 60.6 and 48.1 ps
     - 93.8, 69.0 and 54.9 ps
   * - Power at TT on the workload
     - 50.5 mW, of which the SRAMs 24.3 mW
     - 44.8 mW, of which the SRAMs 24.3 mW
   * - Static drop on VDD
     - 0.64% (4.4 mV)
     - 0.62% (4.3 mV)
   * - ``clk_core`` scan chains
     - 12 chains of 1,123 flops and three of 1,124
     - 10 chains of 1,121 flops and five of 1,122
   * - Spare cells
     - 1,330 in 93 clusters
     - 1,204 in 84 clusters, section Spare cells

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 has the same physical abstract as release 1.1: the LEF's outline
and all 920 pins equal release 1.1's, and so do the M7 straps and the feed
points. What the chip sees change is the reset-order rule, the timing of
``rst_apb_n``, and clock and power figures that moved by a few ps and a few
percent with the new placement.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Release 1.1, run 13
     - Release 1.2, run 16
   * - Reset release
     - ``rst_apb_n`` first, or both together
     - in either order, or both together
   * - ``rst_apb_n``
     - timed against ``clk_apb``, 40% of the period
     - asynchronous, a maximum delay of 900 ps to the two synchronizers'
       first stages, no hold check
   * - ``clk_core`` insertion delay, SS, TT and FF
     - 280.2, 205.9 and 163.7 ps
     - 272.9, 200.5 and 159.7 ps
   * - ``clk_apb`` insertion delay, SS, TT and FF
     - 84.0, 61.2 and 48.4 ps
     - 82.8, 60.6 and 48.1 ps
   * - Power at TT on the workload
     - 49.9 mW, of which the SRAMs 24.4 mW
     - 50.5 mW, of which the SRAMs 24.3 mW
   * - Static drop on VDD
     - 0.69% (4.9 mV)
     - 0.64% (4.4 mV)
   * - ``clk_core`` scan chains
     - 14 chains of 1,111 flops and one of 1,112
     - 12 chains of 1,123 flops and three of 1,124, spare flops included
   * - Spare cells
     - none
     - 1,330 in 93 clusters, section Spare cells

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 is a new physical abstract of the same block. The lanes are
smaller, so the die shrinks and every pin, strap and clock figure moves. The
logical interface is unchanged: the ports, their protocols, the registers and
the timing budgets at the ports are those of release 1.0, and so are the
clocks and the registers at the functional ports (901 on ``clk_core`` and 43
on ``clk_apb``). The chip takes the new LEF and timing models and balances
its clock tree against the new insertion delays.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Release 1.0, run 08
     - Release 1.1, run 13
   * - Outline and area
     - 239.76 x 159.84 um, 38,323 um2
     - 223.56 x 149.04 um, 33,319 um2
   * - Through bus, north and south (M5)
     - x = 92.22 to 147.52 um
     - x = 84.16 to 139.45 um, so 8.064 um further west with the same
       pitch and order
   * - West pins (M4)
     - y = 58.43 to 101.44 um
     - y = 53.00 to 96.01 um, every pin 5.424 um lower in the same order
   * - East pins (M4)
     - y = 68.99 to 90.88 um
     - y = 63.56 to 85.45 um, every pin 5.424 um lower in the same order
   * - M7 straps, 10.8 um pitch
     - 22 a rail, VDD at x = 5.248 to 232.048 um, VSS at x = 4.160 to
       230.960 um
     - 21 a rail, VDD at x = 4.324 to 220.324 um, VSS at x = 3.236 to
       219.236 um
   * - Feed points on the assumed M8 grid
     - 176 on VDD, 154 on VSS
     - 147 on each rail
   * - ``clk_core`` insertion delay, SS, TT and FF
     - 288.9, 213.1 and 170.2 ps
     - 280.2, 205.9 and 163.7 ps
   * - ``clk_apb`` insertion delay, SS, TT and FF
     - 87.2, 63.1 and 49.6 ps
     - 84.0, 61.2 and 48.4 ps
   * - Power at TT on the workload
     - 55.5 mW, of which the SRAMs 24.6 mW
     - 49.9 mW, of which the SRAMs 24.4 mW
   * - Static drop on VDD
     - 0.73% (5.1 mV)
     - 0.69% (4.9 mV)
   * - ``clk_core`` scan chains
     - 15 chains of 1,278 or 1,279 flops
     - 14 chains of 1,111 flops and one of 1,112

Pins and sides
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pins, layer and span along the edge
   * - North
     - ``thru_in_valid`` and ``thru_in_data[287:0]`` on M5, x = 82.52 to
       137.82 um
   * - South
     - ``thru_out_valid`` and ``thru_out_data[287:0]`` on M5, at the same x
       positions as the north pins
   * - West, on M4
     - ``apb_pwrite``, ``apb_pwdata``, ``apb_pslverr``, ``apb_psel``,
       ``apb_pready``, ``apb_prdata``, ``apb_penable`` and ``apb_paddr`` from
       y = 51.95 to 67.31 um; ``scan_out`` 67.50 to 70.38; ``scan_in`` 70.57
       to 73.45; ``test_mode``, ``scan_en``, ``rst_apb_n``, ``clk_apb``,
       ``clk_core`` and ``rst_core_n`` 73.64 to 74.60; the channel-value
       stream (``chv_*``) 74.80 to 83.24; the sample stream (``smp_*``) 83.44
       to 94.96
   * - East, on M4
     - The SI result (``si_*``) from y = 62.51 to 68.27 um and the carrier
       stream (``car_*``) from 68.46 to 84.40

The spans run from the first to the last pin centre, measured from the die's
lower left corner, as in the DEF of run 24 and the LEF made from it (the
same as release 1.3's, run 21). Every
pin shape is 0.024 um along the edge and 0.084 um deep, so the shapes reach
0.012 um beyond each figure. Along every edge the pins stand 0.192 um apart,
with no gap between groups.

The through bus runs straight from north to south, so the neighbour's write
path can pass the block without a detour. Each ``thru_out`` pin lies at the
same x as the ``thru_in`` pin of the same bit. The bus is centred on the die,
the middle of its span (x = 110.17 um) lying 0.01 um east of the die's centre
line. Its first register stage stands at the north edge and its second at the
south edge.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Clock
     - Functional mode
     - Uncertainty, setup and hold
     - Scan shift
   * - ``clk_core``
     - 1,088.64 MHz (918.58 ps); 1,209.6 MHz (826.72 ps) in the faster
       speed grade
     - 30 ps and 8 ps
     - 200 MHz (5.0 ns)
   * - ``clk_apb``
     - 100 MHz, asynchronous to ``clk_core``
     - 300 ps and 300 ps
     - 200 MHz (5.0 ns)

Both clocks enter at the west edge and are used undivided, so the chip
supplies each at its boundary pin. They need no phase relation. The crossing
latencies of the interface specification assume the frequencies above.

A chip may clock ``clk_core`` at up to 1,209.6 MHz: the one layout of release
1.4 is signed off at 1,088.64 MHz against the specification's limits and at
1,209.6 MHz against the faster grade's, each with its own constraints
(``body_demod_func_1088.sdc`` and ``body_demod_func_1210.sdc``). The port
budgets below are in ns and the same at both grades, so at 1,209.6 MHz they
leave 91.86 ps less for the block's own logic, which the layout meets.

The chip's tree must balance the block's insertion delay. The table gives the
mean clock arrival at the port registers from the clock pin, midway between
the early and the late arrival so that the on-chip-variation derates cancel,
with the least and the greatest (path report, run 24):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 301.3 ps (288.0 to 318.2)
     - 221.0 ps (210.7 to 230.3)
     - 175.3 ps (165.7 to 181.5)
   * - ``clk_apb``
     - 115.1 ps (106.2 to 119.1)
     - 80.2 ps (73.9 to 82.0)
     - 60.9 ps (56.0 to 62.6)

Every port register lies within 5% of the ``clk_core`` period of that mean at
both grades (sign-off clock check, run 24).

Port timing
-----------

The budgets count from the mean clock arrival at the port registers, and
were met in run 24 as timed in both modes at SS, TT and FF with extracted
parasitics, at both grades. Inputs are timed with a BUFx4_ASAP7_75t_R driver and outputs
with a 5 fF load. The minimum input and output delays are 0, so an input may
change at the mean clock arrival and an output holds until then.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Functional mode
     - Scan shift
   * - Through bus in and out
     - 460 ps each way
     - 2.0 ns
   * - Samples, channel values, carriers, SI result
     - 370 ps each way
     - 2.0 ns
   * - APB3
     - 4.0 ns each way
     - 2.0 ns
   * - ``rst_core_n`` and the test pins
     - 40% of the period
     - 2.0 ns
   * - ``rst_apb_n``, asynchronous
     - 800 ps to the synchronizers' first stages
     - 800 ps to every flop it reaches

Resets
------

Each reset pin is synchronized by two flops in its own domain, and the block
has no asynchronous reset, so a reset acts only while its clock runs. The
flops of a domain take the reset at the third rising edge of its clock after
the pin falls, or at the fourth when the pin falls within the setup window of
the first synchronizer flop. After power-up the outputs of a domain are
unknown until then.

The chip reset at power-up, and any reset of both domains, must meet these
conditions:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Condition
     - Requirement
   * - Clocks
     - ``clk_core`` and ``clk_apb`` both run while either pin is low.
   * - Assertion
     - Each pin is low for at least four cycles of its own clock.
   * - Release
     - In either order, or both in the same instant.

Four cycles cover the three edges after which the flops take the reset and
the edge that a fall in the setup window can cost, so each domain has taken
its reset before either pin rises. The core also synchronizes ``rst_apb_n``
itself, and until it sees the pin released it neither loads a configuration
from the APB side nor changes its acknowledge. A core that leaves reset
first therefore waits for the APB domain's reset to end, and the APB side
then sends its registers. Release 1.2 made this change in the metal layers,
and release 1.3 has it in the RTL. Up to release 1.1 the core sampled the APB side's
request as soon as it left reset, so ``rst_core_n`` could not be released
first (design review, finding R6).

Both clocks must run while either pin is low, in every release. With
``clk_core`` stopped and ``clk_apb`` running, the core-to-APB status
handshake has the mirror of that hazard: its request flop is not yet reset,
and the APB side can load a random status word, so STATUS and the counts read
random values until the core sends, where they must read zero (design
review, finding E3).

Once both domains are out of reset, either domain can be reset alone at any
time, with its pin low for at least two cycles of its own clock, and the
interface specification, section Resets, gives the outcome. In short, a core
reset drops the body in flight and its SI result and clears the counts, while
the APB registers keep their values and are re-sent to the core. An APB reset
returns the registers to their reset values, which clears CTRL.enable, so the
core finishes the body in flight and then stops. After both resets software
writes CHAN_COUNT, if fewer or more than 48 channels are used, and sets
CTRL.enable.

A core reset cuts the carrier stream of the body in flight short, and that
body gets no SI result. The equalizer finds the next body by its
``car_index`` of 0.

With ``test_mode`` = 1 the reset pins reach the flops without the
synchronizers, for scan test.

Through pipeline
----------------

The through pipeline has no reset. It copies the bus at every ``clk_core``
edge, also while the core domain is in reset, so a core reset never drops a
beat of the neighbour's write path. The latency is exactly two cycles in
every state of the block. Because the valid flops have no reset,
``thru_out_valid`` is unknown after power-up until two cycles after
``thru_in_valid`` is known, so the neighbour must drive ``thru_in_valid`` to
a known value from its own reset on.

Streams
-------

The sample source sends each body as 1,890 beats and numbers the bodies
consecutively modulo 16 across all channels in ``smp_seq``. The block takes
no sample beat from the last beat of one body until the unload of that body
has ended. For 48 channels it must accept one body every 12,600 cycles, which
assumes that the carrier and SI consumers rarely hold their ready low.

The channel estimator sends the 36 channel values of a body as one burst
tagged with the body's channel and sequence number. The block holds one
burst. While it holds the previous body's burst, the next burst waits at the
port until the previous body's SI result is loaded, which happens near the
start of the next body's load. The
burst must be complete before the body's unload starts. That start comes at
least 3 x 3,780 / L cycles (2,835 at L = 4) after the body's last sample beat
is accepted, and a burst that is complete by that last sample beat is always
in time. A burst sent too early waits at the port and does no harm.

A burst sent for a body that the block drops as short or mistagged is
dropped when the next body has loaded, so only the dropped body's result is
lost.

A low ``si_ready`` stops the next body at the start of its unload, and a low
``car_ready`` stalls the unload in progress. Either one delays the next body.

Supply
------

The block's supply pins are its vertical M7 straps for VDD and VSS, each
0.544 um wide and running from y = 2.151 to 144.729 um. The positions are
strap centres in the DEF of run 24, measured from the die's lower left
corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - M7 straps
     - Pitch
     - First and last strap, x
     - Feed points
   * - VDD
     - 20
     - 10.8 um
     - 8.104 and 213.304 um
     - 140
   * - VSS
     - 20
     - 10.8 um
     - 7.016 and 212.216 um
     - 140

The chip's grid lands on the straps from horizontal M8 straps. The drop
analysis of the block assumes M8 straps at a pitch of 20 um for each rail,
VDD at y = 10 + 20k um and VSS at y = 20 + 20k um from the die's lower edge,
with a feed point at every crossing of a block M7 strap with a chip M8 strap.
Over the outline of release 1.3 that makes seven M8 straps a rail (VDD at
y = 10 to 130 um, VSS at y = 20 to 140 um) and the feed points of the table. A chip grid with a wider M8 pitch or other strap positions needs a new
drop run.

The static IR-drop limit of 3% per rail is measured from these feed points,
so it does not include the drop in the chip's grid, which adds to it. The 3%
is the block's whole share unless the chip assigns it a smaller one, in which
case the block's drop run is repeated against that figure. The drop run
charges each of the eight SRAMs with at least 3 mW: the SRAM's own view gives
3.04 to 3.05 mW on the workload at 1,088.64 MHz and 3.36 to 3.37 mW at
1,209.6 MHz, so nothing is added, because the sign-off command takes no
negative macro power to bring it to exactly 3 mW.

.. list-table::
   :header-rows: 1

   * - Figure, run 24, TT on the workload
     - 1,088.64 MHz
     - 1,209.6 MHz
   * - Power
     - 45.4 mW (about 65 mA at 0.70 V), of which the SRAMs 24.3 mW and
       the standard cells 21.0 mW
     - 50.2 mW (about 72 mA at 0.70 V), of which the SRAMs 26.9 mW and
       the standard cells 23.3 mW
   * - Static drop on VDD
     - 0.61% (4.3 mV)
     - 0.68% (4.8 mV)
   * - Static drop on VSS
     - 0.58% (4.1 mV)
     - 0.65% (4.5 mV)

The figures are estimates, since the SRAM's power rests on its typical-only
view. Glitch power is left out, because the activity comes from a simulation
without cell delays.

Scan
----

In functional mode ``scan_en`` and ``test_mode`` must be 0. For scan shift
both clocks run at 200 MHz from the tester, and ``scan_en`` and
``test_mode`` are 1. Every clock gate takes ``scan_en`` on its test pin.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Output polarity
   * - ``scan_in[i]`` to ``scan_out[i]``, i = 0 to 14 but 2, 5, 8, 11 and 14
     - ``clk_core``
     - 1,121 flops
     - inverted
   * - ``scan_in[i]`` to ``scan_out[i]``, i = 2, 5, 8, 11 and 14
     - ``clk_core``
     - 1,122 flops
     - true
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``clk_apb``
     - 149 flops
     - inverted

Each scan flop has only an inverted output, so a chain inverts once for
each flop. The project's scan check shifted through every chain of run 24's
final netlist with these lengths and polarities. The clock gates that synthesis
adds on register enables take ``scan_en`` too, so every chain shifts whatever
the gates' enables hold. The ``clk_apb`` chain's scan
data passes a gate on ``scan_en`` before each flop, and ``scan_out[15]`` is 0
in functional mode.

Spare cells
-----------

From release 1.2 the base layout carries spare cells for later changes in
the metal layers alone. Releases 1.3 and 1.4 keep the scheme on the smaller core: 84
clusters on a 16 um grid, 1,204 cells, 1.5% of the placed cells. Their inputs
are tied low by tie cells, their outputs float, and their flops sit in the
scan chains with ``SE`` and ``SI`` wired, so a change rewires only ``D`` and
``QN``. The tables come from the final DEF of run 24
(``scripts/spare_table.py``). The unit around a cluster is the unit of most
cells within 6 um of it.

Spare cells by type

=============== =====
Cell            Count
=============== =====
AND2x2             84
AO22x1             84
AOI21x1            84
BUFx2              84
HB4xp67            24
INVx1             168
NAND2x1            84
NOR2x1             84
OAI21x1            84
SDFHx1            168
TIELOx1           256
all              1204
=============== =====

Clusters by the unit around them

================================ ======== ===== ================= ================
Unit                             Clusters Cells Flops on clk_core Flops on clk_apb
================================ ======== ===== ================= ================
lanes                                  57   798               114                0
bank crossbar and queues                7    98                14                0
SI unit                                 7    98                14                0
operand file                            4    56                 8                0
APB registers, crossings, resets        2    56                 0                4
no unit near (SRAM channel)             2    28                 4                0
pass sequencer                          2    28                 4                0
carrier unloader                        2    28                 4                0
status counters                         1    14                 2                0
================================ ======== ===== ================= ================

Reach of the clusters: the farthest cell of each unit from its nearest cluster, um

================================ ================
Unit                             Farthest cell
================================ ================
sample loader                                15.6
bank crossbar and queues                     23.7
pass sequencer                               15.6
operand file                                 15.7
lanes                                        30.0
core glue                                    15.6
carrier unloader                             20.1
SI unit                                      22.7
APB registers, crossings, resets             16.4
status counters                              23.3
through pipeline                             29.8
================================ ================

A metal-only change can reach the following in each clock domain:

- ``clk_core``: two flops and nine gates in each of 82 clusters, the flops
  on the core tree without a clock gate. Every cell of the placed design lies
  within 32 um of a cluster (30.2 um at most, floorplan check of run 24),
  and a change that needs more gates takes them from the clusters around it,
  16 um apart. The clock tree stage later adds a buffer beside each SRAM
  clock pin, and one of them lies 34.8 um from its nearest cluster. New paths
  are timed against the 826.72 ps period of the faster grade with 8 ps of hold uncertainty, so a
  cluster's buffer or inverters cover their hold.
- ``clk_apb``: four flops in the two clusters of the APB arm, beside the APB
  registers and ports, each with six ``HB4xp67`` delay cells of about 38 ps
  at FF. With the cluster's buffer and inverters they give the about 273 ps
  that a new endpoint needs against the 300 ps hold uncertainty, so each
  flop can take a new register bit from an APB input port (design review,
  finding E2).
- Not reachable: a new clock gate, port or SRAM connection, a flop on a
  gated branch of either tree, and a change in the SRAMs. A spare flop has
  no asynchronous reset, so a reset comes through its data logic. Most
  registers of release 1.3 sit behind a clock gate that synthesis added for
  their enable, so a change to such a register's enable term is made in its
  data path with a spare flop, not in the gate.

Views
-----

``make handoff`` builds every view of release 1.4 from the signed-off
database into build/handoff. Views are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
   * - Layout
     - ``body_demod.gds``
     - none
   * - Abstract: pins, outline, M7 supply pins, obstructions on M1 to M7
     - ``body_demod.lef``
     - none
   * - Timing model, from the routed block with extracted parasitics, one
       session a corner, from constraints without ``set_driving_cell``
     - ``body_demod_SS.lib``, ``body_demod_TT.lib``, ``body_demod_FF.lib``
     - SS, TT, FF
   * - Netlist
     - ``body_demod.v``
     - none
   * - Parasitics; the kit has one set of extraction rules, so the three
       files are the same extraction
     - ``body_demod_SS.spef``, ``body_demod_TT.spef``, ``body_demod_FF.spef``
     - SS, TT, FF
   * - Constraints as the timer resolves them, for each mode and speed grade
     - ``body_demod_func_1088.sdc``, ``body_demod_shift_1088.sdc``,
       ``body_demod_func_1210.sdc``, ``body_demod_shift_1210.sdc``
     - ``func``, ``shift`` at 1,088.64 and 1,209.6 MHz; the ``shift``
       files are equal, since scan shift does not depend on the grade

The timing models carry no on-chip-variation derate, because the model's
clock-to-output arcs do not take it while its setup and hold arcs do; the
chip derates the models' arcs as it derates its own cells.

``make view-checks`` compares the LEF with the routed DEF (pin names,
directions, layers and shapes, the outline, the M7 supply pins and the
obstructions) and each Liberty view with the flat timing of the routed block
under the views' own constraints: the setup and hold constraint of every input
and the clock-to-output delay of every output, read at 0 ps input transition
and at the port's own capacitance plus 5 fF. It allows 2 ps, because setup and
hold agree within 0.1 ps and clock-to-output within 1.6 ps, the rest being the
tables' interpolation. The LEF must also keep release 1.2's pins on their
edges, in their order, on their layers and with their shapes
(``tests/cases/release_1_2.lef``), while the outline and the positions may
differ. Both checks passed on the views of run 24, and
``tests/views_test.py`` shows each refusing a changed view.

``rst_apb_n`` is an asynchronous input, and the chip should time it as the
block does, by a maximum delay of 800 ps. The Liberty views give it a setup
and a hold arc against each clock, into the two synchronizers' first stages
alone, since ``test_mode`` = 0 closes the reset bypass in the timer. The
check times the pin's setup from its bound and its hold from each clock's
edge, and both agree with the view within the 2 ps of every other arc.
