Whole sign-off run of the routed slice
======================================

``signoff run signoff/hqs_slice.toml`` (signoff 1.6d) ran on the routed
slice of commit 048fb0e. The testbench files were those of the working tree
while the lane record was being reworked, between commits e507a7c and
227f5cd, so the bench figures are those of that state. The verdict was SIGNOFF FAIL, with
22 checks passed, three failed (bench, gatesim, electrical) and three open
(coverage, mutants, record).

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 10 pins over; worst rebuffer77/A 0.371 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  bench        14 of 23 items passed
           fail run/test=multicast: multicast lane gave 467 decisions in 2000 cycles
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      20 of 22 items passed
           fail synth/test=multicast, final/test=multicast (the same check)
   PASS  drc          3 of 3 items passed

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - +63.7 ps
   * - hold slack, func FF
     - +12.4 ps
   * - clock latency at SS (clock pin to registers, mean)
     - 203 ps
   * - clock skew (registers)
     - 46 ps
   * - clock-pin slew
     - 33 ps
   * - placed cells
     - 27,581
   * - power (workload run, TT)
     - 41.2 mW, of which 34.4 mW is the SRAMs' 2 mW estimate each
   * - static IR drop
     - 0.63% (limit 1% in a partition)
   * - router violations, DRC violations
     - 0, 0
   * - decision rate, latency (bench)
     - 400 M/s, 12 cycles

The bench and gatesim failures are the one multicast run, which failed on
the RTL and on both netlists alike. The other ten runs passed on the RTL, on
the synthesized netlist and on the final netlist from three random starts and
from all ones. The electrical failure is ten pins of the placement's repair
buffers whose slew is 0.371 ns against the kit's 0.32 ns limit at SS; the
flow's repair runs at its own slew margin and did not reach these. Power and
IR drop rest on the SRAMs' 2 mW estimate and their typical-only views, so
they are estimates.

The mutants check is open because the testbench does not pass yet, and
coverage is open until RTL freeze.

Second run, layout of e4b8246
-----------------------------

A second whole run on the slice routed with the flow of e4b8246, with the
testbench and RTL of e1c646c (one enqueue per multicast slot), gave SIGNOFF
OPEN with 23 checks passed. The slews of the first run are gone (electrical
13 of 13), and every layout, timing, equivalence and power check passes again:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   OPEN  bench        14 of 15 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      20 of 22 items passed
   OPEN  record       0 of 1 items passed
   figures: setup_slack_ns=0.06466 hold_slack_ns=0.013629 power_mw=41.159 ir_drop_pct=0.627

The open items were all the multicast run, which then failed (467 of 500
slots): coverage and mutants need every run to pass before they give figures.
The multicast change that mended it (e91e5bc) does not touch the slice, so its
layout stands; the next whole run of the slice judges its coverage and
mutants with the frozen RTL.


Third run, frozen RTL
---------------------

With the RTL frozen at e91e5bc and the layout unchanged (the multicast change
does not touch the slice), a whole run with ``--record`` gave 26 checks
passed, the bench, gate-level simulation (22 of 22) and coverage (98.8% of
lines, 98.3% of branches) among them. The mutant check stays open (17 of 30
over all modules, bar 26; 11 of 20 in control logic, bar 14). The record
check failed only on its own pending row, which the run made stale and which
was then removed; the figures are in ``runs/signoff.csv``.

.. code-block:: text

   OPEN  mutants      0 of 2 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row hqs_slice:record: remove the row
   SIGNOFF FAIL hqs_slice (not signed off): 26 passed; failed: record; open: mutants


Fourth run, at the freeze outline: SIGNOFF PASS
-----------------------------------------------

The slice was rebuilt at its freeze outline (123.552 x 78.84 um), with the two
ONU shaper fixes of a5a9229 and 12 ps of routed hold margin (layout of
634b1cd), and the testbench gained the checks for the mutant survivors
(``runs/mutants.rst``). ``signoff run signoff/hqs_slice.toml -j 12 --record``
on commit 1e8f938 passed every check that applies:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (e91e5bc)
     - Fourth run (1e8f938)
   * - die area
     - 9,502.4 um2
     - 9,740.8 um2 (goal 9,643.4 to 9,838.2)
   * - setup and hold slack
     - +64.7 ps, +13.6 ps
     - +41.0 ps, +17.3 ps
   * - mutants caught, all modules and control logic
     - 17 of 30, 11 of 20
     - 26 of 30, 14 of 20
   * - coverage, lines and branches
     - 98.8%, 98.3%
     - 98.8%, 98.3%
   * - power, IR drop
     - 41.2 mW, 0.63%
     - 41.3 mW, 0.58% (an estimate: the SRAMs are 2 mW each)

The record check is not applicable because the run wrote its figures to
``runs/signoff.csv``. The worst setup path runs from a port shaper's token
count into the port select, which the RTL change did not touch; the flow's own
figure moved from +71.8 ps (layout of 4fa27e9) to +35.2 ps with the new
synthesis and placement after the change.
