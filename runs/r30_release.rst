Run 30: release 1.5, the derivative and release 1.4 by the release run
=======================================================================

``signoff run signoff/body_demod.toml -D flow=build/r29 --release -j 8``, then the same with
``signoff/body_demod_fast_grade.toml``, and ``signoff run signoff/body_demod_128x64.toml -D flow=build/r29d
--release -j 8``, one at a time, in the working tree at commit 85a9315, on the two layouts that run 29
built from a clean checkout of commit 7a49efe (build/r29 and build/r29d are links to that run's flow
folders). Between the two commits only run records and runs/signoff.csv changed, the last with run 29's
figures. Each release run compares the locked files with the lock, the figures with runs/signoff.csv
within 2%, and requires that nothing be open; signoff/pending is empty.

.. code-block:: text

   signoff run signoff/body_demod.toml --release (release 1.4, 1,088.64 MHz)
   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   figures: synth_cells=66480 power_mw=45.371 setup_slack_ns=0.1067 hold_slack_ns=0.003931
            exceptions=14 excepted_endpoints=407 standard_cell_power_mw=21.021
   SIGNOFF PASS body_demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/body_demod_fast_grade.toml --release (release 1.4, 1,209.6 MHz)
   PASS  lock         2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=66480 power_mw=50.208 period_ns=0.82672 setup_slack_ns=0.014842
            hold_slack_ns=0.003931 exceptions=14 excepted_endpoints=407
   SIGNOFF PASS body_demod_fast_grade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/body_demod_128x64.toml --release (release 1.5, the derivative, 1,088.64 MHz)
   PASS  lock         2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   figures: synth_cells=63784 cell_area_um2=13445 power_mw=68.646 period_ns=0.91858
            setup_slack_ns=0.024483 hold_slack_ns=0.002994 exceptions=14 excepted_endpoints=407
            standard_cell_power_mw=20.128 sram_workload_power_mw=7.3346
   SIGNOFF PASS body_demod_128x64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the three runs equals the recorded one, so the record checks passed with no difference,
and release 1.4's recorded rows were left as runs 25 and 29 wrote them. The lock check compares the 31
locked files and the pending list in each configuration; the third item, that a locked limits file of the
configuration's name is included, applies only to ``body_demod``. The derivative includes the
specification's locked limits unchanged; the faster grade's limits are the project's own file.

Release 1.5 is the commit that adds this record, f19ff27. The derivative's views are those of run 29
(``make LAYOUT=128x64 handoff``, checked by ``make LAYOUT=128x64 view-checks``), and its figures are in
the README's table of targets and in runs 28 and 29. Release 1.4 stays commit b3b469d; these runs sign
its layout off again from release 1.5's files.
