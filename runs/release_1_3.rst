Release 1.3: corrections to the scheduler
=========================================

Release 1.3 is release 1.2 with four defects of its RTL mended, the SRAM
derate added to the top's constraints, and the clock tree's skew limit raised
above the reserve that the tree builder keeps. Every level was laid out again
from synthesis at release 1.2's outlines, pins and floorplan. The figures
below are those of the layouts that ``make signoff`` built from a clean
checkout of 21f0444, and of the whole sign-off runs and own checks that it
ran on them.

Defects and their tests
-----------------------

Each test below is in the project's testbench and failed on release 1.2's
RTL with the line given. Each passes on release 1.3's RTL, with seeds 1 to 3
for the runs that changed.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - Defect
     - Cause and mend
     - Test
     - Failure on release 1.2's RTL
   * - port shaper floor
     - The 26-bit token count saturated at a constant whose low bits were
       -8,192 bytes, not -2^25, so a charge past the floor forgave up to
       122,880 bytes. The floor is now -2^25 (``hqs_slice_port_shaper``).
     - run ``multicast``: thirteen 16,383-byte frames charged to port 14 at
       ``PORT_RATE`` 0x2000, then one 64-byte unicast frame
     - ``port 14: unicast decided 273 cycles after the last multicast
       charge, before its count of 1/256 bytes, floored at -2^25, is
       non-negative again (4096 cycles)``
   * - multicast starvation
     - Unicast took a port's entries uncharged whenever the multicast head
       could not issue, so under full framers multicast to five or more
       ports was never decided. The class with the larger deficit now holds
       a port that both want, only the holder is charged, and unicast at a
       port that multicast holds leaves the last entry (``hqs_top_resolve``,
       interface, Resolution).
     - run ``conflict``: group 70 on six ports and eight queues a port, all
       backlogged, with framers that free an entry every 90 to 220 cycles
     - ``group 70 head watch: unicast decision at edge 2634 at port 14 with
       1 free entry, which its deficits (unicast -498, multicast 0) give to
       multicast, so that the last entry is the multicast head's``
   * - enqueue ready at the reset edge
     - ``enqN_ready`` fell only at the edge at which the lane buffer was
       reset, so an event taken there was lost. It is now gated with the
       synchronized reset (``hqs_top_lane``).
     - run ``resets``: four core resets with events held on both lanes
     - ``enqueue ready 11 for edge n + 3 of a core reset, expected 0 from
       the synchronized reset at edge n + 2``
   * - stall limit lowered during a stall
     - The stall counter was compared for equality, so a limit written
       below a running count was met only after a wrap. It is now compared
       with at or above (``hqs_top_port_credit``).
     - run ``stuck_framer``: ``STALL_LIMIT`` lowered from 0xFFFF to 450 to
       500 after 1,000 to 3,000 cycles of a stall
     - ``STALL_STATUS 0000 after STALL_LIMIT 489 was written 2443 cycles
       into a stall of port 5, expected 0020``

In the run ``conflict`` on release 1.3, group 70 took 6 multicast decisions
in 3,000 cycles, with at most 1,520 bytes of charged unicast at one port of
its mask while one head waited, against the bound of 32,766 bytes, and 33
uncharged unicast decisions at ports that multicast held. Port 6 took 1,500
bytes of charged unicast and 151,500 uncharged while a head waited for
port 13.

The resolution rule was reviewed twice from the interface specification and
the plan alone (``doc/design_review.rst``, rows R1 to R18 and F1 to F11). The
first review, of a draft in which the holder alone issued at a port, found
that a slow framer then held back unicast at the other ports of a mask (R1).
That changed the rule to the one above. Its own review found no fault of the
rule. Both reviews modelled the deficits from the text, and the largest run
of one class that either found stayed under the stated bound.

Flat timing with the SRAM derate
--------------------------------

The top's constraints now derate the SRAMs by 10% in both modes where the
partitions' netlists are linked in, as the partitions' constraints do, and
set nothing at the top alone. In the flat session at SS the worst path from
the read clock of ``u_slice0``'s first queue SRAM has +739.2 ps of slack with
the derate and +750.1 ps without it.

Clock tree
----------

A first layout of the corrected sources kept the tree builder's skew limit of
30 ps. The builder keeps 45 to 50 ps of that limit back for legalizing and
routing, which left nothing for the tree. The slice's registers spread over
59 ps at SS after the tree, and its skew with the SRAM pins came to 80.6 ps,
over the limit of 80 ps (``make check-clock-hqs_slice``). With the limit at
62 ps at every level the slice's registers spread over 36 ps after the tree,
and the routed slice's skew is 62.3 ps.

.. list-table:: Clock, ``make check-clock-LEVEL`` (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - slice skew with the SRAM pins
     - 62.3
     - 39.7
   * - multicast partition skew
     - 37.0
     - 17.5
   * - skew across the hierarchy
     - 63.9
     - 41.5
   * - insertion delay from the top's clock pin
     - 454.2
     - 252.3
   * - ``ring_clk`` skew across the hierarchy
     - 35.8
     - 29.6

In the routed slice the registers arrive between 215 and 251 ps at SS and the
SRAM pins between 188 and 205 ps. The SRAM gates' enables have 291 ps of setup
slack at SS and the bank gates' 186 ps, the multicast partition's bank gates
264 ps, and their hold at FF is 90 ps or more.

Layouts and sign-off
--------------------

``make -j2 signoff RECORD=1`` ran on a clean clone of 21f0444 with ``build``
linked to an empty folder and nothing else running. It built every level from
synthesis in 4 minutes, ran the three whole sign-off runs one after another
(16, 9 and 29 minutes), then the own checks and the hand-off (64 files), and
exited with status 0 after 57 minutes. The routed DEF and netlist of every
level have the same SHA-256 sums as those of the build in the working tree
from which the figures of the own checks below were first read.

::

   SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqs_mcast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   power total 88.48 mW on the run test=workload, mode func, corner TT
   drop/VDD 0.486 % (at most 2), 3.4 mV at clkbuf_1_0__f_clk (191.808, 80.19)
   drop/VSS 0.55343 % (at most 2), 3.87 mV at u_slice2 (62.208, 39.393)
   FLAT PASS hqs_top: func at SS, setup WNS 29.3 ps (0 endpoints failing), hold WNS 40.1 ps (0 failing)
   FLAT PASS hqs_top: func at FF, setup WNS 308.3 ps (0 endpoints failing), hold WNS 10.8 ps (0 failing)
   CELLS PASS hqs_top: 155,441 cells and 26 SRAMs in the design, hold area under 10% and SLVT at most 32% of cells at every level

.. list-table:: Whole sign-off runs and own checks, release 1.2 (a7d0d36, runs of b1dacc7) against release 1.3 (21f0444)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup at SS, slice / multicast / top alone (ps)
     - +35.5 / +117.4 / +26.7
     - +74.5 / +117.4 / +34.0
   * - hold at FF, slice / multicast / top alone (ps)
     - +15.2 / +13.9 / +12.1
     - +15.6 / +13.9 / +12.2
   * - flat setup at SS / hold at FF (ps)
     - +10.5 / +12.2
     - +29.3 / +10.8
   * - flat from the input ports, setup at SS / hold at FF (ps)
     - +10.5 / +19.7
     - +33.3 / +10.8
   * - flat to the output ports, setup at SS / hold at FF (ps)
     - +66.7 / +17.3
     - +73.9 / +25.8
   * - cells (slice, multicast, top, design)
     - 28,822, 16,674, 23,706, 155,668
     - 28,747, 16,674, 23,779, 155,441
   * - hold-cell area (slice, multicast, top)
     - 3.17%, 2.08%, 1.18%
     - 3.43%, 2.08%, 1.69%
   * - SLVT cells (design)
     - 3.1%
     - 3.7%
   * - placed utilization (slice, multicast)
     - 53.7%, 52.0%
     - 53.5%, 52.0%
   * - power, workload run at TT (slice, multicast, block, mW)
     - 19.94, 5.65, 89.72
     - 19.63, 5.65, 88.48
   * - IR drop, top (``VDD``, ``VSS``)
     - 0.48%, 0.56%
     - 0.49%, 0.55%
   * - mutants caught, all / control (slice, multicast, top)
     - 28/15, 27/16, 27/20
     - 28/15, 27/16, 27/20
   * - lines and branches (slice, multicast, top)
     - 98.8/98.3, 99.6/99.5, 99.1/98.3
     - 99.1/98.6, 99.6/99.5, 99.2/98.5
   * - bench processor time, twelve runs (slice, multicast, top, s)
     - 22.4, 16.3, 16.6
     - 18.3, 18.9, 18.3

The block's tightest paths are now the setup between registers of the top
(+29.3 ps at SS) and the hold from the input ports into the top (+10.8 ps at
FF). The multicast partition's RTL did not change, and its figures equal
release 1.2's. The DRC check
ran the deck on 36 of the slice's 104 windows, 36 of the multicast
partition's 64 and 126 of the top's 630, and found nothing in them.

The mutant survivors are release 1.2's (``tb/plan.rst``, Surviving mutants).
``tb/pending`` keeps the one in the length SRAM's clock gate of the multicast
partition, which needs a test of clock activity that the bench lacks.

The sign-off command's ``gatesim`` check ran every bench run, the new tests
included, on the synthesized and final netlists of each level from three
random start states and from ones, and each passed.

Release runs
------------

The release runs (``signoff run signoff/LEVEL.toml --release -j 8``) ran one
after another on the same clone and layouts, after ``make signoff``: 16
minutes for the slice, 11 for the multicast partition and 32 for the top.
Each gave SIGNOFF PASS with the record check, whose figures lie within 2% of
``runs/signoff.csv``.

::

   SIGNOFF PASS hqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hqs_mcast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI
--

A dry run of ``.ci/run`` on a fresh clone of 385cefa, with an empty HOME,
only PATH set and ``CI_JOBS=4``, passed all 28 of its steps in 1,520 s, while
the release runs shared the machine.
