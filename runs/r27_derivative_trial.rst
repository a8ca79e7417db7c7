Run 27: the 128 x 64 derivative through synthesis, floorplan, placement and the clock tree
=========================================================================================

The derivative replaces each 256 x 64 SRAM of release 1.4 by two ``fakeram7_128x64`` macros behind the
bank wrapper ``rtl/derivative_128x64/sram_256x64.sv``. This run took it at 918.58 ps (1,088.64 MHz), with
scan flops, clock gates, spare cells, OCV derates and clock uncertainty in, through synthesis, floorplan,
placement and the clock tree (``make LAYOUT=128x64 cts``), and on to GDS once the tree closed. The figures
below come from that layout, which a second build from synthesis with the final constraints reproduced
byte for byte (netlist and DEF). Run 28 signs it off.

Synthesis and outline
---------------------

Synthesis met 918.58 ps by its own estimate with 19 ps to spare: 63,800 cells, 16,807 registers,
10,298.7 um2 of standard cells (release 1.4 at 826.72 ps: 66,488 cells, 16,801 registers, 10,539 um2).
The 16 macros take 5,778.4 um2 by their LEF, 160.5 um2 more than the eight 256 x 64 macros. The floorplan
script's rule from 52% starting utilization kept release 1.4's outline:

.. code-block:: text

   die 220.320 x 146.880 um, core 216.000 x 142.560 um (528 rows of 4000 sites)
   cells 10298.7 um2, macros 5778.4 um2, starting utilization 52.2%

The derivative is therefore a drop-in replacement: its abstract has release 1.4's outline, and its 918
signal pins have release 1.4's edges, order, layers and places (the view check against release 1.2's
abstract and a comparison of the two LEFs, run 28).

Floorplan
---------

Each bank's two macros stand one above the other in the site of its 256 x 64 macro, pins toward the same
channel, so the crossbar slices, operand file, lanes and through bus keep their regions. Two first tries
failed and set the stack:

.. code-block:: text

   stack                                      result
   lower macro flipped (MX), abutting          global route stopped: 1,104 macro pins off the M4 tracks
   same orientation, abutting                  detailed route left 12 violations at the abutment (M4
                                               spacing and shorts at the upper macro's lowest pins)
   same orientation, 2.16 um apart             detailed route clean

The gap is 2.16 um, the common multiple of the row height and the M4 pitch, so both macros keep their
pins on the tracks; a stack is 45.36 um high against 42.0 um for one 256 x 64 macro. The channel stays
20 um with 2 um halos and the M5 straps over the macros as in release 1.4. Placement read -64.3 ps on
ideal clocks before the first setup repair (release 1.4: -112.0 ps at 826.72 ps).

Global-route congestion at the macro edges, from the router's congestion reports (gcells over their
capacity) sorted by ``scripts/congestion_zones.py``, at the fifth extra iteration of the first global
route, at its end, and after the repairs on global routes (release 1.4 from run 25's layout):

.. code-block:: text

   congested gcells                      derivative                 release 1.4
                                         iter. 5   end   repaired   iter. 5   end   repaired
   pin channels between the stacks           0       0       0          0       0       0
   within 5 um of a stack's other edges      6       3       2          3       0       0
   rest of the core (mostly the lanes)      62      35      33         38      14       6

The final global route left 48 gcell edges over their adjusted capacity, all with free tracks, none in a
channel; the tightest area is at (166.4, 94.6) um below bank 2's stack, at 110% of what detailed routing
can fill. Detailed routing ended with no violation.

Clock tree and the SRAM clocks
------------------------------

Each macro's clock goes through its own ``ICGx1``, enabled by that macro's access, and a clock buffer to
the pin. The clock-tree hooks take each gate's clock pin off the tree before it is built, and afterwards
hang the gate on the body store's register tree, at the tap whose arrival puts the pin nearest 80 ps ahead
of the registers, with the gate beside the buffer at the macro. As in release 1.4 every pin ends up on the
tree's first level (``clknet_0``), the earliest tap, and the lead falls short of 80 ps. Measured by the
same report on both routed layouts, at SS on extracted wires, the lead over each SRAM's own bank
registers (the 74 registers that drive its inputs) is:

.. code-block:: text

   SRAM clock pins at SS                  lead over the bank registers   transition at the pin
   release 1.4 (run 25's layout)          50.1 to 56.5 ps                64.4 to 64.7 ps
   derivative                             46.5 to 56.3 ps                63.1 to 63.9 ps

The SRAM-pin hold class of the path report is empty in both. The gates' wires load the store's tree root,
so the store's registers are clocked about 40 ps after the port registers (356 against 310 ps at SS;
release 1.4: 320 against 301 ps), and hold padding grew on paths into the bank and queue registers
(run 28). A second placement, with each gate and its buffer beside the tap's driver so that the buffer
drove the long wire, freed the root but put the pins 62 to 122 ps behind their targets (a lead of -42 to
+18 ps); it was dropped.

Slack by design group after the tree and its setup repair, at SS on placement parasitics (``make
LAYOUT=128x64 group-report GROUP_SLACK=450``):

.. code-block:: text

     worst  failing  group; worst path (period 918.58 ps)
    22.6        0  row engine; ...stage_a.seven.term_im[5][2] -> ...stage_a.seven.X_re[19]
    27.8        0  column engine and twiddle products; ...g_product[2].multiply.low[11] -> ...product[21]
    33.9        0  clock-gate enables, RTL gates; chv_seq[0] -> si.g_burst_group[3].burst_gate.gate/ENA
    53.9        0  SI unit; si.y_re[14] -> si.product[32]
    59.8        0  SRAM read and crossbar; core.lanes.result_column[3] -> core.memory.queue_data[7][39]
    65.0        0  clock-gate enables, inferred gates; si.magnitude[1] -> si.clockgate$_22/ENA
    67.2        0  sequencer; core.sequencer.kernel_state[26] -> core.operands.address[1][1][4]
    71.7        0  stream ports; car_ready -> unloader.outstanding[2]
    71.9        0  operand-file read; core.operands.address[0][1][4] -> core.lanes.lane_value[0][20]
    83.1        0  transpose and rounding; ...stage_b.three.X_im[2] -> core.lanes.g_round[5].finish_im.y[8]
   200.7        0  SRAM read and select; core.memory.g_bank[4].sram.read_half -> core.memory.hub_data[4][7]
   254.1        0  SRAM clock-gate enables; core.memory.bank_enable[3] -> ...g_bank[3].sram.half[1].gate.gate/ENA

The read select and the 16 gate enables have over 200 ps; the engines bind, as in release 1.4.

SRAM clock activity
-------------------

On the locked workload (the sign-off power run of run 28's layout) each macro's clock pin toggles in 9.9%
to 11.9% of the ``clk_core`` cycles, the lower macro of a bank (which holds words 0 to 127) slightly more
often than the upper one (115 words):

.. code-block:: text

   macro clock rising edges per clk_core cycle
   bank        0      1      2      3      4      5      6      7
   half[0]  11.4%  11.4%  11.1%  11.1%  11.9%  11.9%  11.8%  11.8%
   half[1]  10.6%  10.6%  10.6%  10.6%  10.4%  10.4%   9.9%   9.9%

Each SRAM's own power follows: 0.427 to 0.488 mW (0.294 to 0.352 mW of clock energy, 0.129 mW of leakage),
against 3.03 to 3.14 mW for a free-running 256 x 64 macro. These figures rest on the typical-only SRAM
view and are estimates.

.. image:: r27_units.jpg
   :width: 100%

Not checked in this run: the sign-off checks (run 28).
