Whole sign-off run of the multicast partition
=============================================

``signoff run signoff/hqs_mcast.toml`` ran on the routed multicast
partition with two enqueues per slot (RTL of commit e91e5bc, flow as in
45a7f6b). It is the partition's first whole run. Every layout, timing, power
and equivalence check passes, and the bench passes all eleven runs where the
partition stands in the top, the multicast run included:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  bench        15 of 16 items passed
           fail pending/run/test=multicast: nothing fails under the pending row hqs_*:bench:run/test=multicast: remove the row
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1 of 8414 compare points rest on 20000 random cycles (u_slot.stay)
   PASS  power        4 of 4 items passed
   FAIL  coverage     3 of 4 items passed
           fail pending/*: nothing fails under the pending row hqs_*:coverage: remove the row
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      22 of 23 items passed
           fail pending/*/test=multicast: nothing fails under the pending row hqs_*:gatesim:*/test=multicast: remove the row
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 56 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   OPEN  record       0 of 1 items passed
   figures: synth_cells=14984 die_area_um2=5415.4 core_area_um2=5257.2 cell_area_um2=2270.7
            power_mw=12.227 setup_slack_ns=0.11779 hold_slack_ns=0.014481
   SIGNOFF FAIL hqs_mcast (not signed off): 23 passed; failed: bench, coverage, gatesim; open: mutants, record

The three failures are pending rows that the run proved stale: the multicast
run and its gate-level runs now pass, and coverage reaches 99.1% of lines (458
of 462) and 99.1% of branches (218 of 220). The rows were removed after the run
(commit 583055a and the freeze). The uncovered lines are a ring node's orphan
flag and the write of ``MEM_DATA_HI`` in the multicast registers.

Mutants
-------

Over all modules, 26 of 30 mutants are caught, which meets the bar. In control
logic 12 of 20 are caught against a bar of 14. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - the hold bit of one group from one slice stuck, or the group compare of
       a hold message stuck at 0 (four mutants)
     - the multicast run holds only one group in eight, and a mutant on a
       group that no run holds changes nothing that the bench sees
   * - bit 2 of the decision mask stuck at 1
     - not found yet; the bench compares the mask of every multicast
       decision, so the runs may not decide a group without port 2
   * - ``MEM_CMD`` done in every phase of its slot
     - the ring node reads the result many cycles later, when the word is
       ready either way
   * - the ring node's orphan flag stuck at 0, its start condition inverted
     - the reset handshake run does not leave an access orphaned, and the
       address it loads is the same either way

These need better tests, listed in ``signoff/pending``. The run was not
recorded, since its pending rows were stale; the next whole run records it.

Second run, frozen RTL
----------------------

Run again with ``--record`` once the stale rows were gone, the partition
passes 26 checks, the bench, gate-level simulation and coverage among them.
The mutant check stays open with the same draw (12 of 20 in control logic),
and the record check failed only on its own pending row, since removed; the
figures are in ``runs/signoff.csv``.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row hqs_mcast:record: remove the row
   SIGNOFF FAIL hqs_mcast (not signed off): 26 passed; failed: record; open: mutants

Third run: SIGNOFF PASS
-----------------------

With the testbench of c96412c (twelve runs, the new ``holds`` run among them)
the partition's whole run passes every check, with ``--record``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hqs_mcast: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant check catches 28 of 30 over all modules and 16 of 20 in control
logic (an ``--only mutants`` run before it gave the same draw). Its survivors
are a bit of the decision word forced only in cycles without ``dec_load``,
which the top never samples, ``MEM_CMD`` done in every phase of its slot, which
ends in the same state a few cycles early, and the ring node's orphan flag,
whose window the ring timing never opens.

Fourth run: SIGNOFF PASS with the final testbench
-------------------------------------------------

At commit 5445421 (the sweeps added to the testbench, RTL and layout
unchanged) the whole run passes again, now with the record check judged
against ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hqs_mcast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The mutant check caught 28 of 30 and 16 of 20, as before.

Fifth and sixth runs, at the freeze outline
-------------------------------------------

The multicast partition was rebuilt at its freeze outline (70.416 x 78.84 um,
layout of 4fa27e9; its RTL did not change). The fifth run, on commit ebfa656,
passed 27 checks and failed only the goals check, on a pending row for the die
area that the new outline had made stale (``nothing fails under the pending
row hqs_mcast:goals:die_area_um2: remove the row``). With the row removed and
the testbench of the survivor tests, the sixth run on commit 3fa6e12
(``signoff run signoff/hqs_mcast.toml -j 12 --record``) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS hqs_mcast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (5445421)
     - Sixth run (3fa6e12)
   * - die area
     - 5,415.4 um2
     - 5,551.6 um2 (goal 5,496.1 to 5,607.1)
   * - setup and hold slack
     - +107.3 ps, +14.5 ps
     - +143.5 ps, +12.4 ps
   * - mutants caught, all modules and control logic
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.1%, 99.1%
     - 99.6%, 99.5%
   * - power, IR drop
     - 12.2 mW, 0.18%
     - 12.3 mW, 0.19% (an estimate: the SRAMs are 2 mW each)
