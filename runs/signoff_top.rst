Whole sign-off run of the top
=============================

``signoff run signoff/hqs_top.toml`` ran on the routed top, made with
the flow as it stood between commits 048fb0e and e4b8246, whose last changes
landed in e4b8246 (the top routed with 0 router markers, +17.0 ps of
setup at SS and +12.6 ps of hold at FF in the flow's report), with the routed
partitions as hardened blocks. The run had not finished its DRC check (119
windows of the die) when the run was stopped, so it has no verdict. The checks
that had ended:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  placement    4 of 4 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row hqs_top:slack: remove the row
   PASS  corners      11 of 11 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row hqs_top:routing: remove the row
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 1 cells differ between the GDS and the database: hqs_mcast is not drawn as in its library
   FAIL  crossings    7 of 8 items passed
           fail unlisted/func: 10 crossings with no [[crossing]] entry: ring_rst_n (asynchronous)
           to u_slice3.ring_rst_n (ring_clk), rst_n (asynchronous) to u_slice3.rst_n (clk)
   OPEN  bench        14 of 15 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       11 of 11 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   OPEN  gatesim      20 of 22 items passed
   OPEN  mutants      0 of 1 items passed

Every timing item passes: setup and hold in both modes at every corner, and
the external port budgets of the specification (500 ps on the enqueue lanes,
560 ps on the credits, 625 ps on the decisions, 4 ns on the ring). The top's
own registers sit at 395 to 419 ps from the clock pin at SS. The slack and
routing failures are pending rows that no longer fail, which the list has
since dropped.

The LVS failure is ours: the multicast partition was routed again while the
run read the top, so the top's database holds the view of the earlier
multicast layout. The top has to be rebuilt on the final partition views.
The crossings failure was the raw reset pins entering each partition, which
each partition synchronizes itself; the top's configuration lists them since
commit b184c49, and no run has judged that entry yet. The bench, gatesim and
mutants items are the multicast run of the testbench, listed as open.

The partitions' own timing inside them is not part of this run: the top is
timed with their views. Flat timing across the hierarchy is the next step.

Second run, layouts of 45a7f6b
------------------------------

The top was rebuilt on the final views of both partitions (the multicast
partition with two enqueues per slot, RTL frozen at e91e5bc) and run whole
again, with ``--record``. The verdict is SIGNOFF OPEN with 27 checks passed;
the run took 64 minutes on 8 cores, of which the DRC deck took most (123 of
the die's 612 windows).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 56.667 % (at least 85), 17 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 2 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=56983 cell_area_um2=3084.7 power_mw=181.75
            setup_slack_ns=0.027024 hold_slack_ns=0.012302
   SIGNOFF OPEN hqs_top (not signed off): 27 passed; open: mutants, levels

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (top's own paths, partitions by their views)
     - +27.0 ps
   * - hold slack, worst
     - +12.3 ps
   * - coverage, whole RTL
     - 98.9% of lines (1,286 of 1,300), 98.1% of branches (573 of 584)
   * - power (workload run, TT), each partition with its own run's figure
     - 181.7 mW
   * - static IR drop, supplies at the top's M9 pins
     - 1.78% VDD, 1.86% VSS (limit 2%), worst in ``u_slice0`` and ``u_slice1``
   * - mutants, control logic
     - 15 of 20 (bar 14)
   * - mutants, all modules
     - 17 of 30 (bar 26)

The crossings entry for the partitions' raw reset pins, added after the first
run, is accepted. The levels check needs each partition's own whole run to
pass on the same RTL, and neither has yet. The mutants that survive over all
modules sit mostly in one instance of the slices' per-queue and per-ONU logic
that no run reaches, in the multicast hold bits and in the ring nodes; better
runs of the testbench are the open work for them. The IR figure is read with
ideal supplies at the top's pins, and it is within 0.2 points of the limit, so
a real bump map needs checking before tape-out.


Third run, at the freeze outline: SIGNOFF PASS
----------------------------------------------

The top was rebuilt at its freeze die (341.712 x 170.64 um) with the M8 and M9
straps for the bump-fed IR check (``runs/ir_bumps.rst``) and, last, on the
final slice views (layout of 9eb1334). Both partitions had passed whole runs
of their own first (``runs/signoff_slice.rst``, ``runs/signoff_mcast.rst``).
``signoff run signoff/hqs_top.toml -j 12 --record`` on commit 90c2ec3 passed
every check that applies, the levels check and the die area goal among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  levels       2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS hqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (45a7f6b)
     - Third run (90c2ec3)
   * - die area
     - 56,983.2 um2
     - 58,309.7 um2 (goal 57,726.6 to 58,892.8)
   * - setup and hold slack (top's paths, partitions by their views)
     - +27.0 ps, +12.3 ps
     - +26.0 ps, +12.0 ps
   * - coverage of the whole RTL, lines and branches
     - 98.9%, 98.1%
     - 99.1%, 98.3%
   * - mutants, all modules and control logic
     - 17 of 30, 15 of 20
     - 27 of 30, 20 of 20
   * - power (workload run, TT), each partition at its own run's figure
     - 181.7 mW
     - 181.6 mW
   * - static IR drop
     - 1.78% VDD, 1.86% VSS, every M9 pin ideal
     - 1.00% VDD, 1.16% VSS, from the bumps
   * - DRC, routing
     - 0 markers in 123 of 612 windows, 0 router markers
     - 0 markers in 126 of 630 windows, 0 router markers

The DRC check samples a fifth of the die's windows, drawn by its seed; the
windows it did not draw were not checked in this run. The run took 58
minutes, 56 of them in DRC, while a CI dry run shared the machine.
