Mutants
=======

Once every run of the testbench passed, the mutant check of the sign-off
command could run. Its first draws left whole classes of logic unreached: the
hold bits of groups that the multicast run never held, the ONUs and port
shapers outside the few shaped ports, configuration registers never read
back, and the ring node's handling of a cut frame. The testbench gained a
twelfth run (``holds``), wider ``onu_block``, ``regs``, ``resets``,
``conflict`` and ``lanes`` runs (commit c96412c), and sweeps over every queue,
ONU, port shaper and slice register called from the existing runs (commit
5445421). The RTL did not change.

.. list-table:: Mutants caught, all modules (bar 26 of 30) and control logic (bar 14 of 20)
   :header-rows: 1

   * - Level
     - RTL freeze, 11 runs
     - c96412c
     - 5445421
   * - ``hqs_mcast``
     - 26, 12
     - 28, 16
     - 28, 16
   * - ``hqs_slice``
     - 17, 11
     - 23, 14
     - 24, 14
   * - ``hqs_top``
     - 17, 15
     - 22, 19
     - 25, 20

The figures of 5445421 come from ``signoff run ... --only mutants`` on a
tree with the same testbench (counts from its ``mutants.csv``). The draw is the same in every column, since it follows each
expression's own text. The multicast partition's whole run of c96412c passed
with 28 and 16 (``runs/signoff_mcast.rst``).

The survivors left are in ``signoff/pending`` with their reasons. Most of them
change nothing that the specification lets a testbench see: a queue's head
field reset to another slot of its window ring, which only rotates the ring;
a dequeue of an empty queue, which the pipeline never issues; the queue SRAM
written half a cycle early; a clock gate on the inverted clock. Two need runs
far longer than the bench's budget (the ONU quarter pulse and its reset,
65,536 cycles and more). One is a test gap that a further run could close: an
enqueue and a decision of the same group in one cycle, which only
``enq_vs_dec`` reaches, for a few groups.

The twelve runs take about 43 seconds of processor time together on a loaded
machine, just over the 40 seconds that the sign-off command asks for; it notes
this and goes on, but gate-level simulation and the mutant check take longer.
