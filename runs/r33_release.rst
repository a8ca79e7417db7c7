Run 33: release 1.6 by the release run
======================================

``signoff run signoff/body_demod.toml --release``, the same with ``signoff/body_demod_fast_grade.toml``
and with ``signoff/body_demod_128x64.toml`` ran one after the other in the clean clone of run 32, updated to
commit ef47eb9, on run 32's layouts. Each ended in SIGNOFF PASS with 28 checks, the record among them: every
main figure lies within 2% of the rows that run 32 wrote into runs/signoff.csv. Release 1.6 is commit
ef47eb9 (runs 32 and 33).

.. code-block:: text

   SIGNOFF PASS body_demod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS body_demod_fast_grade: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS body_demod_128x64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not run: a rebuild of releases 1.0 to 1.5 from their commits.
