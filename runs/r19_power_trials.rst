Run 19: clock gating at the register enables, five trials against the baseline
==============================================================================

Run 18 showed that flip-flops draw 11.76 mW of the standard cells' 26.15 mW, nearly all of it on their
clock pins, and that most registers hold through a multiplexer in most of the cycles that their unit's
gate passes. This run puts the cause right: synthesis turns every register enable that four bits or more
share into a clock gate (``set_clock_gating`` in the synthesis script, 1,480 gates), and the flow's scan
swap moves the gates' test pins onto ``scan_en``. The trials ran on release 1.2's RTL in a tree of their
own, each through the whole flow; trials 1 and 4 also through the sign-off power, slack and clock checks
(``signoff run --only power,slack[,clocks]``), and trial 5 through the power check. Release 1.3's RTL
change, the reset-order fix, touches only the APB-to-core handshake and the reset synchronizers; run 20
measures the release itself.

Trials
------

1. Every enable of four bits or more gated (1,568 gates on 9,041 bits). Standard cells 19.96 mW, but the
   SRAM clock pins lost their lead (design review P1): the SRAMs' write data registers now sat behind
   gates of their own one or two levels below the body store's gate, so the SRAM clock, taken from that
   shallow tree, arrived up to 38 ps after them at FF. The path report put 520 hold buffers on 383 SRAM
   pins, 3,384 in all, and the worst hold path at sign-off was an SRAM data pin at +1.0 ps.
2. Each SRAM given a clock gate of its own, with the body store gate's enable, hung on the net of the
   tree above that gate that gives its lead. The tree above the gates has only two levels, and all eight
   gates took the same leaf net, whose long wires then slowed every register on it: the ``clk_core``
   port registers spread over 52.8 ps at FF (33.3 ps from the mean, against the sign-off bound of 30).
   Stopped after the path report.
3. As trial 2, with a buffer beside the tap's driver to carry each long wire. Four of the eight SRAMs
   still missed their target by 28 to 60 ps, since no net of the two-level tree is both early and near
   them: 128 hold buffers on 87 SRAM pins. Stopped after the path report.
4. The SRAMs' write data registers (``core.memory.bank_data``, 512 bits) keep the body store's gate, and
   the SRAM clock pins take their lead from its tree as in release 1.2 (1,480 gates on 8,529 bits). No
   hold buffer on an SRAM pin, standard cells 20.56 mW, setup +28.2 ps and hold +5.9 ps at sign-off.
5. As trial 4, with the clock gates free to be resized by the layout's repair (``ICG*`` off the layout's
   list of cells it never picks). The stronger gates needed fewer clock buffers below them (646 against
   2,243) and standard cells drew 20.48 mW, 0.08 mW less, but the body store's tree lost a level and
   with it the SRAM lead again: 329 hold buffers on 225 SRAM pins. Dropped.

Trial 4's scheme is kept. The SRAM clock gate of trials 2 and 3 and the resizable gates of trial 5
gained little or nothing and cost hold padding on the SRAM pins, so both are dropped.

.. code-block:: text

   signoff run signoff/body_demod.toml --only power,slack,clocks (trial 4)
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=44.923 period_ns=0.91858 setup_slack_ns=0.028181 hold_slack_ns=0.005947

Power
-----

.. list-table:: Standard-cell power at TT on the workload, mW (``make power-table``)
   :header-rows: 1

   * - Row
     - Baseline (run 18)
     - Trial 1
     - Trial 4
   * - flip-flops
     - 11.763
     - 6.608
     - 7.105
   * - clock buffers
     - 5.554
     - 4.167
     - 4.683
   * - clock gates
     - 0.019
     - 1.038
     - 0.527
   * - repair buffers
     - 3.765
     - 3.242
     - 3.289
   * - logic
     - 4.348
     - 4.183
     - 4.188
   * - hold buffers
     - 0.462
     - 0.506
     - 0.554
   * - spare cells
     - 0.242
     - 0.219
     - 0.219
   * - standard cells (total less macro)
     - 26.153
     - 19.963
     - 20.564
   * - SRAMs (not counted)
     - 24.348
     - 24.345
     - 24.359

By unit, trial 4 against the baseline: lane registers, rounding and transpose 3.64 mW (6.64), bank
crossbar and queues 3.36 (4.18), operand file 1.73 (2.75), SI unit 0.59 (1.00), column engine 3.35
(3.57), row engine 2.46 (2.52), through pipeline 2.05 (1.95), SRAM read registers 1.28 (1.23). The gates
that synthesis added pass 4.8% of the edges in the lanes (3,863 registers), 3.3% in the operand file
(1,560) and 7.3% in the bank crossbar (576), where the unit gates pass 59.6% and 98.6%.

Gains that the workload's assumptions give are not counted: the SRAM read registers take their data on
every edge and have no enable, so no gate is on them, and their power did not fall (0.910 mW against
0.914). The workload has no idle time between bodies, so no part of the gain rests on it.

Hold padding
------------

The gates move registers one clock-gate level down, and the tree builder balances the new branches, so
the padding changed by class (path report, hold buffers on the pins that they pad):

.. code-block:: text

   class                      baseline (run 15)   trial 1   trial 4
   clk_core input ports                   1,023     1,023     1,521
   output ports                             561       544       546
   clk_apb registers                        505       589       531
   scan shift paths                         169       345       338
   clk_apb input ports                      332       335       334
   SRAM pins                                  0       520         0
   clk_core register to register             13        28        31
   all                                    2,603     3,384     3,301

In trial 4 the ``clk_core`` insertion delay at SS rose from 281 to 300 ps, and the input ports'
padding, set at SS by the on-chip variation on that delay, with it.

Rows not attacked
-----------------

* Leakage: 0.145 mW of standard-cell leakage at TT; a change of threshold flavour cannot gain 1%.
* Repair buffers: their switching is that of the nets that they drive, and their own internal power is
  0.55 mW. They fell by 0.5 mW with the multiplexers that the gates replaced.
* Spare flip-flops: 0.65 mW on every edge, including their tree branches. They stay on the clock ports'
  nets, so that a metal-only change finds them clocked, as release 1.2's scheme has them.
* Hold padding on ``thru_in_data``: 0.44 mW in the baseline. Its size is set by the clock arrival at the
  first stage against the mean arrival at the port registers, which the tree builder sets; not changed.

What was not checked
--------------------

The trials' layouts were not taken through the whole sign-off run. The power figures rest on the
typical-only SRAM view and are estimates.
