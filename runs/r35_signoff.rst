Run 35: release 1.7's four configurations from a clean checkout
=================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 3584231 with an empty HOME, on 15
cores and 47 GB. It synthesized the base once, built the three layouts side by side (the base and the
128 x 64 derivative at eight threads, the square at four) with their views, view checks and path reports,
and then ran the four sign-off runs two at a time at seven jobs each. The DEFs equal run 32's byte for
byte for release 1.6's layouts (SHA-256 1533ff6a133b318e for the base, fde86d1a1d38c99a for the
derivative), and the square's DEF equals the one that its first sign-off in the working tree passed
(357c335e9d3174cf). Both layouts of release 1.6 were signed off without ``--record``; only the square's
rows were written into runs/signoff.csv, and release 1.6's rows are unchanged.

.. image:: r35_units_square.jpg
   :width: 560
   :alt: routed square layout by unit, SRAM pairs in the corners, operand file in the middle, the through pipeline's stages at the north and south edges

Steps and their times (build/signoff/times.txt):

.. code-block:: text

   synthesis: 147 s, exit 0
   base layout: 755 s, exit 0
   base views: 203 s, exit 0
   128x64 layout: 962 s, exit 0
   square layout: 978 s, exit 0
   128x64 views: 80 s, exit 0
   square views: 87 s, exit 0
   base sign-off: 436 s, exit 2
   square sign-off: 3233 s, exit 0
   128x64 sign-off: 3406 s, exit 0
   fast_grade sign-off: 3000 s, exit 0
   128x64 checks: 32 s, exit 0
   square checks: 44 s, exit 2
   base checks: 80 s, exit 2
   base sign-off: 5434 s, exit 0      (again, three jobs)
   base checks: 49 s, exit 0          (again, with the two below)
   128x64 checks: 39 s, exit 0
   square checks: 63 s, exit 0

The base's run at 1,088.64 MHz was stopped by the kernel for want of memory seven minutes in, beside the
square's run: each run's own process holds up to 10 GB besides its jobs. A first attempt at commit cb62b3a,
with the three sign-off runs side by side, lost the base's and the square's runs the same way. The base's
run was started again in the same clone once the square's and the derivative's runs had ended, at three
jobs beside the faster grade's run (``make signoff-run-base SIGNOFF_RUN_JOBS=3``), and the project's checks
of the three layouts followed it, one layout at a time (``make signoff-checks-base`` and the same for the
other two). In the first round of checks the base's failed only for its missing sign-off run, and the
square's handshake test could not build its harness while the base's built its own in the same folder;
run again one after the other, all three passed. The Makefile now runs two sign-off runs at four jobs
each (commit 9bdbd52) and the checks one layout at a time (commit bd97c76).

.. code-block:: text

   SIGNOFF PASS body_demod_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS body_demod_128x64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS body_demod_fast_grade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS body_demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks passed (each layout: SLVT share, outline, SRAM power, four-state reset in three orders on the
   RTL and on the netlist, scan shift with every macro clock counted, and handshake for the base and the
   square; the SRAM power at 1,209.6 MHz for the base)

Release 1.6's three configurations passed their record check against run 32's rows, each main figure
within 2%, since they were not recorded (review F5). The square's configuration was recorded.
The square against release 1.6's base
--------------------------------------

Both layouts are the same netlist (65,789 synthesized cells), closed at 826.72 ps and signed off at
1,088.64 MHz. Slack is sign-off's, in ps; power and drop rest on the typical-only SRAM view and are
estimates.

.. code-block:: text

                                          square              base (release 1.6)
   setup func SS / TT / FF                +112.6 / 241.1 / 300.6   +97.2 / 231.8 / 292.5
   setup shift SS / TT / FF               +276.0 / 446.3 / 539.1   +282.7 / 451.7 / 541.9
   hold SS / TT / FF (both modes)         +14.3 / +6.4 / +6.7      +8.3 / +7.6 / +3.9
   die, core utilization at the end       179.28 x 179.28 um, 63.3%   220.32 x 146.88 um, 62.0%
   placed cells                           86,193              83,471
   global-route overflow, first / final   11 / 0 (11 congested gcells)   32 / 0 (31)
   wirelength                             744,409 um          737,003 um
   SLVT share                             15.3%               17.9%
   static drop on VDD                     0.75% (5.3 mV)      0.59%
   standard cells at TT, workload         20.60 mW            20.72 mW
   SRAMs' own workload power              6.31 mW             6.29 mW
   clk_core port registers at SS / FF     281.5 / 157.7       313.6 / 183.6   (path report)
   bank registers after the port mean, SS  +8.2 .. +15.7      -2.6 .. +10.9   (path report)

Worst setup path of each class at SS in ``func`` on the routed layouts at 826.72 ps, the closing clock
(``make class-paths``; at 1,088.64 MHz each has 91.9 ps more):

.. code-block:: text

                                          square              base
   SRAM read, far corner (bank 4)         +527.8              +563.4
   SRAM read, worst bank                  +527.8 (bank 4)     +557.8 (bank 7)
   operand-file read to the lanes         +88.9               +67.9
   through bus, stage to stage            +291.2              +275.0
   row engine                             +16.5               +0.8
   column engine                          +17.4               +5.9

   square: core.lanes.g_row_engine.stage_a.three_in_im[1][2] -> ...row_three.sin_im_low[14]
   base:   core.lanes.g_row_engine.stage_a.column_in_re[1][2] -> ...column_three.sin_re_low[9]

Routed wirelength by net class (``scripts/wire_lengths.py``), um:

.. code-block:: text

                        square                          base
   class             length   longest net           length   longest net
   clock             28,187   276.9 (a leaf net)    28,885   193.3
   SRAM read data    19,771   158.4                 17,264    94.7
   SRAM inputs       16,389   106.4                 16,262    76.4
   through bus       39,967   101.5                 35,542   107.5
   operand file      62,110   121.6                 70,040   132.1
   lanes            281,728   175.2                296,995   192.8
   other signals    296,257   187.6                272,015   246.1

SRAM pins against their bank registers (path report), ps:

.. code-block:: text

                  square          base
   lead at SS     66.4 .. 81.8    76.3 .. 84.7    (target 75 ps at SS)
   lead at FF     30.7 .. 45.8    39.4 .. 42.6
   input hold FF  +14.6 .. +30.7  +20.5 .. +30.0  (no padding on SRAM pins in either)

Hold padding by class (path report):

.. code-block:: text

   class                            square    base (run 32)   release 1.4 (run 24)
   clk_core input ports              1,057       1,543            983
   clk_apb registers                   652         625            647
   output ports                        544         564            557
   scan shift paths                    510         458            565
   clk_apb input ports                 272         276            284
   register to register                 73          14             53
   SRAM pins                             0           0              0
   total                             3,108       3,480          3,089

The square's ``clk_core`` input-port class is near release 1.4's, since the tree clocks the through bus's
input registers 0.5 ps ahead of the port registers' mean at FF (``make class-paths CLASS_CORNER=FF``),
where the base's come 3.6 ps after it. The total is 108 over review row B3's 3,000 and 372 under the
base's: the APB classes and the output ports need about 1,470 buffers in every layout, for the APB inputs'
and outputs' budgets at FF.

Power by unit and by cell class at TT on the workload, 1,088.64 MHz (``scripts/power_table.py`` with
``--against`` the base's run), mW, estimates:

.. code-block:: text

   unit                                square    base
   sample loader                        0.216    0.232
   bank crossbar and queues             3.328    3.387
   SRAM read registers                  1.122    1.118
   pass sequencer                       0.273    0.260
   operand file                         1.328    1.379
   row engine                           2.615    2.584
   column engine                        3.742    3.597
   lane registers, rounding, transpose  3.670    3.791
   core glue                            0.252    0.298
   carrier unloader                     0.378    0.393
   SI unit                              0.655    0.679
   APB registers, crossings, resets     0.109    0.109
   status counters                      0.037    0.023
   through pipeline                     2.165    2.167
   spare cells                          0.580    0.581
   SRAMs and their clock buffers        6.438    6.420

   class                  cells square / base      mW square / base
   clock buffers          2,290 / 2,357            4.671 / 4.866
   clock gates            1,516 / 1,516            0.535 / 0.533
   flip-flops            16,801 / 16,801           6.995 / 6.980
   hold buffers           3,108 / 3,480            0.496 / 0.599
   repair buffers         6,950 / 7,669            2.642 / 2.892
   spare cells            1,218 / 1,204            0.221 / 0.218
   logic                 54,310 / 50,444           5.041 / 4.634
   SRAM macros                8 / 8                6.310 / 6.294

The square's shorter tree saves 0.19 mW of clock buffers and its hold and repair buffers 0.35 mW, while its
logic draws 0.41 mW more. The square's repair left 3,866 more logic cells than the base's; which paths
took them was not traced.

Spare cells: 1,218 in 85 clusters on the 16 um grid (base 1,204 in 84), every unit's farthest cell within
34.4 um of a cluster (base 30.0 um), by ``scripts/spare_table.py``.

Weak points: the through bus's input registers lead the port registers' mean at FF by only 0.5 ps, with no
setting that holds them there; the longest clock leaf net of the square is 277 um; hold padding is 108
buffers over review row B3.

Not run: the release runs, which run 36 takes; a rebuild of releases 1.0 to 1.6 from their commits.
