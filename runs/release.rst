Release runs
============

The release run of the sign-off command (``signoff run signoff/LEVEL.toml
--release``) holds every check to its release bar, with nothing open: no
pending row may stand, and the record check compares the main figures with
``runs/signoff.csv``. It ran on the signed-off layouts, one level at a time,
each into a folder of its own (``build/signoff/LEVEL.release``), so that the
whole runs that the top's levels check reads stay as they were.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Checks
   * - ``hqs_mcast``
     - c096896
     - SIGNOFF PASS (release)
     - 29 passed, the record check among them (17 of 17 figures within
       their bounds)
   * - ``hqs_slice``
     - ba5fa1c
     - SIGNOFF PASS (release)
     - 29 passed, the record check among them (17 of 17)

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hqs_mcast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run had not ended when this record was written.
