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
   * - ``hqs_top``
     - ba5fa1c
     - SIGNOFF PASS (release)
     - 30 passed, the levels check, the die area goal and the record check
       (17 of 17) among them; DRC on 126 of the die's 630 windows

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hqs_mcast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS  drc          3 of 3 items passed
   PASS  levels       2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every level passes its release bars on the signed-off layouts. What release
1.0 still needs is the run of ``make signoff`` and ``make handoff`` from a
fresh clone with an empty build folder, to the same verdicts and figures.
