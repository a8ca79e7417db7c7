Run 28: the 128 x 64 derivative, whole sign-off in the working tree
===================================================================

``signoff run signoff/body_demod_128x64.toml -D flow=build/flow_128x64`` ran every check on run 27's
layout of the derivative, at commit 69ca2e3, with its views, their checks, the path report and the
project's checks (``make LAYOUT=128x64 view-checks path-report`` and the checks of
``scripts/checks.mk`` with the derivative's settings). Every check passed but ``record``, which has no
row for the new configuration yet; the clean checkout's run (``make signoff SIGNOFF_ARGS=--record``)
writes it.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for body_demod_128x64: run once with --record, and commit it
   SIGNOFF FAIL body_demod_128x64 (not signed off): 28 passed; failed: record

The views' checks passed with one waived arc: the timing model gives ``car_ready``'s falling setup
4.5 ps below the flat timing at SS (2.2 ps at TT), because it misses the path into the unloader's fill
count through a full adder's sum output, a non-unate arc, and takes the next register's requirement. The
flat requirement is +1.1 ps against a port budget that leaves the pin over 300 ps, so the waiver
(``LAYOUT_VIEW_WAIVERS`` in ``flow/flow.mk``, at most 6 ps) is listed in the integration notes and
costs the chip nothing. The abstract's pins are release 1.4's byte for byte.

Against release 1.4 at 1,088.64 MHz
-----------------------------------

Release 1.4's column comes from run 24 (its specification configuration, the same layout as runs 25 and
26). Power is at TT on the locked workload; SRAM figures rest on the typical-only view (estimates).

.. code-block:: text

                                          derivative (run 28)      release 1.4 (run 24)
   setup, func, SS / TT / FF              +24.5 / +184.7 / +266.4   +106.7 / +242.4 / +298.1 ps
   hold, both modes, SS / TT / FF         +18.0 / +9.8 / +3.0       +11.4 / +8.5 / +3.9 ps
   setup, shift, SS                       +292.5 ps                 +311.0 ps
   standard cells                         20.128 mW                 21.021 mW
   SRAMs, own workload power              7.335 mW (16 macros)      24.350 mW (8 macros)
   SRAMs in the drop analysis             48.519 mW (+2.574 each)   24.350 mW
   total on the workload                  27.462 mW                 45.371 mW
   static IR drop, worst rail             0.98% (6.8 mV)            0.61% (4.3 mV)
   synthesized cells                      63,784                    66,480
   placed cells                           83,739                    86,646
   utilization, final                     62.8%                     62.9%
   starting utilization                   52.2%                     52.5%
   SLVT share                             14.4%                     14.0%
   hold buffers                           3,598                     3,089
   exceptions, excepted endpoints         14, 407                   14, 407
   port skew                              51.6 ps                   35.4 ps
   body latency, interval                 9,566, 9,568 cycles       9,566, 9,568 cycles
   mutants caught, all and control        93.3%, 90%                96.7%, 95%

Setup at 918.58 ps has 24.5 ps at SS against release 1.4's 106.7 ps, since release 1.4's layout was
built at the faster grade's 826.72 ps and the derivative at 918.58 ps; the worst paths are the column
engine's stage-B sums and the row engine's 7-point kernel, as in release 1.4. The drop is higher
because the drop analysis charges each of the 16 SRAMs 3 mW, 48 mW in all against 24 mW.

Power by unit and cell class (``make power-table POWER_RUN=build/signoff/body_demod_128x64
POWER_NETLIST=build/flow_128x64/results/asap7/body_demod/base/6_final.v POWER_AGAINST='build/signoff/
body_demod build/flow/results/asap7/body_demod/base/6_final.v'``), mW:

.. code-block:: text

   unit                              derivative   release 1.4
   bank crossbar and queues              3.617        3.222
   SRAM read registers                   1.060        1.350
   operand file                          1.300        1.737
   row engine                            2.465        2.586
   column engine                         3.561        3.679
   lane registers, rounding, transpose   3.663        3.660
   through pipeline                      2.007        2.028
   other units                           2.464        2.612
   SRAMs and their clock buffers         7.363       24.498

   class                             derivative   release 1.4
   clock buffers                         4.453        4.758
   clock gates (1,524 and 1,508)         0.548        0.527
   flip-flops                            6.977        7.261
   hold buffers                          0.469        0.457
   repair buffers                        2.599        2.974
   logic                                 4.865        4.825
   SRAM macros                           7.335       24.350

The crossbar's 0.395 mW more holds the 512 read selects, the 16 macro gates and the select registers.
The 512 read registers draw 1.060 mW against 1.350 mW: with their clocks stopped the macros hold their
read data, while the locked model of release 1.4's free-running macros drives unknown data after every
idle edge, which the power run turns into toggles (review P4). That 0.290 mW is not counted as a gain:
with it added back the standard cells draw 20.418 mW, still under the 22.3 mW goal. The rest of the
difference is the slower clock the derivative was built at (fewer and smaller repair buffers, operand file
and engines).

Hold padding by class
---------------------

.. code-block:: text

   buffers   pins  class (run 28)                        run 24
       970    361  clk_core input ports                    983
       638    405  scan shift paths                        565
       633     50  clk_apb registers                       647
       553     67  output ports                            557
       460    392  clk_core register to register            53
       344     36  clk_apb input ports                     284
         0      0  SRAM pins                                 0
     3,598         all                                   3,089

The padding is 598 buffers above review row B3's 3,000. The register-to-register class grew by 407, on
paths into the body store's registers: 193 pins of ``bank_data`` from ``loader.load_data`` and 90 of
``queue_data`` and ``queue_address`` from the lanes. The sixteen macro gates hang on the store's tree
root with wires to all four corners, so the store's registers are clocked about 40 ps after the port
registers at SS (356 against 310 ps; release 1.4: 320 against 301 ps), and the paths into them need that
much more at FF. Moving the gates to the tap freed the root but lost the SRAM lead (run 27). The SRAM-pin
class stays empty.

SRAM clocks
-----------

.. code-block:: text

   SRAM clock pins (path report)   SS                 TT                FF
   lead over the bank registers    46.5 to 56.3 ps    37.0 to 44.5 ps   32.5 to 39.1 ps
   transition at the pin           63.1 to 63.9 ps    41.9 to 42.4 ps   30.7 to 30.8 ps

The sign-off clocks and electrical checks passed on the sixteen pins (the clock-slew limit of 60 ps holds
at TT). Gating slack on the sixteen macro enables is +254.1 ps after the tree (run 27).

Mutants
-------

The draw on the derivative's RTL left four survivors against the locked bench, two of them in the bank
wrapper: a macro gate's enable stuck at 1 (survivor 16) and the select register loaded whenever the bank
does not write (survivor 96). Neither changes the read data that the store samples, since the macro's
chip enable still guards the access and the select is used only in the cycle after a read; both are
refused by the bank unit test (``tests/units/run_bank.sh``: its clock check and its select assertion),
which the sign-off draw does not run. The other two are release 1.4's known survivors.

Not run here: the release bars (``--release``, run 30) and the record (run 29).
