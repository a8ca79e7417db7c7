Run 14: release 1.1
===================

``signoff run signoff/body_demod.toml -D flow=build/r13 --release -j 8`` on the layout that run 13 built and
signed off from a clean checkout of commit e19c5a6 (``build/r13`` is that checkout's flow folder). A release
run judges every check with nothing left open, compares the project with the locked files, and compares the
main figures with ``runs/signoff.csv``, which run 13 recorded. It took 22 minutes on eight cores.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS body_demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 13's: setup +20.5 ps at SS, hold +9.2 ps at FF, 49.9 mW, IR drop 0.69%, 72,930
synthesized and 89,647 placed cells, a body latency of 9,566 cycles (204 cycles inside the bound), coverage
100% of lines and 98.2% of branches, and mutants 96.7% and 95% with the two survivors that the plan argues
(19 and 96 in this draw).

Hand-off views
--------------

``make handoff`` and ``make view-checks`` ran inside run 13's ``make signoff`` on the same layout:

.. code-block:: text

   outline: SIZE 223.56 BY 149.04, DIEAREA 223.56 by 149.04, 0 faults
   signal pins: 918 in the DEF, 918 in the LEF, shapes 918 equal and 0 inside the DEF's, 0 faults
   supply pins: VDD 21 and VSS 21 shapes, 42 equal and 0 inside the DEF's, 0 faults
   SS clk_core insertion: mean arrival at the registers 280.2 ps, view's clock tree path 248.9 to 328.8 ps
   TT clk_core insertion: mean arrival at the registers 205.9 ps, view's clock tree path 182.6 to 246.6 ps
   FF clk_core insertion: mean arrival at the registers 163.7 ps, view's clock tree path 144.9 to 200.5 ps
   tolerance 2 ps, input slew 0 ps, output load 5 fF and the port's own capacitance
   0 faults

The integration notes give the new abstract and a table of its changes from release 1.0.

Versions
--------

The tools' versions are those of tools/README.rst, the same as for release 1.0, and the sign-off command is
version 1.6d. Later commits up to the release change only documents, the CI test list and the cell count
target's defaults and the floorplan check's tracing of scan chains through clock inverters, which CI found
stopping a chain at a repair inverter of the placed netlist; none changes the RTL, the constraints or the
layout scripts. Release 1.1 is commit 5c94d44, at which a clean clone passes CI.
