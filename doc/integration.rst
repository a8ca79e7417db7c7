Integration notes
=================

body_demod is hardened flat in ASAP7 as one level of the same name. Its
outline is 239.76 um by 159.84 um, and the LEF gives the pin shapes. Signals
use M1 to M7, and M8 and M9 are left to the chip's grid. The behaviour at the
ports and registers is given in the interface specification. The figures
below come from the signed-off layout of run 08.

Pins and sides
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pins, layer and span along the edge
   * - North
     - ``thru_in_valid`` and ``thru_in_data[287:0]`` on M5, x = 92.22 to
       147.52 um
   * - South
     - ``thru_out_valid`` and ``thru_out_data[287:0]`` on M5, at the same x
       positions as the north pins
   * - West, on M4
     - ``apb_pwrite``, ``apb_pwdata``, ``apb_pslverr``, ``apb_psel``,
       ``apb_pready``, ``apb_prdata``, ``apb_penable`` and ``apb_paddr`` from
       y = 58.43 to 73.79 um; ``scan_out`` 73.98 to 76.86; ``scan_in`` 77.05
       to 79.93; ``test_mode``, ``scan_en``, ``rst_apb_n``, ``clk_apb``,
       ``clk_core`` and ``rst_core_n`` 80.12 to 81.08; the channel-value
       stream (``chv_*``) 81.28 to 89.72; the sample stream (``smp_*``) 89.92
       to 101.44
   * - East, on M4
     - The SI result (``si_*``) from y = 68.99 to 74.75 um and the carrier
       stream (``car_*``) from 74.94 to 90.88

The through bus runs straight from north to south, so the neighbour's write
path can pass the block without a detour. Its first register stage stands at
the north edge and its second at the south edge.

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
     - 1,088.64 MHz (918.58 ps)
     - 30 ps and 8 ps
     - 200 MHz (5.0 ns)
   * - ``clk_apb``
     - 100 MHz, asynchronous to ``clk_core``
     - 300 ps and 300 ps
     - 200 MHz (5.0 ns)

Both clocks enter at the west edge and are used undivided, so the chip
supplies each at its boundary pin. They need no phase relation. The crossing
latencies of the interface specification assume the frequencies above.

The chip's tree must balance the block's insertion delay. The table gives the
mean clock arrival at the registers from the clock pin, without on-chip
variation, as the Liberty views carry it (``make view-checks``, run 08):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 288.9 ps (260.7 to 354.8)
     - 213.1 ps (191.3 to 261.4)
     - 170.2 ps (151.1 to 209.9)
   * - ``clk_apb``
     - 87.2 ps (80.1 to 98.3)
     - 63.1 ps (58.3 to 70.5)
     - 49.6 ps (45.2 to 55.1)

The ranges are those of the views' clock-tree paths.
Every port register lies within 5% of the ``clk_core`` period of that mean
(sign-off clock check).

Port timing
-----------

The budgets count from the mean clock arrival at the port registers, and
were met as timed in both modes at SS, TT and FF with extracted parasitics.
Inputs are timed with a BUFx4_ASAP7_75t_R driver and outputs with a 5 fF
load. The minimum input and output delays are 0, so an input may change at
the mean clock arrival and an output holds until then.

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
   * - Clocks, resets and test pins
     - 40% of the period
     - 2.0 ns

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
     - Both pins in the same instant, as from one chip reset, or
       ``rst_apb_n`` first.

Four cycles cover the three edges after which the flops take the reset and
the edge that a fall in the setup window can cost, so each domain has taken
its reset before either pin rises. The core leaves reset two ``clk_core`` cycles after
its pin rises and then samples the APB-to-core request, which is therefore
already reset when both pins rise together.

Releasing ``rst_core_n`` first is not allowed. The core can then leave reset
before the APB domain has taken its own, synchronize an unknown request from
the APB domain and apply an unknown configuration until the APB side re-sends
its registers at the end of its reset (design review, finding R6). This order
is not simulated.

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

The block's supply pins are its vertical M7 straps for VDD and VSS. The chip's
grid lands on them from horizontal M8 straps. The drop analysis of the block
assumes M8 straps at a pitch of 20 um for each rail, VDD at y = 10 + 20k um
and VSS at y = 20 + 20k um from the die's lower edge, with a feed point at
every crossing of a block M7 strap with a chip M8 strap. A chip grid with a
wider M8 pitch or other strap positions needs a new drop run.

The static IR-drop limit of 3% per rail is measured from these feed points,
so it does not include the drop in the chip's grid, which adds to it. The 3%
is the block's whole share unless the chip assigns it a smaller one, in which
case the block's drop run is repeated against that figure. The drop run
charges each of the eight SRAMs with at least 3 mW: the SRAM's own view gives
3.03 to 3.13 mW on the workload, so nothing is added, because the sign-off
command takes no negative macro power to bring it to exactly 3 mW.

.. list-table::
   :header-rows: 1

   * - Figure, run 08, TT on the workload
     - Value
   * - Power
     - 55.5 mW (about 79 mA at 0.70 V), of which the SRAMs 24.6 mW
   * - Static drop on VDD
     - 0.73% (5.1 mV)

Both figures are estimates, since they rest on the typical-only SRAM view.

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
   * - ``scan_in[i]`` to ``scan_out[i]``, i = 0 to 14
     - ``clk_core``
     - 1,278 flops (i = 0, 1, 3, 5, 6, 8, 10, 11, 13), 1,279 (the others)
     - true for even lengths, inverted for odd ones
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``clk_apb``
     - 145 flops
     - inverted

Each scan flop has only an inverted output, so a chain inverts once for
each flop. The ``clk_apb`` chain's scan data passes a gate on ``scan_en``
before each flop, and ``scan_out[15]`` is 0 in functional mode.

Views
-----

``make handoff`` builds every view from the signed-off database into
build/handoff. Views are not committed.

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
   * - Constraints as the timer resolves them
     - ``body_demod_func.sdc``, ``body_demod_shift.sdc``
     - ``func``, ``shift``

The timing models carry no on-chip-variation derate, because the model's
clock-to-output arcs do not take it while its setup and hold arcs do; the
chip derates the models' arcs as it derates its own cells.

``make view-checks`` compares the LEF with the routed DEF (pin names,
directions, layers and shapes, the outline, the M7 supply pins and the
obstructions) and each Liberty view with the flat timing of the routed block
under the views' own constraints: the setup and hold constraint of every input
and the clock-to-output delay of every output, read at 0 ps input transition
and at the port's own capacitance plus 5 fF. It allows 2 ps, because setup and
hold agree within 0.1 ps and clock-to-output within 1.2 ps, the rest being the
tables' interpolation. Both checks passed on the views of run 08, and
``tests/views_test.py`` shows each refusing a changed view.
