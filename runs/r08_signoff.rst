Run 08: whole sign-off, SIGNOFF PASS
====================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from synthesis to GDS, hand-off views, path report,
the whole sign-off run in both modes and the project's checks, at commit 8fecdee. Synthesis and the layout took
about six minutes on eight threads and the sign-off run 23 minutes.

.. image:: r08_final.jpg
   :width: 600

The same target was run again at commit 923baf3, after the scan gates were given their supply
connections when they are made (the CI stage check after the first global placement had found them
unconnected there; later stages connected them). It built the same layout, gave the same figures and
ended in SIGNOFF PASS with the project's checks passing.

The routed block, drawn by ``make run-picture STAGE=6_final``. The README shows the same layout by unit
(``make unit-picture STAGE=6_final``).

Verdict
-------

.. code-block:: text

   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS body_demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks passed

The project's checks passed on the final netlist and DEF: SLVT share, outline, SRAM power, four-state
reset in both release orders, and the scan shift of all 16 chains.

The first attempt
-----------------

The same target on the layout built just before (the RTL of this run, the restitching of run 05) ended in
SIGNOFF FAIL on equiv, rtl, gatesim, power, ir and clocks:

.. code-block:: text

   FAIL  equiv   fail registers: 89 of 19322 registers' next states differ from the synthesised netlist:
                 core.lanes.g_pass2_column[0].g_twiddle[1].rotate.cos_im_high[10], ...
   FAIL  clocks  fail port_skew/func/SS/clk_core: 0.052878 ns (at most 0.045929),
                 core.memory.bank_data[5][13]$_DFFE_PP_/CLK at 0.3497, mean 0.2968; 3 of 928 port registers over

Proving each stage's netlist against the synthesized one found the fault: the placed netlist was equal
and the clock-tree stage's was not. The restitching walked back from each ``scan_out`` through buffers to
find where the chain's last flop hands over, and passed a repair buffer that also drove the old last
flop's functional loads; moving that buffer's input to the new last flop rewired 89 registers' logic.
The walk now stops at a buffer whose output feeds anything else. Power and drop failed only because the
workload run failed on the broken netlist.

The clock-skew failure came from the chain ends: with ``scan_in`` and ``scan_out`` timed in ``func``, the
first and last flop of every chain are port registers, and one chain ended on the body store's late
leaves. Each chain now starts and ends on the westmost flop whose leaf arrival is within 10 ps of the mean.
The scan shift check also lost chain 15, because the repair had buffered ``scan_en`` with inverter pairs
before the APB chain's scan gates; the check now follows the enable with its polarity.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func``
     - +18.3 ps
     - +173.8 ps
     - +254.8 ps
   * - Setup slack, ``shift``
     - +693.6 ps
     - +764.7 ps
     - +801.6 ps
   * - Hold slack, both modes
     - +27.4 ps
     - +15.5 ps
     - +9.3 ps
   * - ``clk_core`` insertion delay (mean at the port registers, sign-off)
     - 297.8 ps
     - 219.9 ps
     - 175.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock skew, port-register skew, clock slew at TT (sign-off)
     - 76.3 ps, 55.7 ps, 32.3 ps
   * - Cells
     - 99,915 placed (88,482 synthesized by sign-off's count, 19,321 registers), 2,376 hold buffers
   * - Die, core, utilization
     - 239.76 x 159.84 um, 235.44 x 155.52 um, 58.5%
   * - Router violations, DRC markers judged
     - 0, 0 (41,234 markers in rules that stock blocks also break are not judged)
   * - Power at TT on the workload run
     - 55.5 mW, of which the eight SRAMs 24.6 mW (estimate: typical-only SRAM view)
   * - Static IR drop on VDD
     - 0.73% (5.1 mV), limit 3%
   * - Coverage, mutants
     - 100% of lines, 98.3% of branches; 93% and 90% of mutants caught

Worst paths
-----------

From ``make path-report``, which times the final database with the flow's extraction in one session for
each mode and corner. Sign-off's extraction reads setup 3 to 4 ps better on the same paths (its five worst
in ``func`` at SS: +18.3, +18.6, +19.1 and +19.8 ps on ``column_dft5``, +21.8 ps on ``row_dft9``).

.. code-block:: text

   worst setup paths, func at SS
      slack ps  start -> end (units)
          13.9  core.lanes.row_dft7.term_re[6][1] -> core.lanes.row_dft7.X_im[38] (lanes)
          14.4  core.lanes.column_dft5.operand_im[3][7] -> core.lanes.column_dft5.term_im[3][14] (lanes)
          15.4  core.lanes.column_dft5.operand_im[3][7] -> core.lanes.column_dft5.term_im[3][21] (lanes)
          15.9  core.lanes.column_dft5.operand_im[3][7] -> core.lanes.column_dft5.term_im[3][17] (lanes)
          16.1  core.lanes.row_dft7.term_re[6][1] -> core.lanes.row_dft7.X_im[39] (lanes)
          16.2  core.lanes.row_dft9.turned_re[2][2][0] -> core.lanes.row_dft9.g_column[2].u_dft3.sin_re_low[13] (lanes)
          16.4  core.lanes.column_dft5.operand_im[3][7] -> core.lanes.column_dft5.term_im[3][19] (lanes)
          16.8  core.lanes.g_pass2_column[1].g_twiddle[1].rotate.sin_coef[2] -> ...rotate.sin_re_low[20] (lanes)
          16.8  core.lanes.g_pass2_column[1].g_twiddle[1].rotate.sin_coef[2] -> ...rotate.sin_re_low[19] (lanes)
          16.9  core.lanes.g_pass2_column[1].g_twiddle[1].rotate.sin_coef[10] -> ...rotate.sin_re_high[25] (lanes)
   worst setup path, shift at SS
         691.6  control_crossing.held[5] (clk_apb) -> control_crossing.target_data[5] (clk_core), 900 ps bound
   worst hold paths at FF, func and shift alike
           9.6  thru.out_data[247] -> thru.out_data[246], scan input (through pipeline)
          10.1  core.lanes.row_dft7.operand_im[2][7] -> core.lanes.row_dft9.g_row[1].u_dft3.X_im[22], scan input
          10.7  thru.out_data[9] -> thru.out_data[14], scan input

Setup at SS is limited by the lanes' constant multiplications: the 5- and 7-point kernels' operand-to-term
stage and the pass-2 twiddle rotation, each a tree of adders that the kernels' pipelining leaves at about
850 ps of logic. The input-to-clock-gate paths that limited runs 05 and 06 are gone, and the sequencer's
``kernel_state`` fanout into the operand addresses (run 06) now has more than the margin. No cheaper fix
remains at the cause: a further stage in these kernels changes their latency, which the schedule fixes.

In ``shift`` every path runs at 5 ns except the crossings, which keep the specification's 900 ps bound in
both modes; the worst is a control crossing bit at +691.6 ps. The +52.0 ps of run 03 was the status
crossing, whose 900 ps were eaten by the hold padding of the status word's own hold multiplexer; the
constraint was right and the structure was not, and runs 05 to 08 removed that padding.

Clock tree and scan
-------------------

From ``make path-report``, one session a corner, functional ports only:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` port registers (901): mean, min to max
     - ``clk_apb`` port registers (43): mean, min to max
     - SRAM clock pins (8): mean, min to max
   * - SS
     - 285.5 ps, 276.4 to 294.9 (skew 18.6)
     - 119.9 ps, 109.8 to 121.8 (skew 12.0)
     - 293.6 ps, 275.5 to 311.3 (skew 35.8)
   * - TT
     - 210.1 ps, 203.3 to 220.0 (skew 16.7)
     - 83.5 ps, 76.9 to 84.9 (skew 8.0)
     - 216.4 ps, 198.4 to 233.9 (skew 35.5)
   * - FF
     - 167.4 ps, 161.9 to 176.9 (skew 15.0)
     - 63.7 ps, 58.2 to 65.9 (skew 7.6)
     - 173.3 ps, 156.2 to 190.0 (skew 33.8)

The SRAMs are clocked against the body store's own registers, whose tree ends later than the port
registers, so 80 ps ahead of them is near the port registers' mean. Sign-off's clock check, which also
counts the registers at the scan and reset ports, gave a port-register skew of 55.7 ps and passed, every
port register lying within 5% of the period of the mean.

Scan: 16 chains, 15 on ``clk_core`` of 1,278 or 1,279 flops and one on ``clk_apb`` of 145 flops, all
shifted through by the project's scan check on the final netlist.

Hold padding
------------

.. code-block:: text

   hold padding: 2376 buffers
      buffers   pins  class; mode and corner whose slack without the padding is least
          695    401  clk_core input ports; func FF 687, func SS 5, func TT 3
          544     67  output ports; func FF 544
          509     41  clk_apb registers; func FF 509
          322     36  clk_apb input ports; func FF 322
          229     97  scan shift paths; func FF 148, func SS 46, shift FF 19, func TT 16
           42     37  clk_core register to register; func FF 42
           35     35  SRAM pins; func FF 35
     cells: BUFx4_ASAP7_75t_R 1407, HB2xp67_ASAP7_75t_R 414, BUFx2_ASAP7_75t_R 382, HB1xp67_ASAP7_75t_R 173

All 544 output-port buffers are on ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``, whose 300 ps hold
uncertainty against a minimum output delay of zero needs that much delay after every register. The
``clk_apb`` register paths are true ones under the same uncertainty (status word into the read data, CHAN_COUNT
into the control crossing, the synchronizers' second stages and the reset synchronizer). The
``clk_core`` input ports need about one buffer each against the 5% derating of 300 ps of insertion. The
total is within the 1,500 to 3,000 cells of review row B3.

Not run or weak
---------------

* The placement of ``core.memory``'s crossbar and queue logic gathers near the north SRAM pairs and the
  west of the hub rather than at every channel's mouth, so the south pairs' wires are long. The SRAM paths
  keep several hundred picoseconds of setup slack, so it costs no timing.
* ``make path-report`` counts only the functional ports' registers in its clock table; the scan and reset
  ports' registers are in sign-off's figure only.
