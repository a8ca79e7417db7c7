Run 36: release runs of release 1.7
===================================

``signoff run CONFIG --release`` ran in the clean clone of run 35 at /work's level beside the locked
files, so that the lock check applies, updated to commit b775def (documents and records only since run
35's commit), on run 35's layouts. The runs go two at a time (``make release_run_NAME``, the steps of
``make release-runs``), at fewer jobs than the Makefile's four where a sign-off run shared the machine.

.. code-block:: text

   release body_demod_square: 3918 s, exit 0
   SIGNOFF PASS body_demod_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release body_demod_128x64: 3633 s, exit 0
   SIGNOFF PASS body_demod_128x64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   figures: synth_cells=65789 die_area_um2=32141 setup_slack_ns=0.1126 hold_slack_ns=0.006374
            standard_cell_power_mw=20.6 exceptions=14 excepted_endpoints=407

The square's release run passed every check, the lock check and the record check against the rows that
run 35 wrote among them. The derivative's passed with the lock check and its record check against run
32's rows.

Not finished when this record was written: the release runs of ``signoff/body_demod.toml`` and
``signoff/body_demod_fast_grade.toml`` (three and five jobs). Release 1.7 is declared only once all four have passed.
