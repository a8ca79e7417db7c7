Run 32: release 1.6's layouts signed off from a clean checkout
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 8b701f7 with an empty HOME. It built
both layouts (DEFs equal byte for byte to run 31's, SHA-256 1533ff6a133b318e for the base and
fde86d1a1d38c99a for the derivative) and ended in SIGNOFF PASS in both of the base's configurations with
the project's checks passing. The derivative's view check then refused its ``car_ready`` waiver, which the
new layout no longer needs (every arc within 2 ps of flat timing); with the waiver taken out (commit
9451a8e, a change of ``flow/flow.mk`` only) ``make LAYOUT=128x64 signoff-layout SIGNOFF_ARGS=--record`` in
the same clone, on the same layout, passed its views, view checks, sign-off (27 checks) and project
checks. runs/signoff.csv holds the three configurations' new rows. A CI run from a clean clone of
8b701f7 shared the machine and passed in 23 minutes.

.. image:: r32_units.jpg
   :width: 560
   :alt: routed base layout of release 1.6 by unit, SRAM pairs in the corners

.. code-block:: text

                                 base 1,088.64   base 1,209.6   derivative    release 1.5 der.   release 1.4
   setup SS / TT / FF (ps)       +97.2/231.8/292.5  +5.3/140.0/200.6  +25.7/200.8/280.4  +24.5/184.7/266.4  +106.7 / +14.8
   hold SS / TT / FF (ps)        +8.3/+7.6/+3.9     same              +20.7/+9.7/+6.3    +18.0/+9.8/+3.0    +11.4/+8.5/+3.9
   shift setup SS (ps)           +282.7             +282.7            +280.4             +292.5             +311.0
   standard cells, TT (mW)       20.72              22.97 (no goal)   20.06              20.13              21.02 / 23.32
   SRAMs' own power (mW)         6.29 (goal 8.0)    6.87              7.33               7.33               24.35 / 26.9
   static drop VDD               0.59%              0.66%             0.92%              0.98%              0.61% / 0.68%
   synthesized / placed cells    65,789 / 83,471    same              63,665 / 83,156    63,784 / 83,739    66,480 / 86,646
   SLVT share                    17.9%              same              9.6%               14.4%              14.0%
   hold buffers                  3,480              same              2,972              3,598              3,089
   SRAM lead SS / FF (ps)        76.3..84.7 / 39.4..42.6   same       59.1..66.8 / 29.6..35.0  46.5..56.3 / 32.5..39.1  50.1..56.5 / -
   bank registers after ports    +4.3 ps at SS      same              +2.6               about +46          +19
   exceptions, latency           14; 9,566 and 9,568 cycles in every layout

Power and drop rest on the typical-only SRAM views and are estimates. Power by unit and class against run
24 (``make power-table``), base at 1,088.64 MHz, mW:

.. code-block:: text

   unit                              release 1.6   release 1.4
   bank crossbar and queues              3.387        3.222
   SRAM read registers                   1.118        1.350
   operand file                          1.379        1.737
   row engine                            2.584        2.586
   column engine                         3.597        3.679
   lane registers, rounding, transpose   3.791        3.660
   through pipeline                      2.167        2.028
   SRAMs and their clock buffers         6.420       24.498

   class                             release 1.6   release 1.4
   clock buffers                         4.866        4.758
   clock gates (1,516 and 1,508)         0.533        0.527
   flip-flops                            6.980        7.261
   hold buffers                          0.599        0.457
   repair buffers                        2.892        2.974
   logic                                 4.634        4.825
   SRAM macros                           6.294       24.350

Each macro gate passes 21.7 to 22.3% of the clock's edges. The 512 read registers draw 0.232 mW less, since
the gated macros hold their read data where the model of the free-running ones drove unknown data
(review P4); that saving is not counted, and with it added back the standard cells draw 20.95 mW.

Hold padding is accounted by class in run 31: the SRAM-pin class is empty in both layouts, the
register-to-register class has 14 buffers in the base and none in the derivative, and the base's total
is 480 over review row B3 because its ``clk_core`` input-port class grew by 560 (the through bus's input
registers are clocked about 5 ps after the port registers' mean at FF). The base's setup at the faster
grade is +5.3 ps at SS, on the row engine's 3-point kernels.

Not run: the release runs (``--release``), which the release record takes.
