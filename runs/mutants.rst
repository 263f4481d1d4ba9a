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
     - 5100ad1
   * - ``hqs_mcast``
     - 26, 12
     - 28, 16
     - 28, 16
     - in its whole run (``runs/signoff_mcast.rst``)
   * - ``hqs_slice``
     - 17, 11
     - 23, 14
     - 24, 14
     - 26, 14
   * - ``hqs_top``
     - 17, 15
     - 22, 19
     - 25, 20
     - 27, 20

The figures of 5445421 come from ``signoff run ... --only mutants`` on a
tree with the same testbench (counts from its ``mutants.csv``). The draw is the same in every column, since it follows each
expression's own text. The multicast partition's whole run of c96412c passed
with 28 and 16 (``runs/signoff_mcast.rst``).

At 5445421 the survivors were listed with their reasons. Most of them
change nothing that the specification lets a testbench see: a queue's head
field reset to another slot of its window ring, which only rotates the ring;
a dequeue of an empty queue, which the pipeline never issues; the queue SRAM
written half a cycle early; a clock gate on the inverted clock. Two need runs
far longer than the bench's budget (the ONU quarter pulse and its reset,
65,536 cycles and more). One is a test gap that a further run could close: an
enqueue and a decision of the same group in one cycle, which only
``enq_vs_dec`` reaches, for a few groups.

At 5445421 the twelve runs took about 43 seconds of processor time together on a loaded
machine, just over the 40 seconds that the sign-off command asks for; it notes
this and goes on, but gate-level simulation and the mutant check take longer.

Tests for the survivors
-----------------------

The runs at 5100ad1 hold the RTL with the two ONU shaper fixes of a5a9229 and
new checks for the survivors: the port round robin of every slice compared
turn by turn with the reference model in ``workload``; an enqueue meeting the
decision of its group, for every group (``enq_vs_dec``); the ONU map at the
end of the queue range, and an ONU decided more than 16 cycles before it
conforms fails (``onu_block``); where a queue's window ring starts after a
core reset (``resets``); and an access at every port in the first cycles after
each reset ends, with the exact edge at which each partition's sweep ends
(``resets``). The twelve runs were shortened, with every check kept; the sign-off
command measured them at 35 to 48 s of processor time as the load of the
shared machine changed (run back to back, the old and new benches took about
the same time, so the new tests cost about what the shortening saved). Figures from ``signoff run ... --only mutants`` at
5100ad1 (``mutants.csv`` of each run). The slice now meets both bars (26 and
14) and the top both (27 and 20).

Survivors at 5100ad1:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no run sees it (reasoned from the RTL, not shown by a run)
   * - ``hqs_slice``
     - the sweep kept active one cycle after its last address
     - it writes a zero word to address 0 once more in the cycle after
       ``SWEEP_DONE`` sets, before the write of any event can reach the SRAM
   * - ``hqs_slice``
     - bit 16 of the quarter-pulse counter inverted
     - moves the quarter pulse by 65,536 cycles; only a run of about a
       million cycles meets it, and ``check-age-wrap`` runs on the top's
       copy of the RTL, not on the mutated one
   * - ``hqs_slice``
     - the queue SRAM's write clock inverted
     - the write lands half a cycle early; the model has no race that shows it
   * - ``hqs_slice``
     - a queue's dequeue taken with its count at zero
     - the pipeline never issues a dequeue of an empty queue
   * - ``hqs_top``
     - a constant bit of slice 2's release wait
     - adds half a tick to one slice's release stamp, inside the lateness
       that the interface allows
   * - ``hqs_top``
     - a configuration clock gate on the inverted clock
     - the gated register still loads within the access, which the ring
       answers a cycle later
   * - ``hqs_top``
     - the reset value of slice 2's quarter pulse
     - a pulse 2^20 cycles from reset, beyond the runs' length

At 6f5b0ff
----------

The bench of 6f5b0ff adds two checks: the queue word of each slice's last
frame before a core reset reads zero after the sweep (``resets``), and ONU
words 32 to 63 of one port are written and read back through the ring
(``regs``). The first catches slice mutant 98 (the enqueue's length write
kept valid after it lands), which survived at 5100ad1. The whole sign-off
runs of ``make signoff`` in the third fresh clone of 6f5b0ff
(*make signoff from a fresh clone*) give:

.. list-table:: Mutants caught at 6f5b0ff, all modules (bar 26 of 30) and control logic (bar 14 of 20)
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``hqs_slice``
     - 26
     - 15
   * - ``hqs_mcast``
     - 28
     - 16
   * - ``hqs_top``
     - 27
     - 20

Each survivor of these runs has a verdict in the *Testbench plan*, section
*Surviving mutants*: the test that catches it where one does, or the reason,
traced through the RTL, why no run at the pins can see it. One of them, the
reset value of slice 2's quarter pulse at the top, is caught only by
``make check-age-wrap``, which the mutant check does not run.

At release 1.1
--------------

Release 1.1 (*ECO of release 1.1*) changes the slice's debt module and adds
the debt checks of ``lanes`` to the bench. The whole sign-off runs of the
release 1.1 sources on the ECO layouts give:

.. list-table:: Mutants caught in release 1.1, all modules (bar 26 of 30) and control logic (bar 14 of 20)
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``hqs_slice``
     - 27
     - 15
   * - ``hqs_mcast``
     - 28
     - 16
   * - ``hqs_top``
     - 27
     - 20

The draw follows the RTL, so it changed where the debt module changed, and the
numbers of release 1.0's mutants do not carry over. The slice's survivors are
16, 18 and 23 over all modules and 94, 97, 100, 101 and 103 in control logic,
the same changes as release 1.0's survivors of those numbers, each with its
verdict in the *Testbench plan*. Every mutant drawn in the debt module is
caught by ``lanes`` (mutants 1 and 26 over all modules, 105 in control logic),
so the change brought no new survivor.
