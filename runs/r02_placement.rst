Run 02: first placements
========================

The flow through detailed placement (``make place``): synthesis, the 3:2 floorplan from 52% utilization,
the SRAM pairs in the core's corners, pins by interface side, the power grid, scan swap and stitching, global
and detailed placement. Timing is read at the slow corner in ``func`` with the constraints read again,
placement parasitics, ideal clocks and the stated uncertainties (``flow/check_stage.tcl``).

.. image:: r02_placement.jpg
   :width: 600

Placement d, drawn by ``make run-picture``: the SRAM pairs in the core's corners with their channels
kept free, the logic in the cross between them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement
     - RTL
     - Instances
     - Die (um)
     - WNS (ps)
     - TNS (ps)
   * - a
     - first complete RTL, L = 4
     - 121,762
     - 255.96 x 170.64
     - -23.6
     - -438
   * - b
     - L = 2, kernels with one stage per product
     - 95,211
     - 233.28 x 155.52
     - -73.3
     - -92
   * - c
     - as b, twiddle coefficients registered
     - 94,159
     - 233.28 x 155.52
     - -70.4
     - -12,295
   * - d
     - as c, long products split into two stages
     - 101,655
     - 233.28 x 155.52
     - -42.1
     - -495

Placement a was larger than the 100,000-cell ceiling allows and led to the area work of run 01.

In b the worst path ran from the column-index register through the W27 coefficient table into the twiddle
multiplier (about 890 ps of logic). The twiddle now takes its column one cycle ahead of the data and holds
its coefficients in registers.

In c the worst paths are the single-stage products with their sums inside the kernels:

.. code-block:: text

   Startpoint: core.lanes.g_pass2_column[1].g_twiddle[2].rotate.y_re[0]$_DFF_P_
   Endpoint: core.lanes.g_pass2_column[1].column_dft3.sin_re[10]$_DFF_P_
     916.64   data arrival time
     846.24   data required time
     -70.41   slack (VIOLATED)
   core.lanes.row_dft9.g_row[2].u_dft3.X_re[20] -> core.lanes.row_dft9.turned_re[2][1][17]   -64.23
   core.lanes.row_dft9.turned_re[2][1][1] -> core.lanes.row_dft9.g_column[1].u_dft3.sin_re[18] -63.30
   core.lanes.g_pass2_column[1].g_twiddle[1].rotate.sin_coef[9] -> ...rotate.sin_im[19]        -62.83

The product and its rounded sum end in a ripple carry chain (about 18 MAJ stages) that the synthesis
estimate had put within 650 ps. In d the products by coefficients wider than 8 bits are split into two
coefficient halves with the rounding and sums in the next stage, the 9-point kernel's inner twiddles take
two stages and the 5-point kernel registers its operands, so that every stage synthesizes within 500 ps.
That costs 2,010 flops (90,154 synthesized cells) and two cycles a body, and leaves the schedule tables
unchanged. The worst path of d is a weak cell driving a long wire from a column register into a twiddle
half product (134 ps of cell and wire delay and 72 ps of setup from a 190 ps slew), within 5% of the
period; the next are -20.7, -19.2 and -18.2 ps, and every other endpoint is within 13 ps.

Checks on placement c
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan rules (``scripts/check_floorplan.py``)
     - pass: 57.1% utilization, 16 chains (15 of 1,144 or 1,145 flops on ``clk_core``, one of 144 on ``clk_apb``)
   * - SLVT share (``make check-slvt``)
     - 13.9% of cells, limit 32%
   * - Outline (``make check-outline``)
     - 233.28 x 155.52 um, 3:2, 52.6% starting utilization
   * - Scan shift (``make check-scan``)
     - every chain shifts after exactly its length
   * - Equivalence of the placed netlist with the RTL
     - proved, in two steps (RTL to synthesized, synthesized to placed)

Not run: clock tree, routing, hold, IR drop, DRC and LVS.
