Run 09: release 1.0
===================

``signoff run signoff/body_demod.toml -D flow=build/be10 --release -j 8`` on the layout that run 08
signed off, rebuilt at commit 923baf3. A release run judges the same checks with nothing left open and
compares the main figures with ``runs/signoff.csv``; the mutant score counts the design's own testbench,
which is the only one the project has. It took 33 minutes on eight cores.

.. code-block:: text

   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS body_demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 08's: setup +18.3 ps at SS, hold +9.3 ps at FF, 55.5 mW, IR drop 0.73%, 99,915
placed cells, coverage 100% of lines and 98.3% of branches, mutants 93% and 90% with the four survivors
that the plan argues (1, 13, 95 and 107 in this draw).

Hand-off views
--------------

``make handoff`` and ``make view-checks`` on the same layout:

.. code-block:: text

   outline: SIZE 239.76 BY 159.84, DIEAREA 239.76 by 159.84, 0 faults
   signal pins: 918 in the DEF, 918 in the LEF, shapes 918 equal and 0 inside the DEF's, 0 faults
   supply pins: VDD 22 and VSS 22 shapes, 44 equal and 0 inside the DEF's, 0 faults
   obstructions: M1 100.0%, ... M7 100.0% of the outline; also on LVTN LVTP RVTN RVTP SLVTN SLVTP, 0 faults
   SS clk_core insertion: mean arrival at the registers 288.9 ps, view's clock tree path 260.7 to 354.8 ps
   tolerance 2 ps, input slew 0 ps, output load 5 fF and the port's own capacitance
   0 faults

The first Liberty check failed every output group at every corner, 5,436 faults in all: the model's
clock-to-output arcs were 5% shorter than the flat timing late and 5% longer early (-46.0 ps at SS on
``apb_pready``), while its setup and hold arcs agreed within 0.07 ps. The model takes the constraints'
on-chip-variation derates into its setup and hold arcs and not into its clock-to-output arcs. The views
are now written from constraints without derates, as a chip derates a model's arcs itself, and the check
passes within 0.8 ps at every corner.

Pins that no timed path reaches, in the views as in the flat run: ``apb_pwdata[31:6]`` (no register reads
them), ``scan_en`` and ``test_mode`` (constant in ``func``), and ``scan_in[15]`` and ``scan_out[15]``,
whose paths pass the APB chain's scan gates, constant in ``func``.

Release 1.0 is commit a1e3bf9, which adds this record; its RTL, constraints and layout scripts are those of
run 08.
