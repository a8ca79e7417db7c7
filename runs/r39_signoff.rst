Run 39: release 1.8's three layouts rebuilt with the APB response mend
======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone at commit 8264e68 (the response mend of commit
d9379c9 and its unit test) on 15 cores and 47 GB, with no step run again. It synthesized the base, built
the three layouts side by side from the mended RTL, and signed off and recorded all four configurations;
commit 2a7a59d holds the rows. No ECO or metal change was made, and none of release 1.7's layouts is kept.

.. image:: r39_units_square.jpg
   :width: 560
   :alt: routed square layout of release 1.8 by unit, SRAM pairs in the corners, operand file in the middle, the through pipeline's stages at the north and south edges

Steps and their times (build/signoff/times.txt):

.. code-block:: text

   synthesis: 58 s, exit 0
   base layout: 260 s, exit 0
   square layout: 261 s, exit 0
   128x64 layout: 272 s, exit 0
   128x64 views: 50 s, exit 0
   square views: 61 s, exit 0
   base views: 68 s, exit 0
   square sign-off: 2465 s, exit 0
   base sign-off: 2628 s, exit 0
   128x64 sign-off: 2412 s, exit 0
   fast_grade sign-off: 2435 s, exit 0
   base checks: 38 s, exit 0
   128x64 checks: 14 s, exit 0
   square checks: 20 s, exit 0

.. code-block:: text

   SIGNOFF PASS body_demod_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS body_demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS body_demod_128x64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS body_demod_fast_grade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures (base): synth_cells=64775 setup_slack_ns=0.016902 hold_slack_ns=0.002862 power_mw=44.605
                   standard_cell_power_mw=20.526 sram_workload_power_mw=6.3037 exceptions=14
                   excepted_endpoints=407 max_delays_ns=0.8
   checks passed (each layout): four-state reset in every release order on the RTL and the routed
   netlist with 0 unknown outputs, scan shift 16 of 16 chains, handshake, SLVT share, outline, SRAM power

DEFs, SHA-256: base 67ce7c430a21b9cf, derivative c40ddf5e23c06fbc, square 17a2f320ba238231.

Figures
-------

.. code-block:: text

   figure                   base 1,088.64 MHz    base 1,209.6 MHz   derivative           square
   setup func SS, TT, FF    +103.7 +232.2 +295.6 +11.8 +140.3 +203.7 +29.3 +210.3 +279.6 +105.0 +234.0 +299.1 ps
   hold SS, TT, FF          +14.4 +7.6 +2.9     +14.4 +7.6 +2.9    +18.8 +11.7 +3.5    +13.7 +12.5 +6.4 ps
   setup shift SS           +16.9                +16.9              +22.6                +41.3 ps
   standard cells, TT       20.53                22.76              20.40                20.74 mW (estimate)
   SRAMs, workload          6.30                 6.88               7.33                 6.31 mW (estimate)
   synthesized cells        64,775               64,775             64,080               64,775
   hold buffers             2,910                2,910              2,961                3,325

The base's and the square's worst ``shift`` setup path is the ``rst_apb_n`` bound of 800 ps through the
reset bypass (path report: 12.9 ps to ``registers.chan_count[1]`` in the base). In ``func`` the pin's two
paths have 739.6 and 743.5 ps of slack at SS in the base.

Mutant survivors are the kinds that the plan's section Mutant survivors explains: 20 and 96 on the base's
RTL, 16, 21, 96 and 97 on the derivative's. The response mend added no survivor.

Hold padding of the square
--------------------------

The square's padding is 3,325 buffers, 325 above review row B3's range, where release 1.7's square took
2,848. The path report accounts for it by class:

.. code-block:: text

   hold padding: 3325 buffers
      buffers   pins  class; mode and corner whose slack without the padding is least
         1501    361  clk_core input ports; func TT 1097, func SS 214, func FF 190
          579     52  clk_apb registers; func FF 579
          547     67  output ports; func FF 547
          341    257  scan shift paths; func FF 290, func SS 29, shift FF 19, func TT 3
          337     34  clk_apb input ports; func FF 321, func TT 16
           17     11  SRAM pins; func FF 17
            3      3  clk_core register to register; func FF 3

The rise is on the ``clk_core`` input ports, 1,501 buffers on 361 pins against 1,037 on 350 in release
1.7's square, about four a pin where that layout took about three. In release 1.7's square the slow corner
bound 1,013 of those buffers; here the typical corner binds 1,097, where the tree clocks the port
registers 213.2 ps after the edge against 210.8 ps in release 1.7's square. The square's sign-off passed
with it, and hold at FF is +6.4 ps. It was not repaired, since the range is the plan's budget and release
1.8 changes nothing but the mend. The base (2,910) and the derivative (2,961) are within the
range.
