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

Every level passed its release bars on the signed-off layouts, with the
bench of ba5fa1c.

Release runs of 6f5b0ff
-----------------------

The bench of 6f5b0ff adds two checks to that of ba5fa1c. The release runs
were made again, one level at a time, on the layouts that the third
``make signoff`` from a fresh clone built (*make signoff from a fresh clone*),
in that clone, each into ``build/signoff/LEVEL.release``. A dry run of
``.ci/run`` shared the machine with the first two.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Mutants caught, all / control
     - Bench processor time (s)
   * - ``hqs_slice``
     - SIGNOFF PASS (release)
     - 29 passed, the lock and record checks among them (17 of 17)
     - 26 / 15
     - 44.8
   * - ``hqs_mcast``
     - SIGNOFF PASS (release)
     - 29 passed, the lock and record checks among them (17 of 17)
     - 28 / 16
     - 44.5
   * - ``hqs_top``
     - SIGNOFF PASS (release)
     - 30 passed, the lock, levels, die area goal and record checks (17 of
       17) among them; DRC on 126 of the die's 630 windows
     - 27 / 20
     - 41.9

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1535 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hqs_mcast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS  drc          3 of 3 items passed, 4360 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 passes its release bars at every level. The bench took 44.5
and 44.8 s of processor time in the partitions' runs, with the dry run of CI
beside them, and 41.9 s in the top's run, beside its own DRC and mutant
checks, against 30.2 to 33.3 s in the whole runs of the same clone. The
release bars passed either way, and the time stays an open item in the
README.

Release runs of release 1.1
---------------------------

The release runs of release 1.1 ran one level at a time on the ECO layouts of
b827230 (*ECO of release 1.1*), after the whole runs with
``--record`` that renewed ``runs/signoff.csv``, each into
``build/signoff/LEVEL.release``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Bench time (s)
   * - ``hqs_slice``
     - SIGNOFF PASS (release)
     - 30 passed, the frozen, lock and record checks among them (record
       17 of 17)
     - 48
   * - ``hqs_mcast``
     - SIGNOFF PASS (release)
     - 29 passed, the lock and record checks among them (record 17 of 17)
     - 41
   * - ``hqs_top``
     - SIGNOFF PASS (release)
     - 30 passed, the levels, die area goal and record checks among them
       (record 17 of 17); DRC on 126 of the die's 630 windows
     - 41

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 1359 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hqs_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ...
   PASS  mutants      2 of 2 items passed, 997 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hqs_mcast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS  drc          3 of 3 items passed, 3388 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 passes its release bars at every level on the ECO layouts, with
the frozen check at the slice. The bench took 41 to 48 s of processor time in
these runs, beside the runs' own checks, and the sign-off command noted it
over 40 s without failing it.
