Run 22: release 1.3
===================

``signoff run signoff/body_demod.toml -D flow=build/r21 --release -j 8`` in the working tree at commit
0e4cfdf, on the layout that run 21 built from a clean checkout of commit f2538aa (build/r21 is a link to
that run's flow folder). Between the two commits only documents, run records and runs/signoff.csv
changed, the last with run 21's own figures. The release run compares the locked files with the lock,
the figures with runs/signoff.csv within 2%, and requires that nothing be open.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   figures: synth_cells=63260 die_area_um2=32361 power_mw=44.821 setup_slack_ns=0.016621
            hold_slack_ns=0.00327 exceptions=14 excepted_endpoints=429 standard_cell_power_mw=20.483
   SIGNOFF PASS body_demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 21's, so the record check passed with no difference. A clean clone of commit
0e4cfdf with an empty HOME passed ``.ci/run`` in 17 minutes beside this run.

Release 1.3 is the commit that adds this record. Its views are those of run 21 (``make handoff``, checked by
``make view-checks``), and its figures are in the README's table of targets and in runs 20 and 21.
