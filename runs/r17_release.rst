Run 17: release run of release 1.2's fix, SIGNOFF PASS
======================================================

``signoff run signoff/body_demod_eco.toml -D flow=build/r16 -D eco=build/r16eco --release -j 8`` in the
working tree at commit 141d675, on the layouts and fixed sources that run 16 built from a clean checkout
(build/r16 and build/r16eco lead to that run's build folder). The fixed sources there equal the working
tree's, file by file. The release bars leave nothing open: the lock is compared, and the figures must lie
within 2% of those that run 16 recorded.

.. code-block:: text

   PASS  lock         2 of 2 items passed
           lock files 0 of 31 locked files are missing or changed
   PASS  frozen       5 of 5 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
           cells_added 0, cells_moved 0, cells_resized 0 (at most 0 each)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS body_demod_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 23 minutes. Its figures equal run 16's: setup +23.2 ps at SS, hold +3.5 ps at FF, 50.5 mW
(estimate), 72,971 synthesized cells of the fixed RTL, 18 timing exceptions.

Not checked
-----------

The release run judges the fix's configuration; the base's configuration passed in run 16 without the
lock comparison and in run 15 with it, where it failed only the comparison with release 1.1's figures.
Power and IR drop rest on the typical-only SRAM view and are estimates.
