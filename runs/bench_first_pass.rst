First pass of the testbench on the RTL
======================================

The testbench of commit 227f5cd ran under the sign-off command
(``signoff run signoff/hqs_top.toml --only lock,design,bench``, Verilator) on
the RTL of commit 727ef56. Ten of its eleven runs pass, with the figures
``bench_slice_decision_rate_mps`` 400 and ``bench_enq_to_decision_cycles`` 12.

.. code-block:: text

   FAIL  bench        14 of 23 items passed
           fail run/test=multicast: BENCH FAIL, after: ERROR multicast cycle 15943:
           multicast lane gave 467 decisions in 500 slots with a backlogged group
           that no slice holds, below 95%
   figures: bench_slice_decision_rate_mps=400 bench_enq_to_decision_cycles=12

(The other eight failing items were pending rows of an earlier state that no
longer failed; the list was cut down to what fails.)

Before that, the first runs failed in several ways, and each was traced to
its cause with probes of a debug copy of the bench:

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - frames decided out of order, Verilator only
     - the bench recorded an event as taken from its own copy of the lane,
       which could run one event ahead of the pins; the design never saw the
       event with ready high
     - the transfer record follows a copy of the pins taken at the rising
       edge (bench)
   * - ``DROP_COUNT`` after a ring reset in mid-access below the bench's bound
     - the bench counted 77 ordinary events among the malformed ones
     - count only the malformed events (bench)
   * - an ONU decided up to 5,486 cycles before it conforms
     - the run rewrote profile 0 to an open profile while frames were still
       judged with the old increment
     - the model stops judging a slice while its profiles are rewritten
       (bench)
   * - the open ONU's port below 74.4 M/s with 62 shaped ONUs
     - the release stamp counted the wait from the next tick, so a release
       could come a tick early and its visit lost a slot
     - the stamp adds the phase within the tick (RTL, commit 727ef56)
   * - latency 13 cycles against 12 in the interface text
     - the plan allots 12; the bound of the requirements is 15
     - the interface states 15 and the measured figure; the latency run now
       measures 12 under Verilator and the project's simulator alike
   * - a conflict at a port given to unicast with a unicast deficit of -65,537
     - the deficits were charged on every contested issue, so a class that
       issued without a conflict ran down to saturation
     - only the winner of a conflict is charged (interface and RTL, commit
       389fd1e)

The multicast failure is a property of the design. With 224 groups kept
backlogged at the pins, only one group at a time has its frame inside the
multicast partition: the partition takes one enqueue per four-cycle slot, as
many as it decides, so events reach it exactly as fast as they leave. In 33
of 500 slots the next frame arrived one phase too late for the pick, and the
slot stayed empty. Probes showed that in those slots only the 32 held groups
had frames inside the partition, so its eligible vector was empty, and that no
slot was lost to a pick or a hold. A second enqueue per slot, or a pick that
can take the frame of the enqueue in flight, would close it; neither is built
yet, and the run stays a listed miss.
