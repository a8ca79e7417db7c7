Run 04: whole sign-off on the frozen RTL, recorded
==================================================

The whole sign-off run, every check in both modes, on the routed layout of run 03 and the frozen RTL
(the element-loop rewrite changes no behaviour and no register name of the netlist), made with
``--record`` so that it wrote ``runs/signoff.csv``. It took 25 minutes on eight cores.

.. code-block:: text

   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row body_demod:record: remove the row
   SIGNOFF FAIL body_demod (not signed off): 28 passed; failed: record

Every check passed. The one failure is the pending row for ``record`` itself: the run wrote the figures
that the row was waiting for, so nothing failed under it, and a row under which nothing fails must be
removed. The row is removed and ``signoff/pending`` is empty. A whole run that ends in SIGNOFF PASS on
this state has not been made yet; until then the block is not signed off.

The figures equal those of run 03: setup +15.9 ps at SS in ``func`` and +52.0 ps in ``shift``, hold +8.7 ps
at FF, IR drop 0.77%, 56.1 mW, 109,701 placed cells, coverage 100% of lines and 98.3% of branches, mutants
93% and 90% caught.
