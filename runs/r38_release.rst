Run 38: release runs of release 1.7
===================================

``make release-runs`` ran in run 37's clone at /work's level beside the locked files, so that the lock
check applies, updated to commit 18990d0 (run 37's rows in runs/signoff.csv, nothing else since run 37's
layouts), on run 37's layouts. The four runs went two at a time at four jobs each.

.. code-block:: text

   release body_demod_fast_grade: 2784 s, exit 0
   release body_demod: 2964 s, exit 0
   release body_demod_128x64: 2635 s, exit 0
   release body_demod_square: 2658 s, exit 0

   SIGNOFF PASS body_demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS body_demod_fast_grade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS body_demod_128x64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS body_demod_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s       (base; 2 of 2 in the other three)
   PASS  record       21 of 21 items passed, 0 s     (base; 19 of 19 at 1,209.6 MHz, 21 of 21 in the others)
   figures: synth_cells=64631 die_area_um2=32361 setup_slack_ns=0.025072 hold_slack_ns=0.002866
            standard_cell_power_mw=20.141 exceptions=14 excepted_endpoints=407 max_delays_ns=0.8

Each release run passed every check with the lock check and its record check against the rows that run
37 wrote. Release 1.7 is declared on these layouts; the commits after 18990d0 change documents and run
records only.
