Design review
=============

The plan of body_demod was reviewed before any design work by reviewers who
had only the requirements and the plan and who worked concrete cases through
it. Rows O1 to O3 concern ordinary operation, L1 to L5 limits, errors and
mode changes, and B1 to B3 budgets. Rows R1 to R4 are cases found later
against the architecture and fixed in it. R5 is a weakness of the fix for R1,
found by working a case through the association rule, and is fixed too.

A covering test or run marked planned does not exist yet or has not passed.
Run names are those of the testbench, and model checks are named by their
script.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - O1
     - In pass 3 a word holds p3 = 2m and 2m + 1, which lie in two stage-A
       rows and two stage-B columns. The fourth word read is complete only
       7.5 cycles into stage B, although it was read 1.5 cycles after the
       first, so a fixed read-to-write latency would need at least 16 cycles
       and room for up to 30 waiting results.
     - high
     - A word is written when both of its samples are complete, through a
       result pairing register, and the model checks bank separation on the
       actual read and write streams. Pass 2 reads a batch in the order b,
       b + 9, b + 18, b + 3 and so on, and runs stage B in the order 0, 3, 6,
       1, 4, 7, 2, 5, 8, which makes its write order equal to its read order.
     - model/test_schedule.py, the bank check in every cycle of a body at
       L = 2, 4 and 6. The RTL assertion that no bank sees two accesses in
       one cycle, active in every bench run.
   * - O2
     - The last stage-A row of a pass-2 pair (18 points) leaves stage A in
       4.5 cycles, but stage B needs 9 cycles at L = 4 to read the 36 held
       points, so up to 10 points have nowhere to wait. Stalling stage A
       instead makes a body about 7,817 cycles long against the bound of
       6,935.
     - high
     - The operand file gathers operands between the crossbar and the lanes,
       and a transpose buffer in the lanes takes every stage-A row (about 36
       entries for a pass-2 pair and 28 for a pass-3 DFT).
     - model/test_schedule.py, the occupancy and port checks of the operand
       file, transpose buffer, pairing register and bank queues. RTL
       assertions on their overflow, active in every bench run. The workload
       figure ``body_cycles`` (9,539 cycles against 9,770 at L = 2).
   * - O3
     - The first plan placed the operand file between the two kernel stages,
       while the requirement places it between the SRAM crossbar and the
       lanes.
     - medium
     - As for O2.
     - The specification, sections Operand file and Kernel order.
   * - L1
     - At power-up with the carrier unloader idle, its clock gate is
       disabled, so ``car_valid`` never takes the synchronous reset and can be
       1 with random data in the first cycle after the release.
     - high
     - Every clock gate's enable is ORed with its domain's reset.
     - idle_reset. The four-state reset simulation of the RTL and of the
       final netlist from an all-unknown start (``make check-four-state``),
       clean in run 03.
   * - L2
     - With the through pipeline on the core reset, a reset of 10 cycles loses
       13 beats of the neighbour's write path, which has no back-pressure.
     - high
     - The through pipeline has no reset and copies the bus in every cycle.
     - thru.
   * - L3
     - A core reset during an acknowledged core-to-APB transfer leaves the APB
       side waiting for the request to fall while the reset core reads its
       acknowledge as idle, so the next snapshot is taken as delivered and
       lost. A reset that clears the held data during capture gives a torn
       value.
     - medium
     - The held data registers have no reset, and the core's acknowledge
       synchronizer resets to busy. R3 shows that the second measure is not
       enough and replaces it.
     - core_reset, with APB reads of STATUS and the counts in the first
       cycle after the reset. The crossing unit test in tests/units with 300
       random resets of either domain.
   * - L4
     - The channel-value stream had no framing, so one burst of 35 values
       shifts every later SI decode by one carrier, and nothing detects it.
     - medium
     - ``chv_first`` marks the first value of a burst. The SI unit drops,
       counts and recovers from short, long and mistagged bursts.
     - malformed, si_order.
   * - L5
     - DFT 0 of pass 1 takes its odd points from the words of DFT 944, so in
       the plan's read order it used the previous body's values.
     - medium
     - Pass 1 first reads the two words of DFT 944 and holds their first
       samples until step 944, which gives 946 read steps.
     - model/test_schedule.py, the data check of a whole body against the
       reference model. workload, with different data in back-to-back
       bodies.
   * - B1
     - The locked cell limit is twice the estimate, so the sign-off size
       check cannot show that L = 4 fits the planned 50,000 cells.
     - medium
     - None. The locked figure is a ceiling, because synthesis settings alone
       move the count by half. The planned size is met by choosing L from the
       cell count of the first synthesis.
     - Run 01, the first synthesis, with cell counts per unit and the choice
       of L (L = 2 at 84,863 cells; both built values stay far above 50,000).
   * - B2
     - ``macro_mw`` adds to the power that the SRAM view already gives (about
       2.93 mW of clock energy at full activity and 0.13 mW of leakage, an
       estimate from the typical-only view), so a value of 3.0 charges about
       6 mW per SRAM in the drop run.
     - medium
     - ``macro_mw`` is not locked. The specification derives it so that each
       SRAM carries 3 mW in total. On the workload the view alone gives 3.03
       to 3.14 mW, and the sign-off command takes no negative macro power, so
       none is added and each SRAM carries 0 to 5% more than 3 mW.
     - The project's SRAM power check on the sign-off power run
       (``make check-sram-power``), which passes in run 03.
   * - B3
     - The 300 ps hold uncertainty of ``clk_apb`` needs about 273 ps of added
       delay at each ``clk_apb`` endpoint at FF, about 18 BUFx2. The 81 APB
       port bits alone take about 1,460 cells, and the plan had no budget for
       them.
     - medium
     - No change to the figure, because the requirement gives one uncertainty
       for ``clk_apb`` and it holds for hold as for setup. The plan budgets
       1,500 to 3,000 cells of padding. Run 03 used about 10,700, and its
       padding report showed the causes, which are fixed: APB registers
       that held their value through a multiplexer now load through clock
       gates, the APB chain's scan data is gated by ``scan_en``, the core
       chains are stitched again by clock leaf after the tree, the SRAMs are
       clocked 80 ps ahead of their registers, and hold is padded once,
       after global routing. What remains is the 300 ps at the APB ports
       and between true APB register paths, and about one buffer on each
       core input port.
     - Hold padding report of run 08 (``make path-report``): 2,376 buffers,
       of which 695 at ``clk_core`` input ports (390 on the 289 bits of
       ``thru_in_data``), 544 at the APB output ports, 509 on ``clk_apb``
       register paths, 322 at ``clk_apb`` input ports, 229 on scan paths, 42
       on other ``clk_core`` register paths and 35 at SRAM pins. Hold slack
       in sign-off +9.3 ps at FF (run 08). Release 1.1 (run 13): 3,656
       buffers, above the range. The APB classes take 1,399 as before, and
       1,890 are at ``clk_core`` input ports, most on ``thru_in_data``,
       whose first stage now stands under its pins with no wire to give
       hold delay; run 13 accounts for each class. Hold slack +9.2 ps at
       FF. Release 1.2's base (run 15): 2,603 buffers, within the range,
       once the repair pads to its margin and no further (row E5): 1,023 at
       ``clk_core`` input ports (887 on ``thru_in_data``), 561 at the
       output ports, 505 on ``clk_apb`` register paths, 332 at ``clk_apb``
       input ports, 169 on scan paths and 13 on other ``clk_core``
       register paths. Hold slack +3.1 ps at FF. Release 1.3 (run 20):
       3,477 buffers, above the range and accounted by class: 1,312 on
       ``clk_apb`` register paths, 120 of whose pins are the status word's
       read path, padded before the read multiplexer because the register's
       input also carries ``rst_apb_n``'s 900 ps bound, 982 at ``clk_core`` input ports, 540 at the output ports,
       321 on scan paths, 305 at ``clk_apb`` input ports, 17 on other
       ``clk_core`` register paths and none at SRAM pins. Hold slack +3.3 ps
       at FF. Release 1.4 (run 24): 3,089 buffers, accounted by class: 983
       at ``clk_core`` input ports, 647 on 59 ``clk_apb`` register pins
       (the read data now pads its own input, review row S1), 565 on scan
       paths, 557 at the output ports, 284 at ``clk_apb`` input ports, 53
       on other ``clk_core`` register paths and none at SRAM pins. Hold
       slack +3.9 ps at FF.
   * - R1
     - One bad channel-value burst misaligns the SI decoding of every later
       body. Where the SI unit waits for a complete burst instead, one lost
       burst stops the block.
     - high
     - Every body and burst carries a sequence number (``smp_seq``,
       ``chv_seq``). At the start of each unload the held burst is used,
       kept or dropped by the association rule of the interface
       specification, section SI result, and the body never waits for
       channel values.
     - si_order, malformed.
   * - R2
     - A reset asserted asynchronously but used synchronously by every flop
       reaches the flops on an untimed path, so flops of one domain can enter
       reset in different cycles or go metastable.
     - high
     - reset_sync has two flops without asynchronous clear, so both the
       assertion and the release are synchronous to the domain clock.
     - The sign-off crossings check, which passes in run 03. core_reset,
       idle_reset.
   * - R3
     - Resetting the acknowledge synchronizer to busy does not protect a
       core-to-APB transfer. A short core reset just after the core raised
       its request drops and raises the request too fast for the APB
       synchronizer to see. The core then finds the acknowledge low and
       writes a new snapshot into the held data while the APB side is
       capturing the old one, which gives a torn value.
     - medium
     - After a core reset the request stays low and the held data unchanged
       for 64 ``clk_core`` cycles, more than the APB side needs to see the
       fall and drop its acknowledge. The core then waits for the acknowledge
       to be low and sends a fresh snapshot.
     - core_reset, with an APB read in the first cycle after the reset. The
       crossing unit test in tests/units checks the quiet time.
   * - R4
     - ``car_index`` covers two carriers that are not always adjacent, and
       its numbering was undefined, so the equalizer could not place the
       carriers of the 18 beats that straddle an SI carrier.
     - medium
     - ``car_index`` is the data-carrier ordinal of the low carrier of a
       beat, and the high carrier is ordinal + 1. The interface
       specification lists the 36 SI carrier positions.
     - single and workload, which compare ``car_index``.
   * - R5
     - The burst of a sample body that the loader drops as short or
       mistagged is held until the next body's unload starts and is dropped
       there as older. The next body's own burst has waited behind it at the
       port, so it completes after that unload start, is held, and is
       dropped as older at the following unload. As long as the channel
       estimator delivers each burst ahead of its body, every later SI result
       is missing.
     - high
     - The SI unit also drops a held burst older than a body when that
       body's last sample beat is accepted, so the next burst has at least
       the passes, 3 x 3,780 / L cycles, to arrive.
     - malformed, with a burst sent for a dropped body exactly seven
       sequence numbers older than the next body, which must decode.
   * - R6
     - At power-up the core reset ends while the APB domain has not yet
       taken its reset. The APB-to-core request flop then holds an unknown
       value, and the core may synchronize a false request and load unknown
       held data into its copy of CTRL and CHAN_COUNT. A four-state
       simulation of the placed netlist shows ``smp_ready`` unknown from the
       sixth cycle.
     - low
     - Up to release 1.1 no logic change: the integration notes required
       ``rst_apb_n`` to be released together with ``rst_core_n`` or first.
       Release 1.2 fixes it by a metal-only change on the base layout
       (rows E1 to E5): the pin is synchronized into ``clk_core`` by two
       flops, and until it is seen released the core side of the handshake
       neither loads nor drops its acknowledge. Either release order is then
       allowed, with both clocks running. Release 1.3 has the fix in its RTL
       (``cdc_apb_to_core`` with a ``sync_2ff`` of the pin), so the row is
       closed.
     - The four-state simulation of the placed netlist
       (``make check-four-state-netlist``) in the orders ``apb_first``,
       ``together`` and ``core_first``: release 1.2's base failed
       ``core_first`` with ``smp_ready`` unknown and its fixed layout passed
       all three (run 15); release 1.3's base passes all three (run 20). The
       handshake unit test (``tests/units/run_handshake.sh``) in every order,
       on the RTL, which fails the crossing without the fix.

Release 1.1 review
------------------

The plan of release 1.1, which folds the lane engines at L = 2 and shares them
between the passes, was reviewed against release 1.0's synthesis and layout
before the RTL was changed. Rows A1 to A5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - A1
     - A product unit that takes a different coefficient in each cycle is a
       general product, not a constant one. At L = 2 the 7-point products
       would need three shared units, and the column engine would take 5-point
       coefficients and W27 twiddles. Release 1.0's only general products,
       its twiddle multipliers, cost about 760 cells a real product in two
       stages, and a selection multiplexer added to the 7-point output adders,
       then the worst path at +13.9 ps, would fail setup.
     - high
     - A shared unit is either a product by a small constant set or a
       two-stage general product with its operand and coefficient registered
       a stage ahead, and it is used only where it is smaller than the
       constant products it replaces. The first release 1.1 RTL shared eight
       general products in the row engine as well; they cost more than the
       constant products, so the row engine turns its W9 twiddles by three
       constant complex products and keeps the 7-point row whole. Only the
       column engine shares eight general products, between the W27 twiddles
       and the 5-point products.
     - Run 11: cells by engine against release 1.0 (row engine 16,859 with
       fixed borders, column engine 15,794, against 21,791 and 21,024 for
       release 1.0's stage A and stage B). Setup at SS after the clock tree
       and its repair, before routing, +12.3 ps in the flow's estimate, and
       +23.4 ps at sign-off (run 12).
   * - A2
     - A stage B that takes a column only every few cycles lets the rows of
       the next group reach the transpose buffer before the banks are read,
       so release 1.0's early entries (0 0 0 0 1 1 1 1 2) overflow in the
       second group of pass 2.
     - medium
     - The schedule model sizes the early entries at the new engine timing
       (0 0 1 1 2 2 2 3 3 with a column every other cycle) and the bank
       queues (one word), and the RTL copies both.
     - The schedule model's tests, which fail a body with one early entry
       fewer in a column that uses its entries and with release 1.0's
       entries, and the transpose assertions of the RTL in the workload run
       of the locked bench.
   * - A3
     - Gating a part by its pass leaves its phase state as the last pass left
       it, because the clock gate latches its enable: clears written for an
       inactive pass never act. A fold counter left at a pass length modulo
       its fold fails the next body while the first passes.
     - high
     - Each engine part's gate is enabled by the reset, the pass-start strobe
       and its own pass, and every phase flag clears on the pass-start
       strobe. The model checks that no lane state is left at a pass end.
     - Engine unit tests (``tests/kernels/run_engines.py``): every pass
       after every other pass, passes cut with rows in flight, and resets in
       mid-pass. The locked bench's workload (back-to-back bodies) and
       core_reset runs. The gate harness (``tests/units/run.sh``), which
       checks each part's clock in reset, at pass starts and in its own
       passes only, and fails on a 9-point part clocked in every pass.
   * - A4
     - A smaller outline moves the LEF outline, the through-bus pins, the M7
       straps and the insertion delay, so the chip sees a new abstract,
       where the plan said nothing changes for the chip.
     - medium
     - Release 1.1 is a new physical abstract with the same logical
       interface. Pins keep their edges and order, the through-bus pins stay
       centred and aligned, the strap pitches stay, and the integration notes
       give a table of changes from release 1.0.
     - The LEF and Liberty view checks of release 1.1 (``make view-checks``)
       and the integration notes' table of changes.
   * - A5
     - The release must catch 26 of 30 drawn mutants and 14 of 20 in control
       with the design's own bench. A clock-gate enable whose fault changes
       only power is invisible to it, and every new per-pass gate adds such a
       mutant.
     - medium
     - One gate enable for each engine part (six in all), and the mutant
       check run on the first release 1.1 RTL.
     - The mutant check on the first release 1.1 RTL (commit 89714f5, run
       11): 30 of 30 and 19 of 20 caught. The sign-off mutant check of run
       12: 29 of 30 and 19 of 20.

Release 1.2 review
------------------

The plan of release 1.2, which adds spare cells to the base layout and fixes
R6 by a metal-only change, was reviewed against release 1.1's layout before
the scripts were written. Rows E1 to E5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - E1
     - Under its APB input budget (4.0 ns in ``func``, 2.0 ns in
       ``shift``) the path of ``rst_apb_n`` to a new ``clk_core`` flop
       falls under the 900 ps bound from ``clk_apb`` to ``clk_core`` and
       misses it by about 3.1 ns. Timed as an asynchronous input, the pin's
       existing path into ``apb_reset.rst_first`` fits neither the
       synchronizer nor the reset scheme, because that first stage also
       times ``apb_pready``'s first cycle after an APB reset.
     - medium
     - The fixed design's constraints time the pin by a maximum delay of
       900 ps with no hold check in both modes. Its path into the APB reset
       synchronizer is listed under its own scheme with this reason, and the
       new path as a two-stage synchronizer. Two more cases came up in the
       layout: the base had padded the pin's input buffer with 21 hold
       buffers (850 ps at SS) for its synchronous budget, so the change moves
       that buffer to the pin; and synthesis merged the test-mode reset
       bypass into the APB flops' reset gates, so the pin keeps structural
       paths to 36 APB flops and four clock gates, which ``test_mode`` = 0
       closes. Those paths are false in the constraints and listed as one
       more crossing, with that reason.
     - The fixed layout's sign-off run: crossings, constrained, exceptions
       and slack in both modes (run 15).
   * - E2
     - A change that adds a CTRL bit from ``apb_pwdata[6]`` on a spare
       ``clk_apb`` flop needs about 273 ps of added delay at FF (300 ps of
       hold uncertainty, minimum input delay 0). A cluster's buffer and
       inverters give about 15 ps each, and no cell may be added, so hold
       misses by about 230 ps.
     - medium
     - The APB arm's two clusters carry six ``HB4xp67`` delay cells for
       each spare flop, about 38 ps each at FF.
     - The spare-cell table of run 15 and the integration notes, section
       Spare cells, on what a metal-only change can reach in each domain.
   * - E3
     - With both pins low and ``clk_apb`` running but ``clk_core``
       stopped, ``rst_apb_n`` can rise first. An unclocked
       ``status_crossing.request`` that powered up at 1 then makes the APB
       side load a random status word, so STATUS and the counts read random
       values until the core sends, where the specification says they read
       zero.
     - medium
     - The integration notes free only the release order: both clocks still
       run while either pin is low.
     - The integration notes, section Resets, and the four-state runs in
       every release order with both clocks running (run 15).
   * - E4
     - Forcing the request low instead of freezing the core side
       double-loads a word. A CLEAR write crosses and the core raises its
       acknowledge; a two-cycle APB reset then forces the request low, the
       core drops its acknowledge while the APB request is still high, and
       when the mask lifts, before the APB flops take their reset, the core
       reloads the word, so a second clear erases a count made in between.
     - low
     - Until the pin is seen released the core side is frozen: no load, and
       the acknowledge keeps its value.
     - The handshake unit test with an APB reset of the minimum length at
       942 offsets over every phase of a transfer, which fails a mutant that
       drops the acknowledge (87 words loaded twice), and the locked bench on
       the fixed layout's netlist (run 15).
   * - E5
     - Each ``thru_in_data`` bit needs about 28 ps of hold padding at FF.
       Two buffers give about 31 ps, but the repair after global routing
       aims at 38 ps with its 10 ps margin, so even a corrected estimate
       leaves three buffers a bit: about 580 of run 13's 3,656 buffers
       saved, about 3,078 left, above row B3's range.
     - low
     - The base expects three buffers a bit and claims B3 only if the other
       classes fall too. The cause proved to be the repair rather than the
       estimate (run 15): the estimate was 3.6 ps from the extraction, but
       with both corners in its session the repair kept slack in hand past
       its margin and put five or six buffers on a bit. Padded to the margin
       and no further, the bus takes three buffers on 265 bits and four on
       23, 887 in all against 1,631, and the block 2,603 hold buffers, within
       B3.
     - The base run record's hold padding by class against run 13 (run 15).

Release 1.3 review
------------------

The plan of release 1.3, which cuts the standard cells' power by 15% in a new
base and moves release 1.2's reset-order fix into the RTL, was reviewed
against release 1.2's layout and its power run before any change. Rows P1 to
P5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - P1
     - The clock-tree hooks take each SRAM clock pin off its net and hang it
       on a tap about 80 ps ahead of the bank registers, following only
       buffer-driven nets. A clock gate in front of each SRAM leaves the
       recorded net without registers, and a gate that also clocks the bank
       registers leaves only one or two levels below it, so the lead falls
       to about 20 to 40 ps at SS and the SRAM pins need hold padding again
       (961 buffers in run 06).
     - high
     - Seen in run 19: with every register enable gated, the SRAMs' write
       data registers sat behind gates of their own, the SRAM clock arrived
       after them, and 520 hold buffers went onto SRAM pins. An SRAM clock
       gate hung on the tree above the body store's gate could not reach
       the lead either, since that tree has two levels (trials 2 and 3). So
       no SRAM clock gate is used: the write data registers keep the body
       store's gate, and the SRAM clock pins take their lead from its tree
       as before.
     - The SRAM pins' arrival against their target in the clock-tree stage's
       log, the SRAM-pin class of the path report's hold padding (none in
       run 20), and the SRAM clock pins' toggle rate in the power run
       (98.6% of the edges, the body store's gate, as in run 18).
   * - P2
     - A clock gate that takes the core reset into its enable, applied to
       ``cdc_core_to_apb.held`` (84 bits, loaded on ``start``, no reset),
       reloads the word on every edge of a core reset while the APB side
       may still be capturing it, so the captured word is part old and
       part new, which reopens row L3.
     - medium
     - Gates on registers without reset take no reset term. The gates that
       synthesis adds take each register's own enable from the RTL, which
       for ``held`` is ``start`` alone.
     - The unit test ``tests/units/run_core_reset.sh``: core resets of 1 to
       200 cycles in every phase of a core-to-APB transfer, checking that
       ``held`` stays unchanged until the APB side drops its acknowledge
       and that every captured word is whole; it fails three mutants of the
       held word (loaded in reset, cleared by reset, loaded without the
       quiet time). The equivalence proof carries the RTL's enables to the
       netlist.
   * - P3
     - The floorplan sets the die from the synthesized area at 52% in steps
       of eight rows, and keeps release 1.2's outline only while the area
       stays within about -237 to +253 um2 of it. Gates in place of hold
       multiplexers move it by more, and the abstract, pins and straps then
       change.
     - medium
     - The gates took 688 um2 off the synthesized area (10,871 to
       10,183 um2), so release 1.3 has a new abstract set from 52%: 220.32
       by 146.88 um. The pins keep their edges, order, layers and shapes,
       and the integration notes give the change table.
     - The outline check on every synthesis (``make check-outline``), and
       the LEF view check against release 1.2's LEF by edge and order
       (``check_lef.py --order-against``, run 20).
   * - P4
     - The testbench's SRAM model drives unknown read data on every edge
       without an access, which the power run turns into values, so the
       512 registers that take the read data toggle in idle cycles. Gating
       them would show a gain that a real macro, which holds its output,
       would not give.
     - low
     - Such gains are reported on their own line and not counted. The read
       registers have no enable and got no gate; their power is the same in
       the baseline and the release.
     - The SRAM read registers' row of the power tables in runs 18, 19 and
       20.
   * - P5
     - The workload drives random data on all 288 ``thru_in_data`` bits in
       every cycle with half the beats valid, runs bodies back to back so
       that the chip's idle time never appears, and has no glitches, so the
       figure rests on these assumptions.
     - low
     - The baseline states the assumptions beside the figures, no gain that
       rests on idle time is claimed, and the through pipeline and the
       SRAMs are rows of their own.
     - The tables by unit of runs 18 and 20.

Release 1.4 review
------------------

The plan of release 1.4, which adds the faster speed grade (``clk_core`` at
1,209.6 MHz) as a new base signed off at both grades, was reviewed against
release 1.3's layout and its power tables before any change. Rows S1 to S3
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - S1
     - ``rst_apb_n`` timed as a port in ``shift``, with the 2.0 ns shift
       budget against one tester clock, puts its paths into the other
       domain under the shift constraints' own 0.8 ns crossing bound with
       the input delay counted, about -1.3 ns at SS in both
       configurations, and the layout would not see it. Its path through
       the test-mode bypass also ends on the APB read-data register's
       input, so at a 0.8 ns bound the hold repair has about 80 ps there
       instead of 180 ps, and more of each bit's padding lands on the
       status bits before the read multiplexer.
     - high
     - The pin stays an asynchronous input in both modes under the
       800 ps bound, with no false path. The read-data and error registers
       and their clock gate take the APB reset synchronizer's output in
       both modes, so that no path from the pin ends on their inputs.
     - The path report's list of every ``rst_apb_n`` endpoint in both
       modes (21 in ``shift``, least slack +309.8 ps at SS; 2 in
       ``func``), which serves both configurations because ``shift``
       does not depend on the grade, and the sign-off slack check in
       each. Hold padding by class against run 20: 647 buffers on 59
       ``clk_apb`` register pins against 1,312 on 175 (run 24). The
       four-state reset run in every release order and the scan-shift
       simulation of the final netlist (``make check-four-state-netlist``,
       ``make check-scan``).
   * - S2
     - The bench, gate-level and power checks run the workload at the
       design file's first clock (``clk_core``, 0.91858 ns), and the power
       check wants it within 1% of the SDC's period. At 0.82672 ns the gap
       is 11.1%, so the grade's power and drop checks fail; moving the
       design file to 0.82672 ns breaks the specification's configuration
       and measures release 1.3's power goal at the wrong clock.
     - medium
     - The grade's configuration names its own design file,
       ``design_fast_grade.json``, equal to ``design.json`` but for the
       ``clk_core`` period and target, written by
       ``scripts/grade_design.py`` and checked in CI. ``design.json`` stays
       at 0.91858 ns. The SDC takes the period from a mode variable.
     - The sdc, bench, gatesim, power and ir checks of both configurations
       on the one layout, the grade's with its workload at 826.72 ps
       (run 24), and the SRAM power check of each run.
   * - S3
     - Release 1.3 has 1.82 mW under the 22.3 mW goal, and register cuts
       across the engines and upsizing for a 10% shorter period would cost
       about 1.9 to 2.2 mW (estimate).
     - medium
     - Each candidate cut was priced before any RTL change (run 23: 2,320
       registers, about 1.49 mW for all of the engines' cuts). The misses
       came from ripple adders that synthesis had built for an estimate
       without on-chip variation, so synthesis now derates its estimate
       and aims at 96% of the period, and no engine register was added.
       Standard cells draw 21.02 mW at 1,088.64 MHz, 0.54 mW more than
       release 1.3, mostly in faster logic (+0.64 mW).
     - ``make power-table`` on the release layout at 1,088.64 MHz, by unit
       and cell class, against run 20 (run 24), and on the trial's layout
       (run 23).

Release 1.5 review
------------------

The plan of release 1.5, a derivative with each bank built from two
``fakeram7_128x64`` macros, was reviewed against release 1.4's layout, its
clock tree and its power run before any change. Rows D1 to D5 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - D1
     - The SRAM clock pin is 25 fF, and the gate wrapper is an ``ICGx1``,
       which the repair may not resize. Into that pin it gives about
       385 ps of transition at SS (estimate), against the clock check's
       60 ps at a clock pin and the view's 227 ps maximum.
     - high
     - A clock buffer between each macro's gate and its pin, placed by
       the clock-tree hooks beside the pin, with the gate beside it
       (``BUFx4``, as release 1.4 drives each SRAM clock pin).
     - The sign-off clocks and electrical checks on the sixteen pins, and
       each pin's transition in the path report's clock record: 63.1 to
       63.9 ps at SS, 41.9 to 42.4 ps at TT (run 28).
   * - D2
     - Balanced by the tree, the gated macro clocks would lose release
       1.4's lead over the bank registers and the SRAM pins would need
       hold padding, about as much as run 06's 961 buffers. The hooks also
       take each SRAM pin off its net, which would leave a gate without a
       register behind it and stop the tree builder.
     - high
     - The hooks take each gate's clock pin off the tree instead of the
       SRAM pin, and hang the gate on the register tree's tap that brings
       the pin nearest 80 ps ahead of its bank registers, the gate's and
       the buffer's delays counted. As in release 1.4 the earliest tap is
       taken and the lead falls short of 80 ps: measured on the routed
       layouts at SS, release 1.4's pins lead their bank registers by 50.1
       to 56.5 ps and the derivative's by 46.5 to 56.3 ps. A placement of
       the gates at the tap instead of the macro gave -42 to +18 ps and
       was dropped (run 27). Release 1.6 replaces the tap by the SRAM
       clock branch of row C1, with the target set at FF: at SS the base's
       pins lead by 76.3 to 84.7 ps against 75 ps and the derivative's by
       59.1 to 66.8 ps against 60 ps, and at FF by 39.4 to 42.6 ps and
       29.6 to 35.0 ps (run 31).
     - Each pin's arrival and lead over its 74 bank registers in the clock
       record at SS, TT and FF; the path report's SRAM-pin hold class,
       empty; gating slack on the sixteen enables, +254.1 ps after the
       tree (runs 27 and 28).
   * - D3
     - With release 1.4's cells the 160.5 um2 that the macros add would
       move the floorplan script's outline to the next step (estimate),
       while the outline check reads only the 256 x 64 macro's LEF.
     - medium
     - The outline follows the script's rule on the derivative's first
       synthesis: 10,298.7 um2 of cells at 918.58 ps and 5,778.4 um2 of
       macros gave 52.2%, so the outline and pins stay release 1.4's and
       the derivative is a drop-in. The outline, floorplan and SRAM power
       checks read the derivative's macro and stacked placement.
     - The first synthesis and floorplan record (run 27), the derivative's
       outline and floorplan checks, and the LEF view check (run 28).
   * - D4
     - The bank address register loads every cycle and takes the queue
       head's address while the bank idles. A read select taken from it
       picks the wrong half when a bank reads address 20 and then idles
       with a queued write to address 200.
     - medium
     - A select register in each bank, loaded from address bit 7 when the
       bank reads and held otherwise.
     - ``tests/units/run_bank.sh``: the two-macro bank against one
       256 x 64 model on every read, the review's case among the directed
       sequences, an assertion on the select register, and four wrapper
       mutants that it must refuse. The locked bench's mutant draw leaves
       one survivor in the wrapper (the select loaded whenever the bank
       does not write), which the bank test's select assertion kills;
       its read data equal the design's, since the select is only used
       in the cycle after a read.
   * - D5
     - A second synthesis, floorplan, placement and early sign-off after
       the base's add about 8 to 12 minutes to CI (estimate).
     - medium
     - The derivative's flow stops at global placement and runs beside the
       base's layout, with its bench, coverage and mutant draw, each on
       eight or four threads.
     - A timed ``.ci/run`` from a clean clone (README).

The plan of release 1.6, which gates the base's SRAM clocks and gives the
SRAM clocks of both layouts a branch of their own, was reviewed against
runs 24 and 28 before any change. Rows C1 to C4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - C1
     - A branch that starts on the root net of the store's gated clock
       puts a root driver and a corner buffer ahead of each gate, so the
       derivative's lead falls to about -65 to -30 ps at SS and -35 to
       -5 ps at FF (estimate) and the SRAM inputs need hold padding.
     - high
     - The macro gates take the store's ungated clock, which passes the
       same edges because every bank enable holds the store's gate open,
       and the branch starts at the store gate's input. Run 31 took both
       layouts through the clock tree with it. An unbroken wire from the
       root to each corner cost about 33 ps at SS and at FF alike and
       left the base's pins 13 to 24 ps ahead of their bank registers at
       FF, with hold slack down to -3.1 ps at FF. The corner buffer now
       stands halfway, the hooks size each gate and pin buffer, and a
       buffer after the store's gate clocks the bank registers 12 ps
       after the port registers at SS, inside release 1.4's 19 ps. The
       target is set from the inputs' hold at FF: 75 ps at SS in the
       base (34 to 43 ps at FF, hold slack at least 15.0 ps before any
       padding) and 60 ps in the derivative (30 to 34 ps at FF, at least
       21.6 ps). Each pin buffer stands beside its gate and the sized
       cells are held in place, since a gate legalized 14 um from its
       buffer came out 12 ps late after routing.
     - Each pin's lead at SS and FF, transition, driver and gating slack
       in the clock-tree record of both layouts (run 31 and the sign-off
       run), the path report's SRAM-pin hold class, hold padding by class
       against runs 24 and 28, the equivalence check, and the body
       store's assertion that a bank enable implies the store gate's
       enable.
   * - C2
     - A ``scan_en`` port on the base's wrapper would break the
       derivative's elaboration, since both design files compile the same
       body-store instance.
     - low
     - The base's wrapper ties the gate's test pin low, as the
       derivative's does, and the layout's scan swap connects it.
     - Elaboration of both design files; the scan-shift simulation of both
       netlists, which counts every macro's clock edges and fails unless
       each macro is clocked in every shift cycle (a gate with its test
       pin left low clocked its macro in 38 of 1,186 cycles).
   * - C3
     - A pin buffer written into the RTL would hide the gate from the
       clock-tree hooks, leave a net with no register and stop the stage.
     - medium
     - The pin buffer stays a cell that the hooks add beside the pin.
     - The clock-tree stage of both layouts, and each pin's driver in the
       clock-tree record.
   * - C4
     - An IR-rule addition in the 1,088.64 MHz configuration alone would
       leave the faster grade's drop run charging each gated SRAM its own
       0.85 mW or so (estimate), and the SRAM power check at the grade
       would fail.
     - medium
     - The addition goes into the layout's configuration part, which both
       grades include.
     - The IR and SRAM power checks in both grades.

Release 1.7 review
------------------

The plan of release 1.7, which adds a derivative of release 1.6's base in a
square outline for a chip that gives the block a square slot, was reviewed
against release 1.6's layouts, scripts and runs 29 to 33 before any change.
Rows F1 to F5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - F1
     - A square closed at 918.58 ps would lose part of the base's setup
       margin and SLVT share to the looser clock, so the comparison would
       blame the outline. Its synthesis at that period would either not be
       the base's netlist or, run in the base's folder, resynthesize the
       base while the base's layout runs beside it.
     - high
     - The square lays out a copy of the base's synthesized netlist, made
       by the base's own call before the layouts start, and is closed at
       the base's 826.72 ps. It is signed off at 1,088.64 MHz only. Its
       call copies the base's synthesis folder and never writes to it.
     - The same synthesized cell count in the records of both layouts
       (65,789 in run 35, 64,631 in run 37, 64,775 in run 39), and the base's DEF checksum
       of run 32 in the square's first build (run 35).
   * - F2
     - Four configurations in sequence need about 5 h with the release
       runs (estimate), and three layouts at eight threads each are 24
       threads on 15 cores.
     - high
     - The square has a thread count of its own (four); the base and the
       128 x 64 derivative keep eight, at which their DEFs repeat. ``make signoff``
       synthesizes the base once, runs the three layouts' flows and views
       side by side, then the four sign-off runs two at a time at four
       jobs each, since each run's own process holds up to 10 GB and three
       side by side ran out of the machine's 47 GB (run 35).
       ``make release-runs`` runs the four release runs two at a time.
       Both floorplan trials ran side by side at four threads (run 34).
     - The time of each step in the release record, and run 32's DEF
       checksums (run 35).
   * - F3
     - An outline check that read the aspect from the flow settings would
       pass a base or 128 x 64 derivative set to 1:1 by mistake.
     - medium
     - The outline check holds 3:2, the specification's aspect, unless its
       call names another; the square's call names 1:1, the chip's
       departure, in its own configuration. The settings' aspect is not
       read.
     - The outline check's tests: a square die fails against 3:2, a 3:2
       die fails against 1:1, and settings set to 1:1 leave the target at
       3:2.
   * - F4
     - The plan's outline was not what the floorplan rule gives, and the
       outline check accepted a band of utilization that held two sizes.
     - medium
     - The chip's slot comes from the first floorplan's log: with
       16,099.2 um2 of cells and SRAMs the rule weighed cores of 174.96,
       177.12 and 179.28 um and picked 174.96 um (52.6%), a die of
       179.28 um a side and 32,141 um2. The outline check redoes the
       rule's choice and accepts only the group of rows that it picks.
     - The floorplan log (run 34), and the outline check's test of a die
       one group of rows larger and smaller than the rule's pick.
   * - F5
     - ``make signoff SIGNOFF_ARGS=--record`` would rewrite release 1.6's
       rows from the same build, so their release runs would compare the
       figures with themselves.
     - medium
     - While release 1.6's layouts stood, the flow passed ``--record``
       only to the square's configuration. The APB mends of releases 1.7
       and 1.8 rebuilt every layout, so all four configurations are
       recorded again in a sign-off run of their own before the release
       runs.
     - Release 1.6's rows unchanged through runs 35 and 36 and their
       record checks there; all four rows renewed by run 37, and again by
       run 39 for release 1.8's rebuilt layouts.
