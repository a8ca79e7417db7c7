Run 15: release 1.2's base with spare cells and its metal-only fix, first whole sign-off of both
================================================================================================

``make signoff SIGNOFF_JOBS=8`` in the working tree at commit 2bb17a4 and the commits that followed it up
to 61a7bd0: synthesis of release 1.1's RTL, the base layout with spare cells to GDS, its views, path report,
sign-off run and checks; then ``make signoff-eco``, which applies the fix's patch to a copy of the sources,
synthesizes it, changes the routed base by ``eco/reset_order.tcl``, builds the fixed layout's views and
signs it off. The base's sign-off passed every check but the comparison with release 1.1's recorded
figures (wire length 2.4% lower), which run 16 renews. The fixed layout's run was made with ``--record``.

.. image:: r15_units.jpg
   :width: 600

The base layout by unit (``make unit-picture STAGE=6_final``): the spare clusters are the short navy
marks on the 16 um grid, in every unit and in the SRAM channels. The fixed layout looks the same.

Spare cells
-----------

93 clusters, 1,330 cells, 1.49% of the 89,245 placed cells, 156 um2. Utilization 60.6% with and 60.1%
without them; 52.0% at the start without them and 52.5% with them. Every cell lies within 31.1 um of a
cluster (the check allows 32 um). The tables, from ``scripts/spare_table.py`` on the final DEF:

.. code-block:: text

   AND2x2 93, AO22x1 93, AOI21x1 93, BUFx2 93, HB4xp67 24, INVx1 186, NAND2x1 93, NOR2x1 93,
   OAI21x1 93, SDFHx1 186, TIELOx1 283

   unit around the cluster            clusters  cells  flops on clk_core  flops on clk_apb
   lanes                                    61    854                122                 0
   bank crossbar and queues                  9    126                 18                 0
   operand file                              7     98                 14                 0
   SI unit                                   6     84                 12                 0
   no unit near (SRAM channel)               4     56                  8                 0
   carrier unloader                          3     42                  6                 0
   APB registers, crossings, resets          2     56                  0                 4
   sample loader                             1     14                  2                 0

No repair step touched them: the floorplan check finds all 93 clusters complete, fixed at their grid points
and tied off in the final DEF, and the structure, equivalence and crossing checks needed no entry for them.

Hold padding
------------

.. code-block:: text

   hold padding: 2603 buffers
      buffers   pins  class; mode and corner whose slack without the padding is least
         1023    352  clk_core input ports; func TT 759, func SS 243, func FF 21
          561     68  output ports; func FF 561
          505     36  clk_apb registers; func FF 505
          332     33  clk_apb input ports; func FF 332
          169     92  scan shift paths; func FF 139, shift FF 19, func SS 11
           13      7  clk_core register to register; func FF 13
   thru_in_data: 887 hold buffers on 288 bits; 265 bits with 3, 23 bits with 4

Run 13 put 5 or 6 buffers on each ``thru_in_data`` bit, and design review row E5 expected the repair
after global routing to estimate these misses about 40 ps worse than the extraction. Timed term by term
at FF on a bit of run 13 (``make path-report`` and the flow's own timer on its 4_cts and 5_1_grt
databases), the estimate was 3.6 ps from the extraction: 2.7 ps from the reference pin of the input
budget, chosen at the clock-tree stage, 1.1 ps from the clock trunks' wire estimate and 0.2 ps from the
data path. The bits started 33 ps short, and the repair left them 37 to 47 ps over, where its margin is
10 ps: with both corners in its session it kept slack in hand past the margin at every end that it
padded. Hold repair of the same database at the fast corner alone gave 4 buffers a bit, at the slow
corner alone 2, with both 5 to 7. Padding to the margin and no further (a hook before global routing,
and the same in the repair on extracted wires) gives 3 or 4 buffers a bit.

.. list-table:: Hold padding by class against run 13
   :header-rows: 1

   * - Class
     - Run 13
     - Run 15
   * - ``clk_core`` input ports (``thru_in_data``)
     - 1,890 (1,631)
     - 1,023 (887)
   * - output ports
     - 557
     - 561
   * - ``clk_apb`` registers
     - 553
     - 505
   * - ``clk_apb`` input ports
     - 289
     - 332
   * - scan shift paths
     - 250
     - 169
   * - ``clk_core`` register to register
     - 110
     - 13
   * - SRAM pins
     - 7
     - 0
   * - all
     - 3,656
     - 2,603

The total lies within the 1,500 to 3,000 cells of design review row B3. The worst hold slack fell from
+9.2 to +3.4 ps at FF, as padding to the margin leaves less in hand.

Base sign-off
-------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       18 of 19 items passed
           fail wire_length_um: 7.8457e+05, recorded as 8.0366e+05 (within 1.61e+04)
   SIGNOFF FAIL body_demod (not signed off): 28 passed; failed: record
   known miss of the base: UNKNOWN smp_ready from core cycle 5 after reset
   checks passed

The project's checks passed: SLVT share 16.10%, starting utilization 51.97%, SRAM power, four-state
reset in the orders ``apb_first`` and ``together`` on RTL and netlist, scan shift of all 16 chains, and
the base's known miss, the core-first order on the netlist with ``smp_ready`` unknown (design review R6).
The view checks passed, the LEF equal in outline and all 920 pins to release 1.1's.

.. list-table:: Release 1.2's base against release 1.1
   :header-rows: 1

   * - Figure
     - Run 13 (release 1.1)
     - Run 15 (release 1.2 base)
   * - synthesized cells
     - 72,930
     - 72,930
   * - placed cells
     - 89,647
     - 89,245, of which 1,330 spare
   * - utilization, start and final
     - 52.0%, 60.7%
     - 52.0% (52.5% with spares), 60.6% (60.1% without spares)
   * - setup at SS, ``func``
     - +20.5 ps
     - +23.2 ps
   * - hold at SS, TT, FF
     - +17.9, +13.7, +9.2 ps
     - +14.1, +8.4, +3.4 ps
   * - setup in ``shift`` at SS
     - +695.4 ps
     - +681.4 ps
   * - hold buffers
     - 3,656
     - 2,603
   * - power at TT, workload
     - 49.9 mW (SRAMs 24.4, estimate)
     - 50.5 mW (SRAMs 24.3, estimate)
   * - static IR drop on VDD
     - 0.69%
     - 0.64%
   * - wire length
     - 803,655 um
     - 784,573 um
   * - SLVT share
     - 17.3%
     - 16.1%

Worst setup path at SS (project's timing, +16.4 ps): ``core.lanes.column_value[4][20]`` to the column
engine's ``stage_b.operand[5][20]``, then the row engine's 3-point column and W9 products, as in release
1.1. Worst hold at FF: ``scan_in[14]`` to a scan input of the column engine, +3.4 ps at sign-off.

The fix
-------

The change stage took 9 seconds at eight threads. It chose the free core-clocked cluster nearest the
handshake's synchronized request, ``spare_00_05`` (14.4 um away), moved the pin's input buffer from the
end of the base's hold padding to the pin, and routed 15 nets again with no router violation:

.. code-block:: text

   eco: core reset taken from net11140
   eco: cluster spare_00_05, 14.4 um from the synchronized request
   eco: 1 loads of the padded net20502 moved to rst_apb_n, 21 hold cells left idle
   eco: 2 loads of control_crossing._010_ now read the held request
   [INFO DRT-0199]   Number of violations = 0.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   figures: cells_added=0 cells_moved=0 cells_resized=0 cells_removed=0 nets_rerouted=15
   SIGNOFF PASS body_demod_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks passed

The frozen check found the base layers (cells and fill in their places), the clock tree, the pins, their
order and the outline unchanged. The equivalence check proved the fixed netlist against the synthesis of
the patched RTL (72,971 cells), and the rtl check against the patched RTL. The locked bench passed on the
fixed netlist from three random starts and from all ones. The crossing check takes the new path as a
two-stage synchronizer into ``spare_00_05_flop0``, the pin's path into ``apb_reset.rst_first`` under its
own entry, and 40 paths through the test-mode reset bypass, which synthesis merged into the APB flops' and
clock gates' reset logic, under a third (design review E1). The project's checks passed on the fixed
netlist in all three release orders, ``core_first`` included, with no unknown control output, and the
handshake unit test passed. The view checks passed, the LEF equal to the base's; the Liberty arc of
``rst_apb_n`` against ``clk_apb`` is stricter than the flat timing by up to 1,227 ps, because the view
keeps the bypass paths that the constraints declare false.

Timing barely moved: setup +23.2 ps at SS, hold +14.2, +8.4 and +3.5 ps. The worst setup path in
``shift`` is now the pin's own, 91.7 ps at SS, from ``rst_apb_n`` through the 21 idle hold buffers, whose
last output the timer takes as a path end under the 900 ps bound. The pin's paths into the two
synchronizers arrive at 74 ps (``apb_reset.rst_first``) and 51 ps (the new first stage) at SS.

Not checked
-----------

The lock comparison ran in the working tree. Power and IR drop rest on the typical-only SRAM view and are
estimates. The crossing entries taken on their reason are not verified by the command: the bypass paths
rest on ``test_mode`` = 0, and the first stage of the APB reset synchronizer also times ``apb_pready``.
