Run 40: release runs of release 1.8
===================================

``make release-runs`` ran in run 39's clone at /work's level beside the locked files, so that the lock
check applies, updated to commit 2a7a59d (run 39's rows in runs/signoff.csv, nothing else since run 39's
layouts), on run 39's layouts. The four runs went two at a time at four jobs each.

.. code-block:: text

   release body_demod: 2285 s, exit 0
   release body_demod_fast_grade: 2417 s, exit 0
   release body_demod_128x64: 2317 s, exit 0
   release body_demod_square: 2301 s, exit 0

   SIGNOFF PASS body_demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS body_demod_fast_grade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS body_demod_128x64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS body_demod_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s       (base; 2 of 2 in the other three)
   PASS  record       21 of 21 items passed, 0 s     (base; 19 of 19 at 1,209.6 MHz, 21 of 21 in the others)
   figures: synth_cells=64775 die_area_um2=32361 setup_slack_ns=0.016902 hold_slack_ns=0.002862
            power_mw=44.605 exceptions=14 excepted_endpoints=407 max_delays_ns=0.8

Each release run passed every check with the lock check and its record check against the rows that run
39 wrote. Release 1.8 is declared on these layouts; the commits after 2a7a59d change documents and run
records only.
