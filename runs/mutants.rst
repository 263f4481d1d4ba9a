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

The survivors of 5445421 that a test can see at the pins were answered next
(commits 3c27482 to 2e9b518). The workload run now compares the port round
robin turn by turn, after a plain decision and after one that blocks the last
open ONU of its port, for every ONU. The enqueue-against-decision run meets
the decision of every group with an enqueue of the same group. The register
run reads back where each queue's window ring starts after a core reset, and
the reset run covers the first cycles after a core reset and the end of the
sweeps. The interface specification now states the rules that these tests
need (the window ring start, the sweep's end to the edge, the ONU map at 64
queues per port). The RTL did not change.

.. list-table:: Mutants caught, all modules (bar 26 of 30) and control logic (bar 14 of 20)
   :header-rows: 1

   * - Level
     - RTL freeze, 11 runs
     - c96412c
     - 5445421
     - 2e9b518
   * - ``hqs_mcast``
     - 26, 12
     - 28, 16
     - 28, 16
     - 28, 16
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
tree with the same testbench (counts from its ``mutants.csv``). Those of
2e9b518 come from ``signoff run signoff/hqs_top.toml --only bench,mutants -j
3`` on that commit and ``signoff run signoff/hqs_LEVEL.toml --only
bench,coverage,mutants -j 3`` for the two partitions on c290463, which
changed only the test plan. The draw is the same in every
column, since it follows each expression's own text. The multicast
partition's whole run of c96412c passed with 28 and 16
(``runs/signoff_mcast.rst``).

At 2e9b518 the new tests caught four survivors of 5445421: slice 3's port
round-robin pointer held while ports are chosen and an enqueue and a decision
of one group in the same cycle counted as a removal (both at the top), and
the ONU block left out of the next-eligibility term and a queue's head field
reset to another slot of its window ring (both at the slice). Coverage in
the same runs was 98.8% of lines and 98.3% of branches for the slice and 99.6%
and 99.5% for the multicast partition (bar 90%).

The survivors left change nothing that the interface specification lets a
testbench see in a run of the allowed length:

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Why no test sees it
   * - ``hqs_slice``
     - one more clear cycle at the end of the SRAM sweep
     - it writes zero to address 0 of each SRAM in the first cycle with
       ``SWEEP_DONE`` set, where the sweep already wrote zero and nothing can
       have written since, because events and ``MEM_CMD`` accesses reach the
       SRAMs a cycle later at the earliest; the reset run's test of the first
       cycles after a core reset passes through that cycle unchanged
   * - ``hqs_slice``
     - the ONU quarter pulse 65,536 cycles early
     - the first pulse comes after about a million cycles
   * - ``hqs_slice``
     - the queue SRAM written half a cycle early
     - only a read of the same word in the same cycle sees it; the decision's
       read leaves a frame written in that cycle out of its count, and a
       ``MEM_CMD`` read cannot be timed to one cycle from the ring
   * - ``hqs_slice``
     - a dequeue of an empty queue
     - the slot pipeline decides only queues with a frame
   * - ``hqs_top``
     - half a cycle more before an ONU release stamp (slice 2)
     - it moves a release by one tick only when the ONU conforms within the
       last half cycle before a tick boundary, and the release then comes at
       most ``2^ONU_TICK`` cycles and the calendar scan after the ONU
       conforms, inside the specification's ``2^ONU_TICK + 16`` cycles (to
       half a cycle)
   * - ``hqs_top``
     - a configuration clock gate on the inverted clock (``DEBT_LIMIT`` of
       slice 3)
     - the register takes a write half a cycle early, and a ring write
       reaches the core at no fixed cycle
   * - ``hqs_top``
     - the reset value of slice 2's quarter pulse
     - a counter of 2^20 cycles

The twelve runs took 35, 40, 44 and 48 seconds of processor time together in
four bench checks of the sign-off command at 2e9b518, as the load of the
shared machine changed. Run back to back on the same machine, the benches of
5445421 and 2e9b518 took about the same time (30.4 and 32.8 seconds in one
pass, 27.6 and 26.8 in another): the added tests cost about as much as the
shorter windows and register rounds saved, so the 40 seconds that the
sign-off command asks for still hold only on a lightly loaded machine.
