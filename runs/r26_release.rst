Run 26: release 1.4 at both speed grades
========================================

``signoff run signoff/body_demod.toml -D flow=build/r25 --release -j 8`` and then the same with
``signoff/body_demod_fast_grade.toml``, in the working tree at commit 81741d6, on the layout that run 25
built from a clean checkout of commit 2189257 (build/r25 is a link to that run's flow folder). Between the
two commits only documents, run records and runs/signoff.csv changed, the last with run 25's own figures
for both configurations. Each release run compares the locked files with the lock, the figures with
runs/signoff.csv within 2%, and requires that nothing be open.

.. code-block:: text

   signoff run signoff/body_demod.toml --release (1,088.64 MHz)
   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   figures: synth_cells=66480 power_mw=45.371 setup_slack_ns=0.1067 hold_slack_ns=0.003931
            exceptions=14 excepted_endpoints=407 standard_cell_power_mw=21.021
   SIGNOFF PASS body_demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/body_demod_fast_grade.toml --release (1,209.6 MHz)
   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=66480 power_mw=50.208 period_ns=0.82672 setup_slack_ns=0.014842
            hold_slack_ns=0.003931 exceptions=14 excepted_endpoints=407
   SIGNOFF PASS body_demod_fast_grade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 25's, so both record checks passed with no difference. The faster grade's lock
check has two items, since its limits are the project's own file and not a locked one; the
specification's has three. A clean clone of commit 2189257, whose sources these runs keep, passed
``.ci/run`` with an empty HOME in 20 minutes.

Release 1.4 is the commit that adds this record. Its views are those of run 25 (``make handoff``, checked
by ``make view-checks``), and its figures are in the README's table of targets and in runs 24 and 25.
