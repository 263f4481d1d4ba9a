Integration notes of PASTORALE-HQS
==================================

PASTORALE-HQS is the downstream scheduler of a 16-port 50G-PON OLT. It comes
as one hard block, ``hqs_top``, which holds four copies of the slice partition
(``u_slice0`` to ``u_slice3``), the multicast partition ``u_mcast``, the top's
own dispatch and resolution logic and 26 SRAMs. The chip places it as a macro
and connects it to four neighbours: the packet buffer manager on the west
edge, the PON MAC framers on the east edge, the register ring on the north
edge, and the clock, reset and test sources on the south edge. This page
gives what the chip team needs for that. What is seen at the pins and in the
registers is specified in the interface specification (*Interface of
PASTORALE-HQS*), and the reasons behind the floorplan, the clock tree and the
budgets are in the plan (*Plan of PASTORALE-HQS*).

.. list-table:: The block, layouts of commit 45a7f6b
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - die
     - 333.936 x 170.640 um
     - the final DEF, and 56,983 um\ :sup:`2` in *Whole sign-off run of the top*,
       second run
   * - routing layers
     - signals on M1 to M7, supplies up to M9
     - the top's sign-off configuration
   * - cells
     - 150,676 placed cells and 26 SRAMs
     - ``make check-cells-hqs_top``
   * - clocks
     - ``clk`` 800 MHz, ``ring_clk`` 100 MHz, asynchronous to each other
     - interface specification, Pins
   * - power, workload run at TT
     - 181.7 mW
     - *Whole sign-off run of the top*, second run

The hand-off (``make handoff``, into ``build/handoff``) holds for every level
the GDS, the abstract LEF, Liberty and SPEF at SS, TT and FF, the netlist, the
constraints of both modes, the pin map and the clock reports, and for the
whole block the flat timing reports. ``MANIFEST.txt`` lists every file with
its sha256, the commit and the make target that made it.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Pins
   * - west
     - packet buffer manager
     - ``enq0_*`` and ``enq1_*`` (valid, 32-bit data, ready)
   * - east
     - PON MAC framers
     - ``dec_uc0_*`` to ``dec_uc3_*`` and ``dec_mc_*`` (valid and data),
       ``credit_ret[63:0]``
   * - north
     - register ring
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
   * - south
     - clock, reset and scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``

Note that the ring's clock and reset sit on the north edge with the ring, not
with ``clk`` and ``rst_n`` on the south edge.

The buffer manager announces each frame once on the lane given by bit 0 of its
queue or group id, keeps at most three frames of a queue and two of a group
announced and not yet fetched, and waits while ``enqN_ready`` is 0. The lanes
have no other back-pressure. The framers get one decision per cycle at most on
each lane and no back-pressure, so they must be able to take every decision
that their free entries allow. They return a credit for every entry that they
free, four bits a port on ``credit_ret``, and the block counts at most
``FRAMER_DEPTH`` entries (8 after reset) outstanding per port. The event and
decision formats and the credit rules are in the interface specification
(Enqueue lanes, Decision lanes).

Pin map
-------

The table below is generated from the final layout of the top by
``scripts/pin_map.tcl``, with the command that made it in its first lines. It
gives every port group, bus bits collapsed, with its edge, its layers, the
number of pins and the span of their centres along the edge. The bits of
neighbouring buses interleave, so a span says where a group's bits lie, not
that it holds that stretch alone. The enqueue pins are level with the spine
between the two rows of partitions, where the lane registers sit, and the
decision and credit pins run along the lower half of the east edge next to
the candidate buffers and the resolution. The ring pins lie over the channel
between ``u_slice0`` and ``u_slice1``, and the clock, reset and scan pins
under the channel between ``u_slice2`` and ``u_slice3``, where the clock
trunk starts.

.. include:: ../runs/pin_map_hqs_top.rst

Clocking
--------

The clock pin ``clk`` is on the south edge (see Clock pins above). The top's
trunk runs up the channel between ``u_slice2`` and ``u_slice3`` to the spine
and from there to each partition's clock pin, and each partition builds its
own tree below that pin. The table gives the arrival of the rising edge at
every register and SRAM clock pin, from the top's clock pin, by instance. The
latest arrival is the insertion delay. The limits are 600 ps of insertion
delay, 80 ps of skew in a partition and 100 ps across the block.

.. list-table:: ``clk`` from the top's clock pin (ps), ``make check-clock-hqs_top`` on the layouts of 45a7f6b
   :header-rows: 1

   * - Instance
     - Sinks (SRAMs)
     - SS earliest
     - SS latest
     - SS skew
     - FF earliest
     - FF latest
     - FF skew
   * - ``u_slice0``
     - 4,895 (10)
     - 367.5
     - 442.7
     - 75.2
     - not recorded
     - not recorded
     - not recorded
   * - ``u_slice1``
     - 4,895 (10)
     - 368.9
     - 444.1
     - 75.2
     - 198.0
     - 248.5
     - 50.6
   * - ``u_slice2``
     - 4,895 (10)
     - 367.2
     - 442.4
     - 75.2
     - not recorded
     - not recorded
     - not recorded
   * - ``u_slice3``
     - 4,895 (10)
     - 368.9
     - 444.0
     - 75.2
     - not recorded
     - not recorded
     - not recorded
   * - ``u_mcast``
     - 2,646 (2)
     - 390.1
     - 435.2
     - 45.1
     - 215.8
     - 244.1
     - 28.4
   * - top's own registers
     - 2,657 (0)
     - 406.6
     - 423.7
     - 17.1
     - not recorded
     - not recorded
     - not recorded
   * - whole block
     - 24,883 (42)
     - 367.2
     - 444.1
     - 76.8
     - not recorded
     - not recorded
     - 52.3

The figures are those of the functional mode. The shift mode gives the same
trees, and the check runs both. The run record (*Flat timing, clock reports
and the own checks*, Clock reports) quotes only some of the FF rows, and the
hand-off carries the full reports of both modes at both corners.

``ring_clk`` has a small tree of its own from the north edge to the six ring
nodes. At SS its skew across the block is 11.7 ps, and every instance is
within 3.4 ps (same run). Its insertion delay is not in the run record. The
ring crosses to ``clk`` in each node through a request toggle and a two-stage
synchronizer, with address and data held stable, so the two clocks need no
phase relation.

.. list-table:: ``ring_clk`` (ps), same run
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - skew across the block
     - 11.7
     - not recorded
   * - skew within an instance
     - at most 3.4
     - not recorded
   * - insertion delay
     - not recorded
     - not recorded

Port budgets count the part of the cycle that the neighbour uses outside the
pin. The constraints give each budget against the clock at a register near
the mean clock arrival of the block, so the neighbour's register is taken to
be clocked together with the block's own registers rather than at the edge
at the ``clk`` pin. The top's registers at the external pins are the ones
that the budgets meet, and the plan (External ports) places them 410 to
430 ps after the edge at the clock pin at SS.

.. list-table:: Clock arrival that the port budgets rest on (ps, SS)
   :header-rows: 1

   * - Registers
     - Plan
     - Measured
     - Run
   * - top registers at the external pins (lanes, ``enq*_ready``,
       ``credit_ret``, decision lanes)
     - 410 to 430
     - 406.6 to 423.7, every top register
     - ``make check-clock-hqs_top``, layouts of 45a7f6b

The Liberty views of the hand-off are written with the routed tree
propagated, so they carry the block's insertion delay at its clock pins, and
the chip's tree can balance the block as one sink with that delay.

Power
-----

Each partition has its grid on M1 to M6 with its supply pins on M6. The top
adds rails on M1 and M2 in its own regions, M7 straps over the whole block and
M8 and M9 straps above, and joins the partitions' M6 pins from M7. The top's
supply pins are its M9 straps, 16 for ``VDD`` and 16 for ``VSS`` (see Supply
pins above).

.. list-table:: Straps of the top
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
   * - M7
     - 0.544
     - 0.448
     - 10.8
   * - M8
     - 1.6
     - 1.6
     - 21.6
   * - M9
     - 1.6
     - 1.6
     - 21.6

The plan (Power) feeds the block from bumps on a 40 um pitch, ``VDD`` and ``VSS``
staggered, each bump a source on the M9 strap under its 16 um pad. The 3%
static drop of the specification is shared as 1% inside a partition and 2% in
the top, because the two drops add.

.. list-table:: Power and static IR drop (estimates, resting on the SRAMs' typical views)
   :header-rows: 1

   * - Level
     - Power, workload run at TT
     - IR drop
     - Limit
     - Supplies fed at
     - Run
   * - ``hqs_slice``, each
     - 41.2 mW
     - 0.63%
     - 1%
     - the partition's M6 pins
     - *Whole sign-off run of the routed slice*, second run (layout of
       e4b8246, unchanged since)
   * - ``hqs_mcast``
     - 12.2 mW
     - 0.18%
     - 1%
     - the partition's M6 pins
     - the README's targets, from *Whole sign-off run of the multicast
       partition* (45a7f6b), whose ir check passed
   * - ``hqs_top``, whole block
     - 181.7 mW
     - 1.78% ``VDD``, 1.86% ``VSS``
     - 2%
     - every point of the M9 straps
     - *Whole sign-off run of the top*, second run (45a7f6b)

The top's figure was read with the supplies fed along the whole M9 straps,
not at the bumps, so it is lower than the drop under the bump map above. With
only 0.14 to 0.22 points left to the limit, the figure with the bumps is
needed before the chip's bump map is fixed. Each SRAM is counted at 2 mW, an
estimate, because the kit has typical views only.

Port budgets
------------

The neighbours must meet the budgets below in the functional mode. In the
shift mode every port gets 4 ns of the 10 ns period on each side. The
constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every
output with 10 fF, in both modes, and the top's sign-off configuration uses
the same drive and load. The chip must stay within them or time the block
again with its own.

.. list-table:: Budgets outside the pins, functional mode
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget (max)
     - Hold (min)
   * - ``enq*_valid``, ``enq*_data``
     - in
     - ``clk``
     - 500 ps
     - 0
   * - ``enq*_ready``
     - out
     - ``clk``
     - 500 ps
     - 0
   * - ``credit_ret``
     - in
     - ``clk``
     - 560 ps
     - 0
   * - ``dec_*``
     - out
     - ``clk``
     - 625 ps
     - 0
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - ``ring_clk``
     - 4 ns
     - 0
   * - ``scan_in``, ``scan_out`` of the ``clk`` chains
     - in, out
     - ``clk``
     - 500 ps, 625 ps
     - 0
   * - ``scan_in``, ``scan_out`` of the ``ring_clk`` chains (bits 2, 5, 8,
       11, 14, 17)
     - in, out
     - ``ring_clk``
     - 4 ns
     - 0

``enqN_ready`` goes back to the buffer manager, so it has the same 500 ps as
the lanes.

.. list-table:: Flat timing at the external ports, ``make check-flat`` on the layouts of 45a7f6b
   :header-rows: 1

   * - Paths
     - Setup slack at SS
     - Hold slack
   * - from input ports
     - +79.7 ps
     - +48.1 ps at SS, +9.6 ps at FF
   * - to output ports
     - +92.3 ps
     - +82.2 ps at SS

``rst_n`` and ``ring_rst_n`` are asynchronous. Each partition takes them
through its own two-stage synchronizers, and the pins are timed to reach every
first stage within one core period (1.25 ns) so that all copies leave reset in
the same cycle. The chip needs no timing between the reset pins and either
clock. ``scan_en`` is held at 0 in the functional mode and at 1 in the shift
mode, so the constraints time no path from it. It must be settled when the
first shift or capture edge comes.

Resets and restart
------------------

The two resets act alone or together, and a reset takes effect at the second
rising edge of its clock after the pin falls and ends at the second edge after
it rises. The interface specification (Resets) gives the full behaviour. In
short:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - What the chip must do afterwards
   * - ``rst_n`` alone
     - Scheduling state, configuration and counters are reset, and each
       partition then clears its SRAMs (up to 256 cycles). ``enqN_ready``
       stays 0 and no decision issues until ``CTRL.ENABLE`` is set. The ring
       keeps running.
     - Reset or drain the framers, write the configuration again, let the
       buffer manager restart, then set ``CTRL.ENABLE``.
   * - ``ring_rst_n`` alone
     - The ring and its nodes return to idle, and scheduling goes on with its
       configuration. An access in flight completes but is not reported.
     - Read back any register whose last write is in doubt, since a fetch
       answers ``IDLE``.
   * - both
     - Both domains start idle, and no access is performed at the release,
       whichever reset ends first.
     - As for ``rst_n`` alone.

The buffer manager's restart rule follows from a core reset losing every
window. The manager clears its own windows and announces again, in their
original order, every frame that it had announced and not seen fetched, since
the scheduler no longer holds them and their fetches would never come. The
framers are reset or drained first, because the outstanding counts restart at
zero and would otherwise stand for entries that are already taken.

A port whose framer stops returning credits is taken out as follows. When a
port's count stays above zero with no credit for ``STALL_LIMIT`` cycles, its
bit in ``STALL_STATUS`` is set. Software then sets the port's bit in
``PORT_DISABLE``. The port is removed from every multicast mask from then on,
the buffered decision included, so the stuck framer holds up no other port,
and its outstanding count is held at zero. Software clears the bit again only
after that framer has been reset or drained, so that the count and the framer
agree, and clears the ``STALL_STATUS`` bit by writing a 1 to it.

Programming over the ring
-------------------------

The ring passes eight-byte frames on ``ring_clk`` through six nodes in the
order top (hop 0), ``u_slice0``, ``u_slice1``, ``u_mcast``, ``u_slice3``,
``u_slice2`` (hop 5), and a byte leaves ``ring_out`` seven cycles after it
enters. The frame format, the commands and the status codes are in the
interface specification (Register ring). An access takes two frames:

#. A write (command 1) or read (command 2) frame names the node by its hop
   and carries the address and data. It returns with ``ACCEPTED`` in its last
   byte, or ``BUSY`` while the node still has an access in flight, in which
   case it is sent again.
#. A fetch (command 3) to the same hop, sent 40 ring cycles or more later,
   returns ``DONE_OK`` with the read data, ``PENDING`` while the access is
   still in flight (by then only a ``MEM_CMD`` access that waits for its
   SRAM slot), or ``DONE_ERR``.

``DONE_ERR`` means an address outside the map, a write to a read-only
register, a partition in reset or still clearing its SRAMs, or a core reset
during the access. After a core reset the sequence is therefore:

#. Read ``STATUS`` of hops 1 to 5 until ``SWEEP_DONE`` is 1 in every
   partition.
#. Write the top's registers (``FRAMER_DEPTH``, ``STALL_LIMIT``,
   ``CLASS_QUANTUM``, ``PORT_DISABLE``) and each slice's (``ONU_TICK``,
   ``DEBT_LIMIT``, quanta, port rates and bursts, ``DEBT_REPAY``, the
   profiles), and the multicast partition's quanta.
#. Write the SRAM words that need other than their reset value through
   ``MEM_ADDR``, ``MEM_DATA_LO``, ``MEM_DATA_HI`` and ``MEM_CMD``: the quantum
   class of each queue, the profile of each ONU, and the member mask and
   class of each multicast group.
#. Set ``CTRL.ENABLE`` in the top.

Configuration can also be written while traffic runs. A register write takes
effect at the next decision that reads it, and a ``MEM_CMD`` access takes one
decision slot of its partition.

Scan
----

The block has 18 chains. Each partition has two chains on ``clk`` and one on
``ring_clk``, and the top has three of its own, so no chain mixes the clocks
and none needs a lockup latch. The kit's scan flops have only an inverted
output, so a chain inverts between stages. The shift mode holds ``scan_en`` at
1 and runs every chain on its own clock at 100 MHz (10 ns period).

.. list-table:: Chains at the pins
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Instance
     - Clocks (first, second, third bit)
   * - 2:0
     - top
     - ``clk``, ``clk``, ``ring_clk``
   * - 5:3
     - ``u_slice0``
     - ``clk``, ``clk``, ``ring_clk``
   * - 8:6
     - ``u_slice1``
     - ``clk``, ``clk``, ``ring_clk``
   * - 11:9
     - ``u_slice2``
     - ``clk``, ``clk``, ``ring_clk``
   * - 14:12
     - ``u_slice3``
     - ``clk``, ``clk``, ``ring_clk``
   * - 17:15
     - ``u_mcast``
     - ``clk``, ``clk``, ``ring_clk``

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chains
     - Flops
     - Source
   * - top, chains 0, 1 and 2
     - 1,328, 1,329 and 116
     - the top's chain report of the layouts of 45a7f6b
       (``build/hqs_top/scan_chains.txt``)
   * - all 18 chains
     - 25,466, every chain shifting with no wrong or unknown bit
     - ``make check-scan-hqs_top``, layouts of 45a7f6b

The partitions' own chain lengths are in their chain reports and in the
output of ``make check-scan-hqs_top``, and the longest chain sets the shift
time of a pattern.

Limits of this release
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - This release
     - Consequence
   * - queues per port
     - 64 built of the architecture's 128 (``QUEUES_PER_PORT = 64``)
     - an event for a queue index of 64 or more is dropped and counted
   * - ONUs per port in service
     - 32, two queues per ONU
     - ONU words 32 to 63 of each port can be written and read but serve
       no queue
   * - SRAM views
     - typical Liberty only, used at every corner with 10% derate
     - power, IR drop and the timing of SRAM paths are estimates
   * - size
     - about 150,700 placed cells against the 118,000 planned
     - 28% above the estimate, mostly in the slice's per-queue and per-ONU
       flops (counts per level in *First synthesis and placement, and the
       choice of queues per port*)

The figures on this page come from the layouts of commit 45a7f6b. The
partitions' outlines have since been fixed at their freeze widths, so the die,
the pin map, the clock figures and the IR drop will change when the layouts
are rebuilt.

Open items
----------
