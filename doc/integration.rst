Integration notes
=================

body_demod is hardened flat in ASAP7 as one level of the same name. Its
outline is a rectangle 3:2 wide to high, about 185 um by 124 um before the
first synthesis (an estimate), and the LEF gives the final size and pin
positions. Signals use M1 to M7, and M8 and M9 are left to the chip's grid.
The behaviour at the ports and registers is given in the interface
specification.

Pins and sides
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pins
   * - North
     - ``thru_in_valid``, ``thru_in_data[287:0]``, in the middle of the edge
   * - South
     - ``thru_out_valid``, ``thru_out_data[287:0]``, in the middle of the
       edge at the same x positions as the north pins
   * - West
     - The sample stream (``smp_*``), the channel-value stream (``chv_*``),
       the APB3 slave (``apb_*``), ``clk_core``, ``clk_apb``, ``rst_core_n``,
       ``rst_apb_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
       ``scan_out[15:0]``
   * - East
     - The carrier stream (``car_*``) and the SI result (``si_*``)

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

Port timing
-----------

The budgets count from the mean clock arrival at the port registers. Inputs
are timed with a BUFx4_ASAP7_75t_R driver and outputs with a 5 fF load.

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
3.03 to 3.14 mW on the workload, so nothing is added. The drop on VDD was
0.77% in the first whole sign-off (5.4 mV at 56.1 mW), an estimate that rests
on the typical-only SRAM view.

Scan
----

In functional mode ``scan_en`` and ``test_mode`` must be 0. For scan shift
both clocks run at 200 MHz from the tester, and ``scan_en`` and
``test_mode`` are 1. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``, and the ``clk_apb`` flops have chains of their own, so that
no chain crosses a clock domain. Every clock gate takes ``scan_en`` on its
test pin.

Views
-----

The block is handed to the chip as GDS, LEF, Liberty at the SS, TT and FF
corners, the final netlist, SPEF and SDC, all built from the repository.
