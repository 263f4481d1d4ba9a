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

Second build: the pins of release 1.1
-------------------------------------

The first build kept release 1.1's outlines, macro places and pin edges, but
its pin placer put the pins of every level anew: 107 of the slice's 121 pins,
119 of the multicast partition's 135 and 284 of the top's 366 moved along
their edges, since the placer follows the netlist. The chip expects the pins
of the last release. ``scripts/pin_positions.py`` now writes each level's
signal pins from release 1.1's routed DEF (the layouts of b171adc from a
fresh clone) into ``flow/pins/LEVEL.tcl``, the floorplan places them from
there instead of running the pin placer, and ``make check-pins-LEVEL`` holds
each routed level to its list. Every level was built again from the
floorplan, and the figures below are those of this second build. The whole
sign-off runs of the first build (SIGNOFF PASS at all three levels, the block
at 88.55 mW) are superseded by it.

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

.. list-table:: Routed levels of the second build, flow reports and own checks, against release 1.1's ECO layouts
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - slice setup / hold (ps, SS / FF)
     - +48.2 / +14.4
     - +29.5 / +15.7
   * - multicast setup / hold
     - +143.5 / +12.4
     - +114.9 / +13.7
   * - top setup / hold
     - +26.0 / +12.0
     - +17.6 / +12.2
   * - flat setup / hold across the hierarchy
     - +16.4 / +8.9
     - +10.5 / +12.2
   * - cells (slice, multicast, top, design)
     - 28,239, 16,078, 24,135, 153,169
     - 28,822, 16,674, 23,706, 155,668
   * - clock gates (slice, multicast, top)
     - 50, 1, 1
     - 92, 35, 1
   * - hold-cell area (slice, multicast, top)
     - 1.91%, 0.66%, 1.63%
     - 3.17%, 2.08%, 1.18%
   * - SLVT cells (design)
     - 3.5%
     - 3.1%
   * - skew at SS (slice, multicast, hierarchy)
     - 48.7, 43.1, 60.8 ps
     - 33.5, 37.0, 48.7 ps
   * - insertion delay at SS
     - 460.7 ps
     - 453.7 ps
   * - placed utilization (slice, multicast)
     - 53.9%, 51.7%
     - 53.7%, 52.0%

The slice's registers arrive between 226 and 242 ps at SS and its SRAM pins
between 208 and 216 ps. The tree builder traced the clock through the bank
gates and balanced the gated registers with the free ones. The gates'
enables have 285 ps (SRAM gates) and 170 ps (bank gates) of setup slack at SS
in the routed slice, the multicast bank gates 264 ps, and their hold at FF is
104 ps or more. The tightest path of the block is now a credit input of the
top, +10.5 ps at SS in flat timing. Hold repair grew in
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
     - 19.94
   * - multicast
     - 12.27
     - 5.65
   * - block (the top's run, each partition at its own run's figure)
     - 181.72
     - 89.72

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
     - 7.08
   * - registers
     - 21.44
     - 11.64
   * - combinational
     - 3.26
     - 2.98
   * - leakage
     - 3.45
     - 3.44

In the slice the SRAM clock pins fell from 21.52 to 3.06 mW, as the access
shares predicted (3.04), the registers from 4.08 to 2.07 mW and the clock tree
from 2.16 to 1.37 mW. In the multicast partition, whose state the workload run
barely touches, the SRAM pins fell from 4.30 to 0.06 mW, the registers from
2.54 to 0.81 mW and the tree from 1.09 to 0.44 mW. The banks saved more than
the plan's estimate of their flops alone (about 8 mW over the block), because
the leaf buffers behind a shut gate stop too, and the block came to 89.7 mW
against the plan's 95. The specification's 2 mW an SRAM is now 58% of the
block's power, 60% of the slice's and 71% of the multicast partition's, and
the largest consumers after it are the slices' queue memories (7.0 mW over
the four slices, their clock pins and leakage) and debt modules (6.0 mW, most
of it the debt SRAM's clock in the cycles of the debt walk, which the plan
leaves as it is). The top's own cells draw 4.3 mW.

The first build, with the pins placed anew, drew 88.55 mW (slice 19.63,
multicast 5.69). The difference is mostly the clock tree, 7.08 mW over the
block against 5.90 (slice 1.37 against 1.07 mW); the second build's slice
registers also spread over 34 ps at SS against the first build's 59 ps. Which
buffers of the tree make the difference was not broken down.

Whole sign-off runs
-------------------

``make signoff RECORD=1`` ran on a checkout of a7d0d36 with an empty build
folder on a newly installed machine: it built every level from synthesis
(the flow reports above), then ran the three whole sign-off runs one after
another, the own checks and the hand-off, in 66 minutes. Every step passed,
and the layouts' flow reports equal those of the second build above. The
whole sign-off runs of the first build (SIGNOFF PASS at all three levels) are
superseded by these.

::

   SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqs_mcast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   power total 89.72 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 0.48214 % (at most 2), 3.37 mV at u_slice1 (197.424, 130.863)
   ir drop/VSS 0.56214 % (at most 2), 3.94 mV at u_slice2 (62.208, 39.393)
   mutants all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   FLAT PASS hqs_top: func at SS, setup WNS 10.5 ps (0 endpoints failing), hold WNS 34.7 ps (0 failing)
   FLAT PASS hqs_top: func at FF, setup WNS 313.1 ps (0 endpoints failing), hold WNS 12.2 ps (0 failing)
   CELLS PASS hqs_top: 155,668 cells and 26 SRAMs in the design, hold area under 10% and SLVT at most 32% of cells at every level

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - IR drop
     - Mutants (all, control)
     - Lines, branches
   * - slice
     - +35.5 ps
     - +15.2 ps
     - 0.22% ``VDD``, 0.21% ``VSS``
     - 28 of 30, 15 of 20
     - 98.8%, 98.3%
   * - multicast
     - +117.4 ps
     - +13.9 ps
     - 0.14% ``VDD``, 0.17% ``VSS``
     - 27 of 30, 16 of 20
     - 99.6%, 99.5%
   * - top
     - +26.7 ps
     - +12.1 ps
     - 0.48% ``VDD``, 0.56% ``VSS``
     - 27 of 30, 20 of 20
     - 99.1%, 98.3%

The slice's setup at SS is +35.5 ps in its own run, from the port shaper's
token count to the port select's first stage, where the first build had
+116.4 ps; the placement with release 1.1's pins is what changed. Flat timing
puts the block's tightest path in the top, from ``credit_ret[24]`` into the
outstanding count of port 6, at +10.5 ps.

The mutant survivors are release 1.1's but one. In the multicast partition the
enable of the length SRAM's clock gate stuck at 1 survives: the memory is then
clocked in every cycle, as in release 1.1, and no pin or register changes. It
needs a test of the clock's activity, which the locked bench lacks, and it is
listed in ``tb/pending`` (``tb/plan.rst``, Surviving mutants). The DRC check
ran on 36 of the slice's 104 windows, 36 of the multicast partition's 64 and
126 of the top's 630. The twelve bench runs took 22.4 s (slice), 16.3 s
(multicast) and 16.6 s (top) of processor time in the bench checks of these
runs (the sum of the simulator's own figure over the twelve run logs), on an
otherwise idle machine.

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
