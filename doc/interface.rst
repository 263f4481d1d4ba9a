Interface of PASTORALE-HQS
==========================

PASTORALE-HQS picks the next downstream frame for each of the 16 ports of a
50G-PON OLT. The packet buffer manager announces frames on two enqueue lanes,
and the scheduler answers with one decision per frame on four unicast lanes
(one per slice of four ports) and one multicast lane. The PON MAC framers
return credits for the decision entries that they free. Software configures
the block over a byte-wide register ring. The structure behind what is seen at
the pins and in the registers is described in *Plan of PASTORALE-HQS*.

Pins
----

All signals on ``clk`` are sampled and driven on its rising edge. Signals are
active-high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``enq0_valid``, ``enq1_valid``
     - in
     - 1
     - clk
     - enqueue event present on the lane
   * - ``enq0_ready``, ``enq1_ready``
     - out
     - 1
     - clk
     - the lane takes an event at this edge if valid
   * - ``enq0_data``, ``enq1_data``
     - in
     - 32
     - clk
     - enqueue event
   * - ``dec_uc0_valid`` to ``dec_uc3_valid``
     - out
     - 1
     - clk
     - unicast decision of slice 0 to 3
   * - ``dec_uc0_data`` to ``dec_uc3_data``
     - out
     - 32
     - clk
     - unicast decision
   * - ``dec_mc_valid``
     - out
     - 1
     - clk
     - multicast decision
   * - ``dec_mc_data``
     - out
     - 40
     - clk
     - multicast decision
   * - ``credit_ret``
     - in
     - 64
     - clk
     - bits ``4p+3:4p`` count the entries that port ``p``'s framer freed
       in this cycle
   * - ``ring_in_data``, ``ring_in_strobe``
     - in
     - 8, 1
     - ring_clk
     - register ring input
   * - ``ring_out_data``, ``ring_out_strobe``
     - out
     - 8, 1
     - ring_clk
     - register ring output
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     -
     - scan chains (see Scan chains)

Every output is driven from a register. ``enq0_ready`` and ``enq1_ready`` are
registers too, and the ready of a lane does not depend on its valid in the same
cycle.

Enqueue lanes
-------------

An event moves when ``valid`` and ``ready`` are both 1 at a rising edge of
``clk``. The lanes are independent and each takes at most one event per cycle.

.. list-table:: Enqueue event (``enqN_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``mc``
     - 1 for a multicast group, 0 for a unicast queue
   * - 30:20
     - ``id``
     - unicast: queue ``q`` (port ``q[10:7]``, queue index ``q[6:0]``);
       multicast: group in bits 27:20, bits 30:28 zero
   * - 19:14
     - reserved
     - zero
   * - 13:0
     - ``length``
     - frame length in bytes, 1 to 16,383

Every event of one queue or group must use the lane given by the lowest bit of
its id, bit 20 of ``enqN_data``. Even queues and groups use lane 0, and odd
ones use lane 1. Events of one lane keep their order through the dispatch, the
multicast FIFO and the partitions, so the lengths of a queue or group are
decided in the order in which they were announced.

An event is malformed, and is dropped and counted in the top's ``DROP_COUNT``,
when its reserved bits are not zero, its length is zero, a multicast id has a
bit set in 30:28, or it arrives on the wrong lane. A unicast event whose queue
index is at or above ``QUEUES_PER_PORT`` (64 in this release) is dropped and
counted in its slice's ``DROP_COUNT``.

``enqN_ready`` is 0 while the core domain is in reset, while ``CTRL.ENABLE``
of the top is 0, and while the lane's two-entry input buffer is full.

Window contract
~~~~~~~~~~~~~~~

The buffer manager keeps at most three frames of one queue, and at most two of
one group, announced and not yet fetched by the framers. It announces the next
frame of a queue or group only after a fetch. The frame of a multicast
decision whose mask is empty takes no framer entry and is never fetched. It
counts as fetched when the decision is driven, and whatever receives the
multicast lane releases it. A frame leaves the window of the scheduler when
its decision is taken inside the partition, which is always before it appears
at the pins. A manager that keeps the contract therefore
never finds a window full. An event beyond the window breaks the contract, and
it is dropped and counted in the ``DROP_COUNT`` of the partition.

A decision reaches the east pins at most 15 cycles after the edge at which
its enqueue was taken at the west pins, without contention. The plan (Latency
and rates) gives the allocation of these cycles and the measured latency, and
derives the rate that one queue or group reaches with this window for a given
turnaround of the buffer manager. With a turnaround of 19 cycles one queue
fills a 50G port at minimum frame size.

Decision lanes
--------------

A decision is one cycle of ``valid`` with its data. The lanes have no
back-pressure, and the credits of the framers limit what is issued.

.. list-table:: Unicast decision (``dec_ucS_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``length``
     - frame length in bytes, as announced
   * - 20:14
     - ``index``
     - queue index within the port
   * - 24:21
     - ``port``
     - port, 4S to 4S+3 on lane S
   * - 31:25
     - ``seq``
     - lane sequence number, 0 after reset, +1 per decision, wraps at 128

.. list-table:: Multicast decision (``dec_mc_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``length``
     - frame length in bytes, as announced
   * - 21:14
     - ``group``
     - multicast group
   * - 37:22
     - ``mask``
     - member ports, with disabled ports removed
   * - 39:38
     - ``seq``
     - lane sequence number, 0 after reset, +1 per decision, wraps at 4

A unicast decision takes one entry in the framer of its port, and a multicast
decision takes one entry in the framer of each port in its mask. Replication of
a multicast frame happens downstream.

Credits
~~~~~~~

The top counts the outstanding entries of each port (``outstanding[p]``, 0 to
15). At each edge the count becomes ``max(0, outstanding[p] - credit_ret[p])``
plus the decisions naming port ``p`` that are driven at that edge, so a return
and a decision in one cycle both count. Port ``p`` has a free entry while
``outstanding[p]`` is below ``FRAMER_DEPTH``, and two while it is at most
``FRAMER_DEPTH - 2``. A credit sampled at edge ``t`` can be used by a
decision driven at edge ``t+1``. ``FRAMER_DEPTH`` is 1 to 15, and it is
lowered only while the port is disabled or ``CTRL.ENABLE`` is 0. While ``PORT_DISABLE[p]`` is 1 the count of
port ``p`` is held at zero.

A port whose count stays above zero with no credit returned for
``STALL_LIMIT`` cycles sets its bit in ``STALL_STATUS``. The bit is set in
every cycle in which that holds, so a clear during the stall does not last. A
``STALL_LIMIT`` of 0 sets the bit in every cycle in which the port has
entries outstanding. Software then sets
the port's bit in ``PORT_DISABLE``. It clears the bit again only after that
port's framer has been reset or drained.

Scheduling seen at the pins
---------------------------

Unicast
~~~~~~~

Queue ``q`` belongs to port ``q[10:7]``, and port ``p`` to slice ``p / 4``. ONU
``o`` of a slice is ``{local port, queue index[6:1]}``, so each ONU owns two
queues of one port.

This release builds 64 queues per port. Each port serves 32 ONUs (0 to 31 of
the port, ONU words ``64 x local port`` to ``64 x local port + 31``), and
queues ``2k`` and ``2k + 1`` share ONU ``k``. The map and the ONU SRAM keep the
size of a 128-queue build. The ONU words 32 to 63 of each port can be written
and read over the ring but serve no queue, and a profile written there changes
no decision. Two queues per ONU is the ratio of the architecture. A build with
all ONU words in service needs ``QUEUES_PER_PORT = 128``, which nearly doubles
the slice (see the sizing at the start of the plan). An event for a queue index
at or above 64 is dropped, as given under Enqueue lanes.

* Frames of one queue are decided in announcement order, each exactly once,
  with the announced length.
* Each slice takes at most one decision every two cycles (400 M/s). At the
  pins a lane can carry decisions in consecutive cycles, because the top
  buffers two candidates per port. The ports of a slice take turns round-robin
  among those that are eligible, and one port takes at most one of any three
  consecutive turns (133 M/s).
* A port is eligible when it has a backlogged queue whose ONU is not blocked,
  its port shaper is not negative, and its slice holds a candidate credit for
  it (two per port).
* Within a port, queues are served by deficit round robin. Queue ``q`` has a
  quantum class (two bits in its queue word) and class ``c`` a quantum of
  ``max(QUANTUM[c], 256) x 64`` bytes, which is never below the maximum
  length. A visit to a queue adds the quantum when the deficit is below the
  head length, and then always sends the head frame. The pointer stays on the
  queue while its next frame was in the window at the visit and the deficit
  covers it, and otherwise moves to the next eligible queue in ascending queue
  index, wrapping to 0. The deficit of a queue that empties is cleared. Over
  any interval in which two queues of one port stay backlogged and eligible,
  their bytes differ from their quantum shares by less than one quantum plus
  one maximum frame each.
* ONU shaper. Each ONU has a profile (four bits in its ONU word) that selects
  ``PROFILE_INCR`` and ``PROFILE_TOL``. Time counts in 1/256 of a cycle. A
  frame of length ``L`` is sent only when the ONU conforms, that is when its
  theoretical arrival time ``TAT`` is at most ``now + 256 x TOL``. Sending it
  sets ``TAT = max(TAT, now) + L x INCR``. An ONU that no longer conforms is
  blocked and its queues are not eligible until it conforms again, at most
  ``2^ONU_TICK + 16`` cycles late. A write of ``ONU_TICK``, ``PROFILE_INCR``
  or ``PROFILE_TOL`` unblocks every ONU of the slice in each of the four
  cycles after it takes effect, which also undoes a block that a slot decided
  from the old values. An ONU that still does not conform is blocked again at
  a later visit, which loses the slot of that visit. Over any window of ``T``
  cycles an ONU therefore sends at most
  ``256 T / INCR + 256 TOL / INCR + 16,383`` bytes.
  ``INCR = 0`` leaves an ONU unshaped. Profiles must keep
  ``256 x TOL + 16,383 x INCR`` below ``2^28``, which with frames of up to
  16,383 bytes allows down to about 100 Mb/s (``INCR = 16,384`` at
  ``TOL = 0``). A profile beyond the limit is not enforced. A frame that takes
  the TAT ``2^28`` or more ahead of ``now`` makes the ONU look conforming at
  some later visits, and its next frame may then be sent at once.
* Port shaper. Each port has a token count in 1/256 byte, 26 bits signed.
  Every cycle it gains ``PORT_RATE``, up to ``256 x PORT_BURST``. Every
  unicast decision of the port and every multicast accounting event that names
  it subtracts ``256 x L``, and the count stops at -2^25 (-131,072 bytes)
  instead of wrapping. The port is eligible while the count is not negative.

Multicast
~~~~~~~~~

* Frames of one group are decided in announcement order, each exactly once,
  with the announced length and the group's member mask (``MEMBER`` word,
  set over the ring).
* Groups are served by deficit round robin with the multicast partition's
  quantum classes, one decision every four cycles (200 M/s) while an eligible
  group is backlogged and the top has a free multicast entry. A group stays
  backlogged only while the buffer manager keeps its window filled. Byte
  shares between groups therefore follow their quanta only for groups that
  stay backlogged.
* A group held by any slice is not decided until every slice has released
  it. ``u_mcast`` takes no decision of a group from the second edge after the
  one at which it samples a hold message for the group, and drops the group
  from a slot that had already picked it, so its ``dec_valid`` carries no
  decision of the group from the third edge on. Counting from the edge ``t``
  at which the decision that passes ``DEBT_LIMIT`` is driven at the pins,
  ``u_mcast`` samples the hold at edge ``t + 7`` to ``t + 10``, depending on
  the phase of the slice's four-cycle frame. At most three decisions of the
  group follow it at the pins, or four when that slice and ``u_mcast`` left
  reset one cycle apart, and they go out and are charged. Without a wait for
  framer entries at the top the last of them is driven by edge ``t + 12``
  (``t + 16`` with the partitions one cycle apart). A multicast head that
  waits at the top delays it without a bound in cycles, but not beyond that
  count.

Resolution
~~~~~~~~~~

The top keeps two candidate entries per port and two multicast entries, and
resolves them in one cycle.

* The multicast head's effective mask ``E`` is its mask without the ports set
  in ``PORT_DISABLE``.
* A port is contested when it has a unicast head candidate and is in ``E``.
  Each contested port is held by one class: by unicast when its unicast class
  deficit at that port is greater than or equal to the multicast one, and
  otherwise by multicast.
* The multicast head issues when ``CTRL.ENABLE`` is 1, at least four cycles
  have passed since the last multicast decision (at edge ``t + 4`` or later
  after one at edge ``t``), every port of ``E`` has a free entry, and
  multicast holds every contested port of ``E``. An empty ``E`` needs no
  entry.
* A unicast head candidate of port ``p`` can issue when ``CTRL.ENABLE`` is 1,
  ``p`` is not disabled, and ``p`` has a free entry, or two free entries when
  multicast holds ``p``. Of the ports of one slice that can issue, one is
  chosen round-robin for the slice's lane, the search starting after the port
  chosen last, and after local port 0 following a reset. A port that
  multicast holds can
  therefore take a unicast and a multicast decision in the same cycle, and the
  multicast decision always finds its entry.
* Class deficits. Each port has a unicast and a multicast deficit, 18-bit
  signed, 0 after reset. A decision of the class that holds a contested port
  has its frame length subtracted from that class's deficit at the port. No
  other decision changes them. When both deficits of a port are then negative,
  ``CLASS_QUANTUM`` adds its unicast and multicast quanta to them. Deficits
  saturate. Both quanta must be at least 16,383 bytes, and both deficits then
  stay between minus one maximum frame and one quantum.
* Bound for multicast. While a multicast decision is the multicast head, the
  unicast decisions charged at each port of its ``E`` carry at most two maximum
  frames plus the amount by which the unicast quantum exceeds the multicast
  one (32,766 bytes at the reset values, and never more than one unicast
  quantum plus one maximum frame). That is an upper limit, and multicast
  holds a port as soon as its deficit is the larger. A port of ``E`` that
  becomes contested later can still use what remains of its allowance. Once
  multicast holds a port, only its own decision changes the port's deficits,
  and unicast there takes only entries beyond the one that the head needs, so
  a port of ``E`` that has a free entry keeps one. The head is decided at the
  first edge, with ``CTRL.ENABLE`` at 1 and at least four cycles after the
  previous multicast decision, at which multicast holds every contested port
  of ``E`` and every port of ``E`` has a free entry. A credit returned at edge
  ``t`` counts for a decision at edge ``t + 1``.
* Bound for unicast. While a unicast candidate is the head at a port of
  ``E``, the multicast decisions charged at that port carry at most two
  maximum frames plus the amount by which the multicast quantum exceeds the
  unicast one (32,766 bytes at the reset values). A port that multicast holds
  still takes unicast decisions while it has two or more free entries. With
  fewer, its unicast candidate waits for the multicast decision, which waits
  on the framers of every port of ``E``. With ``FRAMER_DEPTH`` at 1 every such
  wait is of this kind.
* Which port is contested depends on the top's candidate entries, which the
  pins do not show. The bounds hold whatever their timing.
* A write of ``CLASS_QUANTUM`` changes the quanta that the next refill adds.
  Until the port's next refill after the write, each bound at that port is
  the larger of the bounds for the old and for the new quanta.

Accounting and holds
~~~~~~~~~~~~~~~~~~~~

Every multicast decision is sent back to all four slices as an accounting
event ``{group, the slice's four bits of E, length}``, at least four cycles
apart. A slice subtracts the length from the port shaper of each member port
and adds it to that group and port's debt. When a debt passes ``DEBT_LIMIT``
the slice holds the group. A walk over the 256 groups, one every four cycles,
subtracts ``DEBT_REPAY[p]`` from each port's debt and releases the group once
every debt is at or below ``DEBT_LIMIT``.

Debts count units of 4 bytes in 15 bits. A frame of ``L`` bytes adds
``ceil(L / 4)`` units to the debt of each member port, and a walk visit
subtracts ``floor(DEBT_REPAY[p] / 4)`` units, stopping at zero. For example, a
16,383-byte frame adds 4,096 units, a 5-byte frame adds 2, and a
``DEBT_REPAY`` of 100 takes off 25 units a visit. A ``DEBT_REPAY[p]`` of 1 to 3
repays nothing, like 0. Each of the group's debts, taken as 4 bytes a unit, is
compared with ``DEBT_LIMIT``. The accounting of an event holds the group when
any of its four debts is above the limit after the charge, and a walk visit
releases a held group when all four are at or below it after the repayment.
Below the ceiling, the debt in bytes is the bytes charged, each frame rounded
up to a multiple of 4, less 4 bytes for each unit repaid. A 1-byte frame
therefore counts as 4 bytes, and two 16,383-byte frames pass a limit of
32,766. Limits that differ only in their two lowest bits hold at the same
debt, so 32,764 to 32,766 all hold above 8,191 units.

Each slice runs a four-cycle frame from the end of its sweep after a core
reset: the accounting read and write of the oldest event come first, then the
read and write of the group at the walk pointer. The walk starts at group 0
and visits the groups in ascending order, each once per 1,024 cycles. A hold
leaves the slice 4 to 7 cycles after its accounting event arrives, depending
on the frame's phase, and a release 2 cycles after its visit's read. A
multicast decision driven at the pins at edge ``t`` is charged to the token
count of each member port at edge ``t + 6`` to ``t + 9``, depending on the
same phase, or one edge later when that port's own unicast decision is
charged at that edge. An
accounting event that arrives while the sweep runs is dropped, with neither
the debt nor the port shaper charged. Since ``u_mcast`` decides nothing before
the sweeps end, no event can arrive then.

A ``DEBT_LIMIT`` of 0x7FFF, the reset value, sends no hold. The debts are
still charged and repaid. Writing 0x7FFF does not release a group that is
held, which is released by the walk once every debt is at or below 32,767
bytes, and with a ``DEBT_REPAY`` below 4 it stays held until a core reset. A
debt stops at its ceiling of 32,767 units (131,068 bytes). While
``DEBT_LIMIT`` has stayed below 0x7FFF since every debt was last at or below
it, a debt passes the limit by at most the frames decided before the hold
takes effect, and the 15 bits hold the largest limit and six of the largest
frames past it (8,191 + 6 x 4,096 = 32,767 units). With holds off a debt can
reach the ceiling, so a limit written in traffic may find debts that
understate what was decided while holds were off. Software that limits
multicast by debt should write ``DEBT_LIMIT`` before it sets ``CTRL.ENABLE``.

Register ring
-------------

The ring carries 8 bits and a strobe on ``ring_clk``. It runs from
``ring_in_*`` through six nodes and a final register to ``ring_out_*``, one
register per node, so a byte leaves seven cycles after it enters.

.. list-table:: Nodes in ring order
   :header-rows: 1

   * - Hop
     - Node
   * - 0
     - top
   * - 1
     - ``u_slice0``
   * - 2
     - ``u_slice1``
   * - 3
     - ``u_mcast``
   * - 4
     - ``u_slice3``
   * - 5
     - ``u_slice2``

Frames
~~~~~~

A frame is eight bytes on consecutive cycles. The strobe is 1 on byte 0 only.
A strobe inside a frame starts a new frame.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``{hop[3:0], cmd[3:0]}``
   * - 1, 2
     - register address, high byte first
   * - 3 to 6
     - data, most significant byte first
   * - 7
     - status

Every node forwards every byte, with the hop field of byte 0 decremented by
one (modulo 16). A node acts on a frame whose hop is 0 on arrival and whose
command is one of the following. Software sends byte 7 as 0, so a frame that
returns with status 0 reached no node.

.. list-table::
   :header-rows: 1

   * - cmd
     - Name
     - Node action
   * - 1
     - write
     - starts a write of bytes 3 to 6 to the address and sets byte 7 to
       ``ACCEPTED`` (0x01), or sets ``BUSY`` (0x02) and does nothing while an
       access is in flight
   * - 2
     - read
     - as write, for a read of the address
   * - 3
     - fetch
     - replaces bytes 3 to 6 with the last result and byte 7 with
       ``DONE_OK`` (0x10), ``DONE_ERR`` (0x11), ``PENDING`` (0x04) while the
       access is in flight, or ``IDLE`` (0x08) when no access was accepted
       since the ring reset. Bytes 3 to 6 carry the read data when the fetch
       answers ``DONE_OK`` to a read, and are zero otherwise

Other commands pass unchanged. An access ends with ``DONE_ERR`` when its
address is not in the map, when it writes a read-only register, when the
partition's core domain is in reset or clearing its SRAMs, or when the core
reset is asserted while it is in flight. The result stays readable by further
fetches until the next access is accepted.

An access is carried to ``clk`` by a request toggle and a two-stage
synchronizer, with the address and data held stable, and its answer returns
the same way. A fetch sent 40 ring cycles after an accepted request, counted
at ``ring_in`` from byte 0 of the request to byte 0 of the fetch, finds every
access done, ``MEM_CMD`` included.

Registers
~~~~~~~~~

Registers are 32 bits at byte addresses. Unlisted bits read 0 and ignore
writes. ``RW`` registers read back what was written. A write to an ``RO``
register changes nothing and ends with ``DONE_ERR``. ``W1C`` bits clear where
a 1 is written. A write of any value clears a ``WC`` register. Reset values
apply at every core reset.

.. list-table:: Top (hop 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - 0: ``ENABLE``, lanes ready and decisions issue only when 1
   * - 0x004
     - ``PORT_DISABLE``
     - RW
     - 0
     - 15:0, one bit per port
   * - 0x008
     - ``FRAMER_DEPTH``
     - RW
     - 8
     - 3:0, entries of each framer, 1 to 15 (0 is not supported)
   * - 0x00C
     - ``STALL_LIMIT``
     - RW
     - 0xFFFF
     - 15:0, cycles
   * - 0x010
     - ``STALL_STATUS``
     - W1C
     - 0
     - 15:0, one bit per port
   * - 0x014
     - ``CLASS_QUANTUM``
     - RW
     - 0x3FFF3FFF
     - 15:0 unicast, 31:16 multicast, bytes. Each quantum must be at least
       16,383, and smaller values are not supported
   * - 0x018
     - ``DROP_COUNT``
     - WC
     - 0
     - 15:0, malformed events, saturating

.. list-table:: Slice (hops 1, 2, 4, 5)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``STATUS``
     - RO
     - 0
     - 0: ``SWEEP_DONE``
   * - 0x004
     - ``DROP_COUNT``
     - WC
     - 0
     - 15:0, events beyond the window or the queue range, saturating
   * - 0x008
     - ``ONU_TICK``
     - RW
     - 4
     - 3:0, calendar tick is ``2^ONU_TICK`` cycles
   * - 0x00C
     - ``DEBT_LIMIT``
     - RW
     - 0x7FFF
     - 14:0, bytes
   * - 0x010 + 4c
     - ``QUANTUM[c]``, c = 0 to 3
     - RW
     - 256
     - 9:0, units of 64 bytes
   * - 0x020 + 4p
     - ``PORT_RATE[p]``, p = 0 to 3
     - RW
     - 0xFFFF
     - 15:0, bytes per cycle in 1/256
   * - 0x030 + 4p
     - ``PORT_BURST[p]``
     - RW
     - 0xFFFF
     - 15:0, bytes
   * - 0x040 + 4p
     - ``DEBT_REPAY[p]``
     - RW
     - 0x7FFF
     - 14:0, bytes per walk visit
   * - 0x080 + 4i
     - ``PROFILE_INCR[i]``, i = 0 to 15
     - RW
     - 0
     - 15:0, cycles per byte in 1/256
   * - 0x0C0 + 4i
     - ``PROFILE_TOL[i]``
     - RW
     - 0xFFFF
     - 15:0, cycles
   * - 0x100
     - ``MEM_ADDR``
     - RW
     - 0
     - 7:0 index, 10:8 memory: 0 to 3 queue words of local port 0 to 3,
       4 ONU words. ``MEM_CMD`` with memory 5 to 7 ends with ``DONE_ERR``
   * - 0x104
     - ``MEM_DATA_LO``
     - RW
     - 0
     - 31:0
   * - 0x108
     - ``MEM_DATA_HI``
     - RW
     - 0
     - 31:0
   * - 0x10C
     - ``MEM_CMD``
     - W
     - 0
     - 0: 1 writes, 0 reads the word at ``MEM_ADDR``

.. list-table:: Multicast partition (hop 3)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``STATUS``
     - RO
     - 0
     - 0: ``SWEEP_DONE``
   * - 0x004
     - ``DROP_COUNT``
     - WC
     - 0
     - 15:0, events beyond the window, saturating
   * - 0x010 + 4c
     - ``QUANTUM[c]``, c = 0 to 3
     - RW
     - 256
     - 9:0, units of 64 bytes
   * - 0x100
     - ``MEM_ADDR``
     - RW
     - 0
     - 7:0 group, 8: 0 group word, 1 member word
   * - 0x104
     - ``MEM_DATA_LO``
     - RW
     - 0
     - 31:0
   * - 0x108
     - ``MEM_DATA_HI``
     - RW
     - 0
     - 31:0
   * - 0x10C
     - ``MEM_CMD``
     - W
     - 0
     - 0: 1 writes, 0 reads

A ``MEM_CMD`` write ends when the SRAM access is done. It takes one slot from
the schedule of the partition, which shows as one missing decision. Whatever
the traffic, it waits at most one cycle for its slot in a slice and three in
the multicast partition, and it ends at most 9 ``clk`` cycles after the
request reaches the partition's core domain. A read
fills ``MEM_DATA_LO`` and ``MEM_DATA_HI`` with the word. A write changes only
the configured field of the word, which is one of these:

* the quantum class (bits 60:59 of a queue word, 18:17 of a group word),
* the profile (bits 33:30 of an ONU word), after which the ``TAT`` of the ONU
  is set to the present time and the ONU is no longer blocked. The present
  time counts the ``clk`` edges since edge 0 of the last core reset, in 1/256
  of a cycle, modulo 2^30,
* the member mask (bits 15:0 of a member word).

``MEM_CMD`` with an index at or above 128 for a queue word ends with
``DONE_ERR``. ``MEM_CMD`` reads as 0.

.. list-table:: State words
   :header-rows: 1

   * - Word
     - Bits
   * - queue word (per queue)
     - 13:0, 27:14, 41:28 lengths of the window ring; 58:42 deficit;
       60:59 quantum class
   * - ONU word (per ONU)
     - 29:0 ``TAT``; 33:30 profile
   * - debt word (per group, in each slice)
     - 15 bits per local port at 15p, in units of 4 bytes; 60 held
   * - group word (per group)
     - 16:0 deficit; 18:17 quantum class; 32:19 next length
   * - member word (per group)
     - 15:0 member mask; 29:16 head length

The queue, ONU and debt words are SRAM words of the slice, and ``MEM_CMD``
reaches the first two. The group and member words are put together from the
two SRAMs of the multicast partition and its head pointer. The head length is
that of the oldest frame in the window of the group, and the next length that
of the frame after it. With one frame in the window the next
length is undefined, and with none both lengths are. A frame whose event
reaches ``u_mcast`` while the access is in flight may or may not show.

After a core reset the window ring of every queue starts at bits 13:0. The
first frame announced goes there, and the next ones to bits 27:14, 41:28 and
13:0 again. A decision leaves its length in the word.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each stays low for at
least three cycles of its clock, and when both are asserted together they are
low together for at least three ``ring_clk`` cycles. A shorter pulse can reset
some partitions and not others, and the block then needs a reset that meets
these times. Each partition takes the pins through two-stage synchronizers of
its own. In edges of the pin's clock, with the pin falling between edges ``n``
and ``n + 1`` as the top's synchronizer samples it:

* the synchronized reset is asserted at edge ``n + 2``;
* edge ``n + 3`` is the first edge at which registers take their reset values;
* for ``rst_n``, ``enqN_ready`` is 0 from edge ``n + 2`` on (it falls after
  that edge), so no event is taken at edge ``n + 3`` or later, and no decision
  is driven from edge ``n + 3`` on, one driven at edge ``n + 2`` being the
  last;
* for ``ring_rst_n``, no frame whose byte 0 reaches ``ring_in`` at edge
  ``n + 3`` or later is taken.

With the pin rising between edges ``m`` and ``m + 1``, the synchronized reset
ends at edge ``m + 2``, which is edge 0 of the release. Registers still take
their reset values at edge 0 and run from edge 1. A pin that changes close to an
edge can be sampled one edge later by one synchronizer than by another, so the
partitions can enter and leave a reset one cycle apart.

Core reset alone
~~~~~~~~~~~~~~~~

All scheduling state, configuration registers and counters return to their
reset values, and each partition clears its SRAMs with an address sweep of
256 cycles after the reset ends. While the core reset is asserted,
``enqN_ready`` is 0 and no decision is driven. Counting the edge at which the
reset ends as edge 0, each partition sets ``STATUS.SWEEP_DONE`` at edge 257 and
takes events and starts its slots from edge 258. Events taken at the west pins
before then wait in the partition's input FIFO, and the partition decides the
first of them at the east pins by edge 272. Without contention a slice's
first decision is driven at edge 267 and the multicast partition's at edge
264. The ring keeps forwarding bytes. A
ring access to a partition in reset or in its sweep ends with ``DONE_ERR``,
and so does one that was in flight when the reset was asserted. After the
sweep, ``STATUS.SWEEP_DONE`` of each slice and of the multicast partition
reads 1. The top has no SRAM and answers accesses as soon as its core reset
ends. Port shaper token counts restart at zero.

``CTRL.ENABLE`` may be set before the sweeps end. Events that the lanes take
meanwhile wait in the input FIFO of their partition and are decided with their
lengths after its sweep. Once that FIFO is full, the top holds further events
for the partition, and a lane whose buffer fills drops ``enqN_ready``.

The framers and the buffer manager are not reset with the core. An event
counts as announced only once it is taken, with ``valid`` and ``ready`` both 1
at an edge, and the buffer manager withdraws an event that it holds at the
west pins untaken when the core reset is asserted. Before software sets
``CTRL.ENABLE`` again, the following must be done, in this order.

#. The framers are reset or drained, because the outstanding counts restart
   at zero.
#. Software writes the configuration, which was reset too, including every
   member mask, profile and quantum class.
#. The buffer manager clears its windows and announces every frame that it
   had announced and not seen fetched again, in its original order.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring registers and nodes return to idle and the ring forwards nothing
until frames arrive again. Scheduling goes on with the configuration that it
had. An access in flight completes in the core domain, and its result is not
reported (the next fetch reads ``IDLE``).

Both resets
~~~~~~~~~~~

Both domains start idle. The ring's request toggle is reset to 0, and while
either reset is seen in the core domain its acknowledge follows the
synchronized request and no access starts. No access is therefore performed
at the release, whichever reset ends first.

Requests that meet
------------------

The table gives the outcome wherever requests meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two events of one queue or group in one cycle
     - cannot occur, since both must use the same lane
   * - events for one slice on both lanes in one cycle
     - the slice takes one per cycle, the lanes alternating, and the other
       waits in its lane
   * - an enqueue to a queue that is being decided
     - the frame joins the window, the decision takes the head, and the new
       frame is decided later in order
   * - an enqueue to a group that is being decided in the same slot
     - as for a queue
   * - an enqueue that finds the window full
     - dropped and counted (a breach of the window contract)
   * - two queues of one ONU in consecutive turns of their port
     - the second sees the ONU state after the first decision
   * - a unicast head candidate at a port of the multicast head's ``E``
     - the class with the larger deficit at the port holds it, unicast on a
       tie. Multicast does not issue while unicast holds a port of ``E``, and
       unicast at a port that multicast holds leaves the last free entry
   * - a credit return and a decision on one port in one cycle
     - both count: the return is subtracted first, stopping at zero, and each
       decision naming the port then adds one
   * - ring write to a configuration register while traffic runs
     - takes effect at the next decision that reads it, and no decision is
       lost
   * - a write of ``DEBT_REPAY[p]`` that takes effect between the read and
       the write of a walk visit
     - that visit's release test uses the old value and its repayment the
       new one, so the group can be released one visit early or one visit
       late
   * - ring ``MEM_CMD`` while traffic runs
     - takes one slot, which shows as one missing decision of that partition
   * - a second ring request while one is in flight
     - answered ``BUSY`` and ignored
   * - a drop and a write of ``DROP_COUNT`` in the same cycle
     - the top's count restarts at the drops of that cycle, and a
       partition's count restarts at zero without them
   * - a stall detected on a port and a write of 1 to its ``STALL_STATUS`` bit
       in the same cycle
     - the bit stays set, since the stall of that cycle is kept
   * - an accounting event and a walk visit on one group
     - handled in turn in the four-cycle schedule of the debt SRAM, and both
       are kept
   * - a hold and a release of one group from different slices
     - each slice has a separate hold bit, and the group waits for all
       releases

Scan chains
-----------

Each partition has three chains, chains 0 and 1 on ``clk`` and chain 2 on
``ring_clk``, and the top has three of the same kind. The top connects all of
them to ``scan_in`` and ``scan_out`` as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Partition
   * - 2:0
     - top
   * - 5:3
     - ``u_slice0``
   * - 8:6
     - ``u_slice1``
   * - 11:9
     - ``u_slice2``
   * - 14:12
     - ``u_slice3``
   * - 17:15
     - ``u_mcast``

The scan flops of the kit have only an inverted output, so a chain inverts
between stages. The shift mode holds ``scan_en`` at 1 and runs each chain on
its own clock at 100 MHz.

Partition ports
---------------

Every partition port on ``clk`` is registered inside the partition, in both
directions.

.. list-table:: ``hqs_slice``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``enq_valid``, ``enq_data``
     - in
     - 1, 23
     - event ``{local port[22:21], index[20:14], length[13:0]}``
   * - ``enq_credit``
     - out
     - 1
     - one pulse per freed entry of the slice's four-entry input FIFO
   * - ``dec_valid``, ``dec_data``
     - out
     - 1, 23
     - candidate, same format as ``enq_data``
   * - ``dec_credit``
     - in
     - 4
     - one pulse per freed candidate entry of each local port, with two per
       port after reset
   * - ``acct_valid``, ``acct_data``
     - in
     - 1, 26
     - ``{group[25:18], local mask[17:14], length[13:0]}``, at least four
       cycles apart
   * - ``hold_valid``, ``hold_data``
     - out
     - 1, 9
     - ``{set[8], group[7:0]}``, where set 1 holds and 0 releases
   * - ``ring_in_*``, ``ring_out_*``, ``scan_*``, clocks and resets
     -
     -
     - as at the top, with ``scan_in`` and ``scan_out`` of 3 bits

.. list-table:: ``hqs_mcast``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``enq_valid``, ``enq_data``
     - in
     - 1, 22
     - event ``{group[21:14], length[13:0]}``
   * - ``enq_credit``
     - out
     - 1
     - one pulse per freed entry of the four-entry input FIFO
   * - ``dec_valid``, ``dec_data``
     - out
     - 1, 38
     - ``{mask[37:22], group[21:14], length[13:0]}``
   * - ``dec_credit``
     - in
     - 1
     - one pulse per freed multicast entry of the top, with two after reset
   * - ``hold_valid``, ``hold_data``
     - in
     - 4, 36
     - one hold message per slice, slice ``s`` at bits ``9s+8:9s``
   * - ``ring_in_*``, ``ring_out_*``, ``scan_*``, clocks and resets
     -
     -
     - as for the slice
