Clock gating of release 1.2
===========================

Release 1.2 is release 1.1 with the clock gating of the plan (Power recovery):
a gate per SRAM port, enabled by that port's access, and the queue, ONU and
multicast group state in banks behind gates. The RTL change is b80c01b and the
clock tree's handling of the SRAM gates 7a61fb0. Every level was implemented
again by ``make gds views`` from synthesis, at release 1.1's outlines, pin
order, macro placement and floorplan, which the flow's settings fix.

First run: the smallest gate
----------------------------

The first build gated each SRAM port with the project's clock gate, an
``ICGx1``. The tree stage hangs each SRAM gate on the register tree through a
clock buffer of its own, and picks the tap and the buffer that bring the SRAM
pin 35 ps ahead of the registers' mean. No tap reached the aim: even from the
root net with the largest buffer, every SRAM pin came 118 to 137 ps late.

::

   cts: u_debt.u_sram.u_macro by BUFx6f_ASAP7_75t_R from clknet_0_clk, 118.6 ps off its aim of 182.0 ps

The clock path showed the cause. The macro's clock pin takes 25 fF, and the
gate took 178 ps at SS to drive it (buffer output 118.6 ps, gate input
118.8 ps, gate output 297.4 ps, SRAM pin 300.5 ps). The gates' delay into that
pin at SS and FF, with the gate at its place beside the debt SRAM:

.. list-table::
   :header-rows: 1

   * - Gate
     - SS (ps)
     - FF (ps)
   * - ``ICGx1``
     - 181.7
     - 76.8
   * - ``ICGx2``
     - 103.5
     - 45.4
   * - ``ICGx3``
     - 79.9
     - 36.2
   * - ``ICGx4``
     - 69.5
     - 32.4
   * - ``ICGx5``
     - 64.8
     - 31.0
   * - ``ICGx8DC`` (2.4 times the area)
     - 45.0
     - 21.6

The SRAM ports now have a gate of their own, ``hqs_sram_clock_gate`` on an
``ICGx5``. With it every SRAM pin came within 6 ps of its aim.

Synthesis and equivalence
-------------------------

.. list-table:: Synthesized netlists (``reports/synth_results.txt`` of each level)
   :header-rows: 1

   * - Level
     - Cells, release 1.1
     - Cells, release 1.2
     - Registers
     - Clock gates, release 1.1
     - Clock gates, release 1.2
   * - slice
     - 25,279
     - 24,873
     - 4,990
     - 50
     - 92 (50 configuration, 10 SRAM ports, 32 banks)
   * - multicast
     - 14,986
     - 14,852
     - 2,749
     - 1
     - 35 (1 configuration, 2 SRAM ports, 32 banks)
   * - top
     - 15,748
     - 15,748
     - 2,773
     - 1
     - 1

The partitions' netlists came out 406 and 134 cells smaller than release
1.1's, with the same registers. ``make equiv`` proved
the synthesized netlist of every level equal to its RTL, and the placed one
equal to the synthesized one.

Layouts of release 1.2
----------------------

.. list-table:: Routed levels, flow reports and own checks, against release 1.1's ECO layouts
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - slice setup / hold (ps, SS / FF)
     - +48.2 / +14.4
     - +109.8 / +16.6
   * - multicast setup / hold
     - +143.5 / +12.4
     - +125.0 / +13.9
   * - top setup / hold
     - +26.0 / +12.0
     - +23.9 / +12.7
   * - flat setup / hold across the hierarchy
     - +16.4 / +8.9
     - +23.9 / +12.7
   * - cells (slice, multicast, top, design)
     - 28,239, 16,078, 24,135, 153,169
     - 28,747, 16,731, 24,078, 155,797
   * - clock gates (slice, multicast, top)
     - 50, 1, 1
     - 92, 35, 1
   * - hold-cell area (slice, multicast, top)
     - 1.91%, 0.66%, 1.63%
     - 3.20%, 2.29%, 1.42%
   * - SLVT cells (design)
     - 3.5%
     - 4.6%
   * - skew at SS (slice, multicast, hierarchy)
     - 48.7, 43.1, 60.8 ps
     - 59.2, 32.9, 60.1 ps
   * - insertion delay at SS
     - 460.7 ps
     - 448.1 ps
   * - placed utilization (slice, multicast)
     - 53.9%, 51.7%
     - 53.7%, 52.0%

The slice's registers arrive between 203 and 249 ps at SS and its SRAM pins
between 190 and 201 ps. The tree builder traced the clock through the bank
gates and balanced the gated registers with the free ones. The gates'
enables have 252 ps (SRAM gates) and 227 ps (bank gates) of setup slack at SS
in the routed slice, and the multicast bank gates 259 ps. Hold repair grew in
the partitions, where the banks' flops now sit behind one more stage, and
stays under a third of the 10% limit.

Power
-----

.. list-table:: Workload run at TT (mW), the power check of the whole sign-off runs
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2
   * - slice, each
     - 41.28
     - 19.63
   * - multicast
     - 12.27
     - 5.69
   * - block (the top's run, each partition at its own run's figure)
     - 181.72
     - 88.55

.. list-table:: The block's power by group (mW), ``make power-breakdown``
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
   * - SRAM clock pins
     - 90.38
     - 12.31
   * - SRAM, other pins
     - 0.31
     - 0.26
   * - SRAM estimate
     - 52.00
     - 52.00
   * - clock tree
     - 10.88
     - 5.90
   * - registers
     - 21.44
     - 11.59
   * - combinational
     - 3.26
     - 3.02
   * - leakage
     - 3.45
     - 3.47

In the slice the SRAM clock pins fell from 21.52 to 3.06 mW, as the access
shares predicted (3.04), the registers from 4.08 to 2.05 mW and the clock tree
from 2.16 to 1.07 mW. In the multicast partition, whose state the workload run
barely touches, the SRAM pins fell from 4.30 to 0.06 mW, the registers from
2.54 to 0.81 mW and the tree from 1.09 to 0.47 mW. The banks saved more than
the plan's estimate of their flops alone (about 8 mW over the block), because
the leaf buffers behind a shut gate stop too, and the block came to 88.6 mW
against the plan's 95. The specification's 2 mW an SRAM is now 59% of the
block's power, 61% of the slice's and 70% of the multicast partition's, and
the largest consumers after it are the slices' queue memories (7.0 mW over
the four slices, their clock pins and leakage) and debt modules (6.0 mW, most
of it the debt SRAM's clock in the cycles of the debt walk, which the plan
leaves as it is). The top's own cells draw 4.3 mW.

Whole sign-off runs
-------------------

``make signoff RECORD=1`` ran the three whole sign-off runs one after another
on these layouts, then the own checks and the hand-off. Every step passed.

::

   SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqs_mcast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   power total 88.55 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 0.47471 % (at most 2), 3.32 mV at u_slice1 (197.424, 130.863)
   ir drop/VSS 0.55357 % (at most 2), 3.88 mV at u_slice2 (62.208, 39.393)
   mutants all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   FLAT PASS hqs_top: func at SS, setup WNS 23.9 ps (0 endpoints failing), hold WNS 43.0 ps (0 failing)
   FLAT PASS hqs_top: func at FF, setup WNS 318.7 ps (0 endpoints failing), hold WNS 12.7 ps (0 failing)
   CELLS PASS hqs_top: 155,797 cells and 26 SRAMs in the design, hold area under 10% and SLVT at most 32% of cells at every level

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - IR drop
     - Mutants (all, control)
     - Lines, branches
   * - slice
     - +116.4 ps
     - +15.2 ps
     - 0.23%
     - 28 of 30, 15 of 20
     - 98.8%, 98.3%
   * - multicast
     - +123.5 ps
     - +14.3 ps
     - 0.13%
     - 27 of 30, 16 of 20
     - 99.6%, 99.5%
   * - top
     - +31.5 ps
     - +12.2 ps
     - 0.47% ``VDD``, 0.55% ``VSS``
     - 27 of 30, 20 of 20
     - 99.1%, 98.3%

The mutant survivors are release 1.1's but one. In the multicast partition the
enable of the length SRAM's clock gate stuck at 1 survives: the memory is then
clocked in every cycle, as in release 1.1, and no pin or register changes. It
needs a test of the clock's activity, which the locked bench lacks, and it is
listed in ``tb/pending`` (``tb/plan.rst``, Surviving mutants). The top's DRC
check again ran on 126 of its 630 windows. The twelve bench runs took 28.2 s
(slice), 32.1 s (multicast) and 32.7 s (top) of processor time in the bench
checks of these runs.

Bench coverage of the enables
-----------------------------

Each term of a bank's enable was taken out of a copy of the RTL, one at a
time, and bench runs were simulated on the copy. The runs below failed, and
the same runs pass on the RTL.

.. list-table::
   :header-rows: 1

   * - Term taken out
     - Failing runs
   * - ONU banks: the calendar scan's release
     - ``onu_block``, ``workload``
   * - ONU banks: the reopen of every ONU
     - ``onu_block``
   * - ONU banks: the ``MEM_CMD`` write of an ONU word
     - ``onu_block``
   * - ONU banks: the quarter tick
     - none of the twelve; ``make check-age-wrap`` fails (an unshaped ONU
       blocked 3 quarters and 2 cycles after its TAT write)
   * - group banks: enqueue, pop, hold messages (each)
     - ``multicast``, ``holds``, ``lanes``
   * - queue banks: enqueue, decision (each)
     - ``workload``, ``bursts``
