Plan of PASTORALE-HQS
=====================

PASTORALE-HQS is built from four copies of one slice partition, one multicast
partition and a top level. Each slice serves four ports with up to 512 unicast
queues and 256 ONUs. The multicast partition schedules the 256 groups, each
once, as a virtual node. The top owns the clock tree, dispatches the enqueue
events, resolves unicast against multicast for all ports in one cycle and
drives the decision lanes. What is seen at the pins and in the registers is
specified in *Interface of PASTORALE-HQS*. This plan describes the structure
behind it with its floorplan and clocking, and derive the sizes and budgets.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimated cells
     - Built cells
     - SRAMs
   * - top
     - ``hqs_top``
     - 1
     - 12,000
     - 24,135
     - none
   * - slice
     - ``hqs_slice``
     - ``u_slice0`` to ``u_slice3``
     - 22,000 each
     - 28,137 each
     - 4 x ``fakeregfile_128x64`` (queue words, one per local port),
       1 x ``fakeram7_256x34`` (ONU words), 1 x ``fakeram_256x64``
       (multicast debt)
   * - multicast
     - ``hqs_mcast``
     - ``u_mcast``
     - 18,000
     - 16,078
     - 1 x ``fakeram_256x64`` (group words), 1 x ``fakeram7_256x32``
       (length words)

The specification estimates 118,000 cells and 26 SRAMs. The built column
counts the cells of the routed layouts of commit 9eb1334 without fill, tap and
decap cells (``make check-cells-hqs_top``). They come to 152,761 in all, with
the 26 SRAMs, which is 29% over the estimate. The slice is over its estimate
because of its flops. The occupancy and head of every queue, the blocked bit,
release stamp and age of every ONU, and the lookups on them take about two
thirds of its cells. The top is twice its estimate. Most of the excess is in
the sixteen pairs of class deficits, the candidate buffers and the lane
registers, and in the clock tree, hold and repair buffers that come after
placement (the top placed 20,160 cells). The multicast partition is under its
estimate because its group state sits in its SRAMs and only the hold mask and
occupancy are flops.

``QUEUES_PER_PORT`` in the package sets the size. It is even and lies between
64 and 128. It is set from the first synthesis and placement so that the placed
cells of all levels, without fill, tap and decap cells, come nearest the
estimate. At 128 the design placed 205,524 cells and at 64 it placed 137,806,
and 64 is built. The run record *First synthesis and placement, and the choice
of queues per port* has the counts per level. Whatever the value, the queue
index stays 7 bits and the SRAMs keep their size. At 64, ONUs 32 to 63 of each
port have no queue. The flops of a queue (occupancy and head, 4 bits) and of an
ONU (blocked bit, 6-bit release stamp and 2-bit age, 9 bits) are built only for
the queues below ``QUEUES_PER_PORT`` and the ONUs that serve them, because no
decision reads the others. At 64 a slice therefore has 256 queues and 128 ONUs
in flops, with 1,024 and 1,152 flops, and the ONUs without queues have constant
outputs instead (not blocked, age 3). The calendar scan keeps its 16 ONUs per
cycle over all 256 words.

Every SRAM, clock gate and synchronizer sits behind a wrapper. The SRAMs of the
kit have typical Liberty only, and the figures below that rest on them are
marked as estimates.

Clocks and modes
----------------

The core clock ``clk`` runs at 800 MHz and the register ring's ``ring_clk`` at
100 MHz, asynchronous to it. Setup is timed at SS (0.63 V, 100 C) and hold at
SS and FF, with 35 ps of setup and 10 ps of hold uncertainty, 5% on-chip
variation, and 10% on the SRAMs because their views are typical only. The
modes are ``func`` and ``shift``. No scan chain mixes ``clk`` and ``ring_clk``
registers, which avoids lockup latches. A slice has about 6,000 flops (an
estimate), and each of its two ``clk`` chains is about 3,000 long.

Enqueue path
------------

**Lanes and dispatch.** The top takes each lane into a two-entry buffer at the
west pins, with ``ready`` driven from a register. It checks each event as the
interface specification states and sends a unicast event to its slice and a
multicast event into an eight-entry FIFO ahead of ``u_mcast``. A slice takes at
most one event per cycle from its dispatch register, and when both lanes hold
an event for the same slice they take turns. The top holds four credits per
slice and four for ``u_mcast``, one for each entry of the partition's input
FIFO, and ``enq_credit`` returns them. The multicast FIFO is there because
``u_mcast`` takes at most two events per four cycles. Without it a burst of
multicast events would stop the unicast events behind it in the lane. With it
a lane stops only when the FIFO is full. An empty FIFO is bypassed, and an idle
group therefore sees no extra cycle.

The interface specification ties each queue and group to one lane (Enqueue
lanes), and the events of one lane keep their order through the dispatch, the
FIFO and the partitions. The lengths of a queue are therefore decided in the
order in which they were announced, although the lanes are independent.

**Slice enqueue.** The slice registers the event and queues it in a four-entry
FIFO. In the enqueue stage it writes the length into field ``(head +
occupancy) mod 3`` of the queue word, under the write mask, and increments the
occupancy in the same cycle. Occupancy (0 to 3) and head index (0 to 2) of
each queue below ``QUEUES_PER_PORT`` are flops, 4 bits a queue (see the sizing
above), and the three length fields form a ring that no decision rewrites.
The write-back of a slot has priority on the write port. An enqueue that meets
it waits one cycle and then uses the updated head and occupancy, which point
to the same field. An event whose queue index is at or
above ``QUEUES_PER_PORT``, or whose queue already holds three frames, is
dropped and counted.

Slice decisions
---------------

A slice issues at most one decision every two cycles, and these two
cycles are called a slot. This gives 400 M decisions per second against the 298 Mpps that
four 50G ports need at minimum frame size. The slot runs through six pipeline
stages, and three slots are in flight at any time.

**Port select (S0).** A port is eligible when it has a backlogged queue whose
ONU is not blocked, its port shaper is not negative, it holds a candidate
credit, and it took neither of the two previous slots. The eligible ports take
the slot round-robin. Because a port takes at most one slot in three, its next
queue select comes after its write-back, and ports share no DRR or shaper
state. The next decision of a port therefore always reads state that is
already written. A port still reaches 133 M decisions per second, above the
74.4 Mpps of a 50G port, and three busy ports fill every slot.

**Queue select (S1).** A 128-bit round-robin find starts at the port's DRR
pointer over the queues that are backlogged, whose ONU is not blocked and whose
index is below ``QUEUES_PER_PORT``. It fits in one cycle at SS.

**Read (S2) and arithmetic (S3, S4).** The queue word and the ONU word come
out of their SRAMs in S2. The deficit, the ONU shaper and the port shaper take
the next two cycles, because after the SRAM read (about 240 ps with its
derate, an estimate from the typical model) the checks need about 1.1 ns and
only about 0.83 ns are left in one cycle.

**Write-back (S5).** The slot writes the deficit back to the queue word with
the length fields masked out, writes the new TAT to the ONU word, loads the
candidate register and updates the occupancy, head, DRR pointer and blocked
bit.

**DRR.** The quantum of class ``c`` is ``max(QUANTUM[c], 256) x 64`` bytes,
which is at least 16,384 bytes, so that a visit to an eligible queue always
sends. A visit adds the quantum when the deficit ``D`` is below the head length
``L``, sends the head, and leaves ``D - L``. The pointer stays on the queue
when the occupancy seen at the read was at least two and the deficit still
covers the next length from the word, and otherwise moves past it. A queue that
empties has its deficit cleared. The stored deficit stays below one quantum
plus one frame, at most 65,472 + 16,383 = 81,855 bytes, which fits the 17-bit
field.

**ONU shaper.** Each ONU has a theoretical arrival time ``TAT`` of 30 bits and
a profile of 4 bits in its ONU word. Time counts in 1/256 of a cycle. The
present time ``now`` is the cycle counter shifted left by 8, and it wraps every
2^22 cycles (5.2 ms). At the visit the slot takes ``T0 = now`` when the TAT is
behind ``now`` or the age of the ONU is 2 or more, and ``T0 = TAT`` otherwise.
The ONU conforms when ``T0 - now`` is at most ``PROFILE_TOL << 8``. A frame of
length ``L`` then sets ``TAT = T0 + L x PROFILE_INCR``, with the 14 x 16
multiply spread over S3 and S4. This form needs no division in the slot. The
profile limit of the interface specification keeps any TAT less than a quarter
of the wrap (2^28) ahead of ``now``. For example, the slowest profile that
meets it with ``PROFILE_TOL = 0`` has ``PROFILE_INCR = 16,384``, or about
100 Mb/s.

**Age bits.** Each ONU has a 2-bit age in flops. It is cleared when the TAT of
the ONU is written, and it counts, saturating at 3, the times that ``now``
crosses a quarter of the wrap (bits 29:28 change). A TAT written at time ``w``
lies less than a quarter ahead of ``w``. After two crossings ``now`` is more
than a quarter past ``w``, the TAT is certainly behind it, and ``T0 = now`` is
right. The slot samples ``now`` in S3 and clears the age in S5. A crossing in
between is not counted, and the age can read one less than the true count. An
age below 2 therefore means at most two crossings. Then ``now`` is less than
three quarters of the wrap past ``w``, and ``TAT - now`` lies between minus
three quarters and plus one quarter of the wrap. The slot therefore takes the
TAT as ahead of ``now`` only when bits 29:28 of the 30-bit difference
``TAT - now`` are zero, and as behind otherwise. Note that a plain
two's-complement reading of the difference would be wrong, because after two
quarters of idle an unshaped ONU would read as 1.5 quarters ahead.

The first version of this section took ``T0 = now`` only from an age of three.
An ONU whose crossing was lost and that was visited just after its fourth
crossing then read as a quarter ahead and was blocked. The first version of
this plan also had a scrub that visited every ONU within half the wrap, in idle
slots or in forced slots at a deadline. The age bits (256 flops per slice at 64
queues per port) replace it. No decision slot is taken for wrap protection, and
the slice keeps its 400 M/s under full load.

**Calendar.** A slot that leaves an ONU out of conformance sets the ONU's
blocked bit, which the queue select masks, and gives it a 6-bit release stamp
in ticks of ``2^ONU_TICK`` cycles. The stamp is the present tick plus the wait
``(TAT - (PROFILE_TOL << 8) - now)`` rounded up to ticks, clamped at 31. A scan
checks 16 ONUs per cycle, all 256 in 16 cycles, and clears the blocked bit
when ``(tick - stamp) mod 64 < 32``. A stamp is at most 31 ticks ahead, and an
ONU that becomes due is seen within 16 cycles, which is at most 16 ticks. The
modular test is therefore not misread.

The release is only a hint, and the visit checks conformance again. A wait
longer than 31 ticks is released early. The wait is also rounded up from the
present cycle rather than from the start of the present tick, and a release can
therefore come up to one tick early. In both cases the visit finds the ONU not
conforming, the slot is lost and the ONU is blocked again with a new stamp. A
release comes at most one tick plus 16 cycles late. Software should therefore
choose ``ONU_TICK`` so that 31 ticks cover the longest usual wait, and give
every profile a ``PROFILE_TOL`` of at least one tick plus 16 cycles, so that a
late release costs no rate. For example, with ONUs down to 1 Gb/s
(``PROFILE_INCR = 1,638``) and 1,518-byte frames the longest wait is 9,713
cycles. ``ONU_TICK = 9`` gives 31 ticks of 15,872 cycles, and the tolerance
should then be at least 528 cycles.

**Port shaper.** Each local port has a 26-bit signed token count in 1/256 byte
that gains ``PORT_RATE`` every cycle up to ``PORT_BURST << 8``. Every unicast
decision of the port and every accounting charge that names it subtract
``L << 8``, and the port is eligible while the count is not negative. A 50G
port takes ``PORT_RATE = 2,000`` (7.8125 bytes per cycle). Because accounting
charges arrive whatever the count, the count saturates at its most negative
value instead of wrapping.

**Candidate credits.** Each local port starts with two credits, one for each
entry of its candidate buffer in the top. A candidate takes one, and each
``dec_credit`` pulse returns one. A port whose framer is slow therefore stops
only itself.

Slot and memory schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

Slots start on even cycles. The table gives one slot, whose S0 falls in
cycle 0.

.. list-table:: Slice slot
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
     - SRAMs
   * - S0
     - 0
     - port select
     - none
   * - S1
     - 1
     - 128-bit queue find, read address to the SRAMs
     - none
   * - S2
     - 2
     - read data registered
     - queue SRAM of the port, read port. ONU SRAM, read
   * - S3
     - 3
     - arithmetic, first cycle
     - none
   * - S4
     - 4
     - arithmetic, second cycle
     - none
   * - S5
     - 5
     - write-back, candidate register, flop updates
     - queue SRAM of the port, write port (deficit only). ONU SRAM, write
       (TAT)

With a new slot every two cycles, the stages of three slots share each cycle.
The ONU SRAM has one port. It delivers read data in even cycles and takes
writes in odd ones, and one read and one write per slot use it fully. A
``MEM_CMD`` access takes the place of one decision. The queue SRAMs are
two-port, one per local port. A slot uses only the read and write ports of the
SRAM of its port, and enqueues use any write port that is free.

.. list-table:: SRAM use per cycle, with slot ``m`` starting in cycle ``2m``
   :header-rows: 1

   * - Cycle
     - Stages
     - Queue SRAMs
     - ONU SRAM
   * - even, ``2m``
     - S0 of ``m``, S2 of ``m-1``, S4 of ``m-2``
     - read port of the port of ``m-1``. Write ports free for enqueues
     - read for ``m-1``
   * - odd, ``2m+1``
     - S1 of ``m``, S3 of ``m-1``, S5 of ``m-2``
     - write port of the port of ``m-2`` for the write-back. Other write
       ports free for enqueues
     - write for ``m-2``

The debt SRAM has one port, and its accesses follow a four-cycle frame counted
from the end of the sweep after a core reset.

.. list-table:: Debt SRAM frame
   :header-rows: 1

   * - Phase
     - Access
     - Work
   * - 0
     - accounting read
     - group of the oldest accounting event
   * - 1
     - accounting write
     - debts added, port shapers charged, hold decided
   * - 2
     - walk read
     - group at the walk pointer
   * - 3
     - walk write
     - debts repaid, release decided

An accounting event and a walk visit to the same group are handled in turn,
so the walk reads what the accounting wrote.

Accounting and debt
-------------------

Every multicast decision that the top issues is sent back to all four slices
as an accounting event ``{group, the slice's four bits of the effective mask,
length}``. The top issues multicast decisions at least four cycles apart, and
the accounting events therefore also arrive at least four cycles apart, as the
``acct_*`` ports require. A slice needs only a two-entry FIFO ahead of the debt
SRAM, whose frame takes one event per four cycles.

The accounting write subtracts the length from the port shaper of each member
port and adds it to the debt of that group and port. Debts are 15 bits per
port in units of 4 bytes, with a held bit in the same 64-bit word, which
leaves three bits free. When a debt passes ``DEBT_LIMIT`` and the group is not
yet held, the slice sets the held bit and sends a hold for the group to
``u_mcast`` through the top.

The unit follows from the word. A debt must hold the largest limit and the
frames that can pass it before the hold takes effect. The hold leaves the
slice 4 to 7 cycles after the accounting event, by the frame's phase, and
reaches ``u_mcast`` about 12 cycles after the decision that passed the limit
(an estimate). With multicast decisions at least four cycles apart, that is
the frame that passes the limit and the two in the group's window, 32,766 + 3
x 16,383 = 81,915 bytes. That needs 17 bits in bytes, and four ports of 17
bits and the held bit do not fit in 64. In units of 4 bytes the same debt is
8,191 + 3 x 4,096 = 20,479 units, and 15 bits hold six of the largest frames
past the limit (8,191 + 6 x 4,096 = 32,767), which leaves room for a hold that
takes 12 cycles longer than the estimate. A charge is rounded up and a repayment down, so that no byte
decided is lost from a debt. The limit needs no rounding: a whole number of
units is above ``DEBT_LIMIT`` bytes exactly when it is above
``floor(DEBT_LIMIT / 4)`` units, so the thresholds are taken in units from
bits 14:2 of ``DEBT_LIMIT`` and ``DEBT_REPAY[p]``. The charge ``ceil(L / 4)``
is the length plus 3, shifted by two bits, and it is formed twice, once for
the hold threshold and once for the debt written back, each from a register.
Release 1.0 counted bytes and saturated at 32,767, so that with a limit close
to 32,767 a group was released before it had repaid what it had sent.

Debt is repaid by a walk. In the walk half of each frame the slice visits the
group at its walk pointer, and each group is visited once per 1,024 cycles. The
visit subtracts ``DEBT_REPAY[p]`` from the debt of each port ``p``, stopping at
zero, and when the group is held and every debt is at or below ``DEBT_LIMIT``
it clears the held bit and sends a release. A group's debt at a port therefore
behaves as a token bucket of depth ``DEBT_LIMIT`` that fills by
``DEBT_REPAY[p]`` bytes, rounded down to a multiple of 4, per 1,024 cycles. For example, ``DEBT_REPAY = 1,600``
lets each group send about 10 Gb/s to that port in the long run. A hold takes
effect in ``u_mcast`` about 12 cycles after the decision that passed the limit
(an estimate). Until then the group's two windowed frames can still be
decided after the frame that passed the limit. A limit of 0x7FFF, the reset
value, turns the holds off. Holds are sent in phase 1 of the frame and
releases in phase 3, so they never meet and one output register carries both.
Each slice has one hold bit of the group in ``u_mcast``, and a group waits
until every slice that held it has released it.

Multicast partition
-------------------

``u_mcast`` serves the groups by deficit round robin over a 256-bit vector of
groups that are backlogged and not held, with quantum classes of its own. The
round-robin find may take two cycles, since the slot has four. Occupancy (0 to
2), a head pointer and the four hold bits of each group are flops (256 x 7).
A hold or a release therefore does not touch the SRAMs, and a held group is not
picked.

Both SRAMs have one port and no write mask. The group SRAM holds the deficit,
the quantum class and the 16-bit member mask, and only decisions and
``MEM_CMD`` use it. The length SRAM holds the two window fields of a group, 14
bits each, and the head pointer names the field with the older frame. A
decision reads both words in the first cycle of its four-cycle slot and writes
the group word back in the last. It pops the head by flipping the pointer and
does not write the length SRAM, which leaves that SRAM to the enqueues in three
of the four cycles of each slot.

An enqueue into an empty group writes its length into both fields without a
read, in one cycle. An enqueue into a group that holds one frame must keep the
head field. It reads the word and writes it back with the new length in the
other field, which takes two cycles. The enqueue stage fixes that field when it
counts the event, as ``(head + occupancy) mod 2`` from the pointer and
occupancy flops of that cycle, and the write uses it even when a decision pops
the group before the write. A pop flips the pointer and lowers the occupancy at
the same edge, and therefore does not move the field after the last frame.

The enqueue stage gathers the events of a slot into a batch of two entries. The
first entry takes only enqueues into an empty group, the second takes any
enqueue, and a filled second entry closes the batch. A batch therefore needs at
most three cycles, and the partition takes 200 M decisions and up to 400 M
events per second. When every event finds a frame in its group, it takes one
per slot, which still matches the decision rate. An event into a group that
holds a frame does not change whether the group is eligible. The enqueues into
empty groups, two per slot, are what keep the partition supplied with eligible
groups.

A decision pops its frame at the edge that ends the first cycle of its slot,
where the occupancy falls by one and the pointer flips. The find for the next
slot samples the eligible groups in the third cycle, and a group that the pop
has emptied is not picked again. The deficit arithmetic runs in the third cycle
on the words read, and whether the group stays or the round robin moves on is
registered for the pick in the fourth. A batch leaves the enqueue stage at the
end of the first cycle, with the decision, and is written during the rest of
the slot. Its entries and an event taken at that same edge are therefore older
than the decision but not yet in the SRAM. Their lengths are merged into the
decision read field by field, which covers an enqueue and a decision on the
same group in one slot. The head length of an enqueue into an empty group
reaches the decision the same way, which lets an idle group meet the latency
bound. When the second entry of a batch follows the first into the same group,
it starts from the word of the first entry instead of from its own read,
because the first is written after that read.

The specification places the member mask and the head length together in the
256x32 SRAM. This plan departs from that. The mask stays with the deficit and the class
in the 256x64, and the 256x32 holds both window lengths, so that a decision
pops without writing lengths and leaves three cycles of each slot to the
enqueues. The group word and the member word of the interface specification
are therefore views, not SRAM words.

A ``MEM_CMD`` access takes the place of a decision in its slot. A read puts
together the group word or the member word from both SRAM reads and the head
pointer (the head length from the head field, the next length from the other
one), with the batch merged as for a decision. A write changes the quantum
class or the member mask in the group SRAM alone. ``u_mcast`` starts with two
candidate credits, one per multicast entry in the top, and sends a decision
only with a credit.

The multicast slot module fixes which cycle of the slot each access takes.

.. list-table:: Multicast slot, cycle assignment as stated in the slot module
   :header-rows: 1

   * - Access
     - Group SRAM cycle
     - Length SRAM cycle
   * - decision read
     - 0
     - 0
   * - decision write-back
     - 3
     - none
   * - enqueue read (second entry, group with one frame)
     - none
     - 1
   * - enqueue write, first entry
     - none
     - 2
   * - enqueue write, second entry
     - none
     - 3

Resolution in the top
---------------------

**Candidate buffers.** The top keeps a two-entry buffer for each port, filled
from its slice's candidates, and a two-entry buffer for multicast decisions.
When an entry leaves, the top returns a ``dec_credit`` pulse to the partition
that filled it.

**One-cycle resolution.** Every cycle the top looks at the head candidate, the
outstanding count and both class deficits of each port, the multicast head,
``CTRL.ENABLE`` and the disable mask, and decides what issues, as the
interface specification states (Resolution). A port that both classes want is
held by the class with the larger deficit, and by unicast on a tie. The multicast head issues as a
whole or not at all, once it holds every such port of its effective mask and
each port of that mask has a free entry. It is held back at least four cycles
after the previous multicast decision. Each slice lane takes one of its ports
that can issue, round-robin, and at a port that multicast holds unicast needs
two free entries. A unicast pick therefore never takes the entry that the
multicast decision needs, and the lane picks do not wait for the 16-port AND
of the multicast test. All terms come from registers. The credit loop (return
at the pins, count, resolution, lane register) is two cycles and must not
grow, because the framers' credit loop fixes it.

**Class deficits.** Each port keeps a unicast and a multicast deficit, 18 bits
signed. Only a decision of the class that holds a contested port changes them,
by its frame length. When both deficits of the port are then negative each
gains its quantum from ``CLASS_QUANTUM``. Both saturate, as a guard only.

Neither class starves. A deficit falls only when its class issues at a port
that it holds, and a class holds a port only while its deficit is at least
that of the other. A refill comes as soon as both are negative, and with quanta
of at least one maximum frame it leaves neither negative. A holder therefore
never starts below zero, and both deficits stay between minus one maximum
frame and one quantum. Call the holder's deficit less the other's its lead. A
run of charged decisions of one class at a port starts with a lead of at most
one maximum frame, the frame that the other class was charged last, and it ends
once the lead is spent, the last frame going at most one maximum frame past
it. A refill changes the lead by the difference of the two quanta, and at most
one refill falls in a run, because it leaves the deficit of the waiting class
not negative. A run therefore takes at most two maximum frames plus that
difference, which is never more than one quantum of the running class plus
one maximum frame. That is the bound that the interface specification states
(Resolution), 32,766 bytes at the reset quanta.

The bound holds for multicast because every unicast decision at a port that
unicast holds is charged. While the multicast head waits, the unicast run at
each port of its mask therefore ends, and multicast then holds the port until
the head is decided, since nothing else changes its deficits there. Unicast
at a held port still uses the entries beyond one, uncharged, so a slow framer
at one port of a mask does not stop unicast at the others, and a held port
that has a free entry keeps it for the head. The head then waits only for the
next credit at each port of its mask that has none. With ``FRAMER_DEPTH`` at 1
a held port has no second entry, and unicast there waits for the multicast
decision.

**Credits.** The top counts the outstanding entries of each port, which
saturate at zero. A port has a free entry while its count is below
``FRAMER_DEPTH``. A port at full rate issues one decision every 10.75 cycles
(74.4 Mpps), so the reset depth of 8 keeps it at full rate while the loop from
a decision at the pins to the next decision that its returned credit allows is
at most 8 x 10.75 = 86 cycles. The scheduler's part of that loop is the two
cycles from a credit at the pins to the next decision, and the framer has the
rest.

**Stall status and port disable.** A port whose count stays above zero with no
credit returned for ``STALL_LIMIT`` cycles sets its bit in ``STALL_STATUS``.
Software then sets its bit in ``PORT_DISABLE``. A disabled port is removed from
every multicast mask at the resolution, the buffered decision included. Until
then a stuck framer holds back multicast to every mask that has its port, and
once the port is disabled it stops no other port. Its outstanding count is held at
zero while it is disabled, because the entries in its framer will never be
returned if the framer is reset. Software clears the bit only after that framer
has been reset or drained, so that the count and the framer agree again.

**Decision lanes.** Each slice lane and the multicast lane end in a register
at the east pins, with its sequence number. A lane carries at most one
decision per cycle.

Register ring
-------------

The ring carries bytes and a strobe on ``ring_clk`` through the top's node and
the five partition nodes in the order the interface specification gives, which
also gives the frame, the commands and the status codes. Each node registers
the ring once and forwards every byte. A node that accepts an access carries
it to ``clk`` with a request toggle and a two-stage synchronizer, holding the
address and data stable, and the answer returns the same way. The partition's
register block performs the access. A ``MEM_CMD`` access waits for a slot of
its partition and takes it.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous pins. Each partition takes them
through two-stage synchronizers of its own, and every register has a
synchronous reset from the synchronizer of its domain, since the kit has no
scan flop with an asynchronous reset. Registers therefore take their reset
values one edge after the synchronizer asserts. A port that takes transfers
must refuse them in that cycle. The top gates ``enqN_ready`` with its
synchronized core reset, and the ring node takes no frame while its
synchronized ring reset is asserted. The synchronizers resolve independently,
and partitions may enter and leave reset one cycle apart. That is harmless,
because nothing moves between them until software sets ``CTRL.ENABLE``. Each
reset pin must stay low for at least three cycles of its clock, so that every
synchronizer samples it.

After the core reset ends, each partition clears its SRAMs with an address
sweep that writes zero words (128 cycles for the queue SRAMs, 256 for the
others) and then sets ``STATUS.SWEEP_DONE``. A zero word is the empty state of
every word. For instance, a zero TAT equals ``now`` after the reset, and every
ONU conforms.

The interface specification (Resets) states what a reset of each domain does.
The reasons are as follows.

* **Core reset alone.** The windows, the credits and the configuration are all
  lost, and the scheduler waits for software. The lanes stay not ready and no
  decision issues until software sets ``CTRL.ENABLE``. Before that, the framers
  are reset or drained, because the outstanding counts restart at zero and
  would otherwise stand for places that are already taken. Software writes the
  whole configuration again, since the sweep cleared the member masks,
  profiles and classes with it. The buffer manager clears its windows and
  announces again, in their original order, every frame that it had announced
  and not seen fetched, because the scheduler no longer holds them and the
  manager would otherwise wait for fetches that never come. A ring access to a
  partition in reset or in its sweep ends with an error, because a write there
  would be lost and a read would return cleared state.
* **Ring reset alone.** Scheduling keeps the configuration it had, since all of
  it lives in the core domain. Each toggle reloads from the other side's
  synchronized toggle during its own reset, and the held address and data are
  not reset. A ring reset after an odd number of accesses therefore does not
  look like a new request, and an access in flight completes in the core
  domain with its result unreported.
* **Both resets.** The acknowledge is itself in reset, so reloading the request
  toggle from it would leave the toggle undefined. The request toggle is
  therefore reset to 0 when the core reset is also seen, and while either reset
  is seen in the core domain the acknowledge follows the synchronized request
  and no access starts. Request and acknowledge are equal when the resets end,
  whichever ends first.

Latency and rates
-----------------

The specification allows at most 15 cycles without contention from an enqueue
at the west pins to the decision that includes it at the east pins. Cycle 0 is
the edge at which the lane registers the event. The table gives the planned
allocation of 12 cycles. The RTL writes the length one cycle after the
enqueue stage counts the frame, and the port's registered backlog sees it one
cycle later still. The port select therefore takes the new frame from the
length write register in the cycle after the enqueue stage, which keeps the
slice to its allocation in every slot phase.

.. list-table:: Unicast, enqueue to decision
   :header-rows: 1

   * - Cycle
     - Where
     - Step
   * - 0
     - top west
     - lane registered at the pins
   * - 1
     - spine
     - dispatch, registered at the dispatch output
   * - 2
     - slice
     - input register
   * - 3
     - slice
     - enqueue stage, length written, occupancy set
   * - 4 to 5
     - slice
     - wait for a slot (up to one cycle), S0 port select
   * - 6
     - slice
     - S1 queue find
   * - 7
     - slice
     - S2 queue and ONU words read
   * - 8 to 9
     - slice
     - S3 and S4 arithmetic
   * - 10
     - slice
     - S5 write-back, candidate register at the slice output
   * - 11
     - spine
     - candidate buffer in the top
   * - 12
     - top east
     - resolution and lane register, decision at the pins

A multicast event takes the same way through ``u_mcast``, with up to three
cycles of wait for the decision phase of the four-cycle slot and a group find
of two cycles. The phases are those of the slot module, and its least
favourable alignment must keep the decision at the pins by cycle 15. The
allocation below leaves two cycles in hand.

.. list-table:: Multicast, enqueue to decision
   :header-rows: 1

   * - Cycle
     - Where
     - Step
   * - 0
     - top west
     - lane registered at the pins
   * - 1
     - spine
     - dispatch, registered at the head of the multicast FIFO
   * - 2
     - ``u_mcast``
     - input register
   * - 3
     - ``u_mcast``
     - enqueue stage, occupancy set, head length kept for forwarding
   * - 4 to 7
     - ``u_mcast``
     - wait for the slot (up to three cycles), group find, first cycle
   * - 8
     - ``u_mcast``
     - group find, second cycle, group picked
   * - 9
     - ``u_mcast``
     - decision and pop, group and length words read
   * - 10
     - ``u_mcast``
     - head length merged from the batch and forwarded
   * - 11
     - ``u_mcast``
     - candidate register at the partition output, DRR arithmetic, stay or
       move
   * - 12
     - spine
     - multicast buffer in the top
   * - 13
     - top east
     - resolution and lane register, decision at the pins

Accounting events and hold messages are deferred and are not on this path.

Bench run ``+test=latency`` sends frames in every phase of both slots and
measures 12 cycles at most, unicast and multicast. The whole sign-off runs of
every level record that figure (``bench_enq_to_decision_cycles``), the third
run in *Whole sign-off run of the top* among them.

**Window and the rate of one queue.** The window contract is stated in the
interface specification (Window contract). A frame leaves the window when its
decision is taken in S5, before it reaches the pins. One queue alone sends
three frames per loop, where the loop is the enqueue-to-decision latency (at
most 13 cycles, the larger of the two allocations above) plus the buffer
manager's turnaround from a decision at the pins to the next announcement of
that queue. A 50G port at minimum frame size needs one
frame per 10.75 cycles, so the loop may take at most 3 x 10.75 = 32.3 cycles,
and the turnaround at most 19 cycles. At 19 cycles one queue reaches 3/32 of
the clock, 75 M frames per second. A window of two frames would need a
turnaround of 9 cycles, which leaves the buffer manager almost no time. A group
alone sends two frames per loop with the same turnaround of 19 cycles, 2/32 of
the clock or 50 M frames per second, which fills a 50G port for frames of 105
bytes and longer.

Floorplan
---------

Areas and outlines
~~~~~~~~~~~~~~~~~~

Partition outlines follow from the standard-cell area, the SRAM sizes of the
kit's LEFs and the target utilization, which is standard-cell area over core
area less SRAM area. The first version of this plan took the planned cells at
an assumed mean of 0.12 um\ :sup:`2` per placed cell, about what small placed
designs in this kit show. That gave slices of 105.41 x 69.12 um, a multicast
partition of 77.76 x 69.12 um and a block of about 311.9 x 150.1 um. The
outlines were fixed instead at RTL freeze from the standard-cell area measured
after placement (*RTL freeze*, Outlines), which is larger, mostly because of
the slice's flops (see the sizing at the start).

.. list-table:: SRAM macros (kit LEFs)
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um\ :sup:`2`)
     - Pins
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 280.9
     - 210 signal pins on one side, M4
   * - ``fakeram7_256x34``
     - 8.93 x 42.00
     - 375.1
     - 79 signal pins on one side, M4
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.2
     - 139 signal pins on one side, M4
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 351.1
     - 75 signal pins on one side, M4

.. list-table:: Partition outlines, fixed at RTL freeze
   :header-rows: 1

   * - Partition
     - Cell area (um\ :sup:`2`)
     - SRAM area (um\ :sup:`2`)
     - Utilization
     - Core (um)
     - Outline (um)
   * - ``hqs_slice``
     - 3,941.4
     - 2,200.9
     - 54%
     - 122.472 x 77.76
     - 123.552 x 78.84
   * - ``hqs_mcast``
     - 2,242.0
     - 1,053.4
     - 52%
     - 69.336 x 77.76
     - 70.416 x 78.84

The core is 288 rows high (77.76 um, rows of 0.27 um) with a margin of
0.54 um on each side, so each outline is 292 rows, an even number. The north
copies are mirrored about the x axis, and an even number of rows keeps their
rails on the same grid as the south copies. Both partitions take the same
number of rows, chosen so that two rows of partitions and the spine give the
block about 2 to 1 (*First synthesis and placement, and the choice of queues
per port*). Widths go in steps of 0.432 um, a common multiple of the site
(0.054 um) and the M5 pitch (0.048 um), so that the pins of each copy land on
the top's tracks. The core width is ``(cell area / utilization + SRAM area) /
77.76``, and the outline width is rounded up to that step.

.. list-table:: Top placement (lower-left corners)
   :header-rows: 1

   * - Instance or region
     - Orientation
     - x, y (um)
     - Size (um)
   * - ``u_slice2``
     - R0
     - 0.432, 0.54
     - 123.552 x 78.84
   * - ``u_slice3``
     - R0
     - 135.648, 0.54
     - 123.552 x 78.84
   * - ``u_slice0``
     - MX
     - 0.432, 91.26
     - 123.552 x 78.84
   * - ``u_slice1``
     - MX
     - 135.648, 91.26
     - 123.552 x 78.84
   * - ``u_mcast``
     - MX
     - 270.864, 91.26
     - 70.416 x 78.84
   * - top east region
     -
     - 270.864, 0.54
     - 70.416 x 78.84
   * - spine
     -
     - 0.432, 79.38
     - 340.848 x 11.88
   * - channels
     -
     - 123.984 and 259.2 (both rows)
     - 11.664 wide

The die is therefore 341.712 x 170.64 um, 2.0 to 1, long side east-west, with
a core margin of 0.432 um east and west and 0.54 um north and south. The spine
is 44 rows (11.88 um) high and runs the whole width between the two rows of
partitions. The channels are 27 steps of 0.432 um (11.664 um), under the limit
of 12 um, and hold only repeaters and clock buffers. Their rows are narrower
than 14 um beside a macro, so the top places their tap cells itself rather
than relying on the kit's tap insertion, which leaves such rows bare.

::

                     north: ring_in_*, ring_out_*, ring_clk, ring_rst_n
   170.6 +----------------+----+----------------+----+-------------+
         | u_slice0 (MX)  | ch | u_slice1 (MX)  | ch | u_mcast (MX)|
         | SRAMs north    |    | SRAMs north    |    | SRAMs north |
    91.3 +----------------+----+----------------+----+-------------+
  enq -> | top west: lanes, dispatch     spine         top east    |
    79.4 +----------------+----+----------------+----+-------------+
         | u_slice2 (R0)  | ch | u_slice3 (R0)  | ch | top east:   | -> dec_*
         | SRAMs south    |    | SRAMs south    |    | resolution, | <- credit_ret
         |                |    |                |    | lanes       |
       0 +----------------+----+----------------+----+-------------+
         0             124.0  135.6          259.2  270.9       341.7
                  south: clk (under the west channel), rst_n, scan_*

Partitions route on M1 to M6, so over them the top has only M7, which is
vertical in ASAP7. Every east-west net of the top therefore runs in the spine,
and north-south nets such as the ring and scan pins may cross a partition on
M7. Each partition has its signal pins and its clock pin on the edge that
faces the spine, on M5, in three groups: ``enq_*`` at the west end, clocks,
resets, ring and scan in the middle, and ``dec_*``, ``acct_*`` and
``hold_*`` at the east end. The clock pin sits at the middle of the edge. The
top east region holds the candidate buffers, the resolution, the credit
counters and the lane registers next to the east pins. The top west end of the
spine holds the lane buffers and the dispatch next to the west pins. The 68
west pins fit in the spine's height on M4 and M6.

Inside a partition the SRAMs sit along the edge away from the spine, with their
pins facing the logic. The kit's SRAMs have all signal pins on one side edge,
so they are placed in facing pairs, and each channel between a pair holds the
pins of two SRAMs and the logic that drives them. In the slice the order from
west to east is the debt SRAM, the four queue SRAMs and the ONU SRAM, with a
halo of 2.16 um around each. The registers that capture SRAM read data are
placed next to the SRAM pins, since paths that start at a memory are usually
the critical ones (*Designing a 45nm high-performance processor with IC
Compiler*, SNUG India 2008, section 3.0, placement techniques).

**Spine routing.** The busiest cut of the spine, at the west channel, carries
about 220 nets (an estimate): dispatch to the east slices and to ``u_mcast``
(75), candidates and their credits from the west slices (56), accounting to the
west slices (31, most of them shared), holds from the west slices (20), and the
ring, scan and resets (about 40). The spine has 247 M4 and 185 M6 tracks, about
345 of them free of power and pin access. The cut is therefore about two thirds
full.

Partition ports and budgets
---------------------------

Every partition port on ``clk`` is registered inside the partition, so each
crossing runs register, partition pin, top wire, partition pin, register, and
no path passes through a second partition. For a path through nested
partitions the budget needs a stage margin for each partition that it
crosses (*Major timing and implementation challenges in multi-level
hierarchical partitioning and modelling*, section a, i, unpredictable data
path distribution across the interface). Ours cross none, so each budget has
three terms. Of the 1,215 ps left after the setup uncertainty, each partition
keeps 340 ps on its side and the top 535 ps for its wire. Port budgets count
from the mean clock arrival of the partition's registers.

The partition's 340 ps cover a register next to the pin. Its clock-to-output
is about 95 ps at SS with a small load (kit Liberty), and an input needs about
40 ps of setup, which leaves room for placement. The top's 535 ps cover the
wire, the skew between the two registers (up to 100 ps) and the on-chip
variation of the clock paths that the two sides do not share (about 35 ps).

For the wire the plan assumes 40 ps per 100 um for repeated M4 to M7 wires at SS,
the upper end of the usual 25 to 40 ps, and 25 ps per 100 um for hold. The
kit is slower than that. With the platform's layer resistance and capacitance
(M6 at 11.9 ohm and 0.176 fF per um) and a x12 buffer every 150 to 200 um, a
hand estimate gives about 45 ps per 100 um on M6 and 60 on M4. Even at
85 ps per 100 um the longest crossing takes 200 ps and fits the top's share.
Distances below are Manhattan, from the pin groups to the top's registers,
for the copy farthest from (or nearest to) the other end.

.. list-table:: Partition crossings on ``clk`` (estimates)
   :header-rows: 1

   * - Ports
     - From, to
     - Far copy, wire
     - At 40 ps per 100 um
     - Near copy, wire
   * - slice ``enq_valid``, ``enq_data``, ``enq_credit``
     - top west dispatch, slice
     - ``u_slice1``, 125 um
     - 50 ps
     - ``u_slice0``, 6 um
   * - slice ``dec_valid``, ``dec_data``, ``dec_credit``
     - slice, top east candidate buffers
     - ``u_slice0``, 235 um
     - 94 ps
     - ``u_slice3``, 50 um
   * - slice ``acct_valid``, ``acct_data``
     - top east, slice
     - ``u_slice0``, 235 um
     - 94 ps
     - ``u_slice3``, 50 um
   * - slice ``hold_valid``, ``hold_data``
     - slice, top register at ``u_mcast``
     - ``u_slice0``, 200 um
     - 80 ps
     - ``u_slice3``, 31 um
   * - ``u_mcast`` ``enq_*``
     - top west dispatch, ``u_mcast``
     - 230 um
     - 92 ps
     - same
   * - ``u_mcast`` ``dec_*``
     - ``u_mcast``, top east
     - 50 um
     - 20 ps
     - 17 um
   * - ``u_mcast`` ``hold_*``
     - top register, ``u_mcast``
     - 10 um
     - 4 ps
     - same

Every crossing fits one cycle with several hundred picoseconds in hand, so no
register is added along the spine, and the accounting events need none of the
extra registers that the first version of this plan allowed. Ring hops are at
most about 160 um (``u_mcast`` to ``u_slice3`` across the spine), some 65 ps of
a 10 ns period, and each side of a ring port gets 4 ns as at the top pins.

**Replicated copies.** One slice netlist sits in four placements, and a copy
far from the other end of a crossing sees more wire and, unless the tree
prevents it, a later clock than a near one. The near copy then fails hold at
the fast corner while the far one fails setup at the slow corner on the same
ports (*Major timing and implementation challenges in multi-level hierarchical
partitioning and modelling*, section c, sub-optimal optimization and
replication issues). The clock part is removed by balancing the trunk by delay
so that the clock pins of all copies see the same arrival within 20 ps at each
corner (see Clock tree). The wire part stays, and the one set of slice budgets
covers its envelope, with setup from the far copy and hold from the near one.

**Hold at crossings.** The worst hold case is a top register that launches
early (430 ps) into the latest slice register (490 ps) of the nearest copy.
With the on-chip variation on the unshared parts of the two clock paths (about
35 ps), the hold uncertainty and the flop's hold time, that needs about 115 ps,
of which the launching flop's minimum clock-to-output gives about 72 ps at SS.
The unshared part starts at the trunk's branch point above the partition, so a
crossing sees more of it than a path inside a partition (same paper, section a,
ii, uncommon paths inside and outside partition boundaries). The remaining
40 ps or so must come from the input path inside the partition. A minimum input
delay of 0 at the partition's mean arrival asks for roughly that much on every
``clk`` input, in all four copies alike, because the partition's latest
registers lie above its mean and its own clock paths are derated. The flat hold
run checks it. Where the nearest copy falls short, the fix goes into the
constraints of the partition and not into one copy. Outputs of a partition are
captured by top registers that arrive at most about 40 ps after the launching
register, which its clock-to-output nearly covers. Where the wire is short the
top adds a small delay cell, on the decisions of ``u_mcast`` and on the
candidates and holds of the nearest slice copy, about 75 bits in all.

``rst_n`` and ``ring_rst_n`` reach only the first stage of each synchronizer.
They are bounded to one core period and carry no hold check. The bound keeps
the copies' releases close, but a release near a clock edge can still be taken
one cycle apart by two copies (see Resets).

External ports
~~~~~~~~~~~~~~

The specification's limits give the external budgets. Like the sign-off
command, the plan counts them from the mean clock arrival at the registers of the
block. The constraints take the register nearest that mean as the reference pin
of every port delay (``at_mean_arrival``), and the flat timing run reads the
same constraints. The mean is taken over the registers that a run sees. The
runs of the top alone see the partitions only through their views, and there
the mean is that of the top's own registers, 429.4 ps after the top's clock
pin at SS and 247.7 ps at FF (final layout stage of the top on 9eb1334). The
flat timing run sees every register of the block, whose mean is about 449 ps
at SS and 251 ps at FF. That figure follows from the means of each level's
registers in its final layout stage and the trunk arrivals of *Flat timing,
clock reports and the own checks*. The chip's clock tree must bring the
neighbours' registers to that arrival, or their budgets shrink by the
difference. The first version of this section counted the budgets from the
clock pin, which no run ever timed, and which the decision outputs would miss
by about 270 ps.

.. list-table:: External port budgets, flat slack of the layouts of 9eb1334 (setup at SS, hold at FF)
   :header-rows: 1

   * - Ports
     - Budget
     - Path
     - Setup, hold (ps)
   * - ``enq*_valid``, ``enq*_data``
     - input 500 ps (specification)
     - lane register at the west pins
     - +72.9, +31.1
   * - ``enq*_ready``
     - output 500 ps
     - register at the west pins
     - +385.6, +55.5
   * - ``credit_ret``
     - input 560 ps (specification)
     - credit counters in the top east region, through their adders
     - +15.8, +15.5
   * - ``dec_*``
     - output 625 ps (specification)
     - lane registers at the east pins
     - +189.4, +20.1
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns each (specification)
     - top ring node in the spine, about 70 um from the north pins
     - +4,981.5, +66.1
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 4 ns each, shift mode
     - chain heads and tails, ``scan_en`` tree
     - +5,271.4, +52.1

Because ``enq*_ready`` goes to the buffer manager next door, it gets the same
500 ps as the enqueue inputs. The scan ports get the ring's 4 ns of the 100 MHz
shift period. ``scan_en`` is timed as an input in the shift mode and held at 0
in the functional mode, and its hold delay sits at the root of its buffer tree,
since one net serves every chain.

The credit inputs keep the least setup, because each bit enters the adder of
its port's outstanding count in the same cycle, about 520 ps of logic after
its 560 ps budget. The counters sit in the top east region, next to the east
pins. Input hold needs little delay, since an input that changes at the mean
arrival (minimum input delay 0) reaches registers clocked within about 30 ps
of it.

Clock tree
----------

The clock pin is on the south edge under the west channel. The top's trunk
runs up that channel to the spine and from there to each partition's clock
pin. The four slice pins lie about 67.6 um either side of the channel, so the
trunk to them is symmetric, and the branch to ``u_mcast`` is the long one. Each
branch is balanced by delay against the routed per-corner view of its
partition, written without a driving cell, and the top's own registers are
balanced to the arrivals below. The trunk is placed by script, and the
partition trees are built beneath it. ``ring_clk`` has its own small tree from
the north edge to each ring node.

.. list-table:: Clock arrivals at SS, from the top's clock pin
   :header-rows: 1

   * - Sinks
     - Planned (ps)
     - Measured (ps)
   * - partition clock pins (trunk)
     - 155 to 175
     - 239 to 241 slices, 267 ``u_mcast``
   * - partition registers
     - 440 to 490 (285 to 315 inside the partition)
     - 440 to 461 slices (201 to 220 inside), 431 to 443 ``u_mcast``
   * - partition SRAM clock pins
     - 405 to 435 (250 to 260 inside the partition)
     - 410 to 430 slices, 400 to 402 ``u_mcast``
   * - top registers, those at the external pins (lanes, ``enq*_ready``,
       ``credit_ret``, decision lanes) among them
     - 430 to 480 (410 to 430 at the external pins)
     - 423 to 436

The measured column comes from the flat clock report on the layouts of commit
9eb1334 (*Flat timing, clock reports and the own checks*). The partition trees
came out 65 to 115 ps shorter than planned and the trunk 65 to 110 ps longer,
and the registers of the partitions (431 to 461 ps) sit around those of the top
(423 to 436 ps). The top's registers form one tree, built by the tree builder
and fed from the trunk as one more branch, so the registers at the external
pins are balanced with the others and are not clocked early. The port budgets
allow that, because they count from the mean arrival (External ports). The
spine holds its cells to 30% of its area, so that the trunk buffers and the
lane registers find room there. The targets below hold with the measured
figures.

.. list-table:: Clock targets
   :header-rows: 1

   * - Item
     - Limit
     - Plan
   * - insertion delay, clock pin to any flop or SRAM clock pin of any copy
     - 600 ps
     - 490 ps (measured 461 ps)
   * - skew within a partition
     - 80 ps
     - 65 ps, SRAM pins 250, registers up to 315 (measured 49 ps)
   * - skew across the hierarchy
     - 100 ps
     - 85 ps, 405 to 490 (measured 61 ps)
   * - arrival of the decision lane registers
     - set by the 625 ps output delay, at most about 470 ps
     - 430 ps (measured at most 436 ps)

The first version of this plan gave the trunk 200 ps and the slice tree 350 ps.
Counted from the clock pin, that left 40 ps for the clock-to-output of the
decision lane registers and their wires to the pins, so both were shortened.
The plan then also clocked the registers at the external pins ahead of the
top's other registers (the planned column above). Once the budgets counted
from the mean arrival (External ports), no early group was needed, and the
flow builds none.

The SRAM clock pins hang on the register tree of their partition, not on a
separate tree. Once the tree stands, each SRAM gets a clock buffer of its own,
fed from the input net of the nearest leaf buffer or from a net further up
that branch. The net and the buffer size are those that bring the SRAM's
clock pin nearest 35 ps ahead of the mean of the partition's registers. That
helps the setup of the read path and the hold of the SRAM inputs, which need
about 50 ps of hold at every corner (an estimate from the typical model), and
stays inside the 80 ps limit. Measured, the SRAM pins of each slice sit about
35 ps ahead of the mean of its registers. At FF all arrivals shrink to roughly
55% and the skews with them. The flat per-instance skew report gives the
measured figures for each copy at SS and FF.

Power
-----

Partitions build their grid on M1 to M6 with their supply pins on M6. The top
adds M7 straps over everything and M8 and M9 above, and reaches the
partitions' M6 pins through M7. The block is fed from bumps on a 40 um pitch,
VDD and VSS staggered, each taken as a source on the M9 strap under a 16 um
pad. The drops of the two levels add, and the specification's 3% static limit
is therefore shared as 1% inside a partition and 2% in the top.

.. list-table:: Power, planned and from the workload run (estimates)
   :header-rows: 1

   * - Level
     - SRAMs
     - Clock
     - Logic
     - Planned total
     - Workload run at TT
   * - slice, each
     - 12 mW (6 x 2 mW)
     - 4 mW
     - 1 mW
     - 17 mW
     - 41.3 mW
   * - multicast
     - 4 mW (2 x 2 mW)
     - 1.5 mW
     - 0.5 mW
     - 6 mW
     - 12.3 mW
   * - top
     - none
     - 2 mW
     - 0.5 mW
     - 2.5 mW
     - 181.6 mW for the whole block

Each SRAM is taken as 2 mW (an estimate, since the model is typical only).
Clock power assumes about 1.6 fF per flop for its clock pin and its share of
the tree at 0.7 V, and logic power 10% activity. Together that is about 77 mW,
two thirds of it in the SRAMs. The last column gives the power from the
activity of bench run ``+test=workload`` on the final layouts: the fourth run
of *Whole sign-off run of the routed slice*, the sixth run of *Whole sign-off
run of the multicast partition* and the third run of *Whole sign-off run of
the top*, which counts each partition at its own run's figure. Those runs
still count each SRAM at 2 mW on its typical view, so their figures are
estimates as well. They are more than twice the plan, and the IR drop checks
use them.

Power recovery
--------------

Release 1.1 draws 181.7 mW on the workload run at TT (release 1.0 drew 181.6
mW, the last column above), more than twice the plan. The breakdown (*Power
breakdown*, from the sign-off runs of release 1.1) shows where. A level's
groups and the consumers above 5% of it are:

.. list-table:: Consumers above 5% of a level, release 1.1
   :header-rows: 1

   * - Consumer
     - Slice (41.3 mW)
     - Multicast (12.3 mW)
     - Block (181.7 mW)
   * - SRAM clock pins
     - 21.5 mW, 52%
     - 4.3 mW, 35%
     - 90.4 mW, 50%
   * - SRAM estimate (2 mW an SRAM)
     - 12.0 mW, 29%
     - 4.0 mW, 33%
     - 52.0 mW, 29%
   * - registers
     - 4.1 mW, 10%
     - 2.5 mW, 21%
     - 21.4 mW, 12%
   * - clock tree
     - 2.2 mW, 5%
     - 1.1 mW, 9%
     - 10.9 mW, 6%

Combinational logic and leakage stay under 2% at every level, and the top's
own cells draw 4.3 mW, 2.4% of the block.

**SRAM clock pins.** The kit's SRAM views charge 1.345 pJ for every rise and
every fall of a clock pin, whether or not the memory is enabled, which is 2.15
mW a pin at 800 MHz. A slice has ten pins (the four queue memories have a read
and a write clock) and the multicast partition two. On the workload run the
ports are accessed in these shares of the cycles: the debt SRAM 50.5%, the ONU
SRAM 34.8%, each queue memory 4.2% for reads and 9.8% for writes, and the two
multicast SRAMs 1.4%. Each SRAM wrapper therefore gets a clock gate per port,
enabled by that port's access, so that a memory is clocked only in the cycles
that read or write it. The pins of a slice then draw 2.15 mW x 1.41 = 3.0 mW
instead of 21.5, and those of the multicast partition 0.06 mW, which saves
about 78 mW over the block.

**SRAM estimate.** The specification's 2 mW an SRAM is added to each memory
whatever it does, 52 mW in all. No design change moves it.

**Registers.** Only the configuration registers sat behind clock gates. Of a
slice's 4,883 ``clk`` flops, 76% are in registers that load a new value in
fewer than 10% of the cycles, and of the multicast partition's 2,642, 99%. The
large event-loaded banks are the state of each queue (occupancy and head,
1,024 flops), of each ONU (blocked bit, release stamp and age, 1,152 flops)
and of each multicast group (occupancy, head pointer and hold bits, 1,792
flops). They are clocked in banks through the project's clock gate: 16 banks
of 16 queues (64 flops), 16 banks of 8 ONUs (72 flops) and 32 banks of 8
groups (56 flops). A bank's gate opens in reset and in every cycle in which
one of the events below can change a member of the bank.

.. list-table:: Events that open a bank's gate
   :header-rows: 1

   * - Bank
     - Events
   * - 16 queues of one port
     - the enqueue stage's counted event for one of them, a decision that
       removes a frame from one of them
   * - 8 ONUs
     - a block set or a release stamp for one of them, a TAT written by a
       decision or by a ``MEM_CMD`` write of the ONU word, the calendar scan
       finding one of them due (the 16 ONUs of the scan group, in the cycle
       that releases one), the reopen of every ONU after a write of
       ``ONU_TICK`` or a profile, and the quarter tick of the age
   * - 8 groups
     - an enqueue taken into one of them, a decision's pop of one of them, a
       hold or a release message from any of the four slices for one of them

A gate that is shut holds registers whose next value equals their value, so
the function does not change. At about 0.84 uW a flop (the registers' power
over their count), the banks save up to 1.8 mW a slice and 1.4 mW in the
multicast partition before the gates' own power and the cycles in which they
open, and the leaf nets behind the gates save part of the tree's power. The
other banks are small, or load on most cycles (the port shaper's tokens, the
port select's vectors), or are recomputed each cycle from configuration (the
debt thresholds), and keep their clocks, as do the status registers that
load on events (``MEM_DATA``, the drop and stall counts).

**Clock tree.** The tree's power falls with the gating, since the leaf nets
behind a shut gate stop. Nothing else is changed in it.

Not changed: the debt walk reads and writes the debt SRAM in half the cycles
even where every debt is zero. Skipping those visits would need a flag per
group in flops. Data gating of arithmetic has nothing to save, since
combinational power is under 2% at every level.

With both gatings the block is expected at about 95 mW on the same run
(181.7 less 78 for the SRAM pins and about 8 for the banks), against the
specification's target of 140 mW The layouts of release 1.2 gave 88.6 mW
(*Clock gating of release 1.2*).

Clock gating in the tree
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM port's gate is a large clock-gating cell (``ICGx5``) beside its
macro, because the macro's clock pin takes 25 fF and the smallest cell took
180 ps at SS to drive it. The gate replaces the SRAM pin as the sink that the
flow hangs on the register tree. Its clock buffer and tap are chosen, as
before, so that the SRAM pin itself lands 35 ps ahead of the mean of the
registers, with the gate's 65 ps in the path. The registers that capture read
data therefore see the same early SRAM edge as in release 1.1, and the gate's
depth costs them nothing.

A gate samples its enable while its clock input is low, and must have it
before that input rises. The clock input of an SRAM's gate rises about 65 ps
(SS) before the SRAM pin and 100 ps before the registers' mean, so an enable
path has that much less than a path between registers. The enables are the
SRAMs' chip and port enables and a bank's compares of the event's index with
the bank number, ORed over its events. Every event is a register or one or two
gates after one. In the routed slice the SRAM gates' enables have 291 ps of
setup slack at SS and the bank gates' 186 ps, the multicast partition's bank
gates 264 ps, and their hold at FF is 90 ps or more (the layouts of release
1.3, ``runs/release_1_3.rst``).

In the shift mode ``scan_en`` holds every bank gate open through the gate's
test input, so that every chain shifts in every cycle. The SRAM gates' test
inputs are tied low, since no chain passes through a memory. The first
functional cycle after the shift finds the banks in the state that was shifted
in, and their gates follow the enables of that cycle.

The core reset of each partition is synchronous to ``clk`` (two-stage
synchronizer). Every bank's enable includes the reset, so the bank is clocked
in each cycle of reset and loads its reset value, and no gate depends on
state that reset has not yet set. The SRAM gates follow their ports' enables
in reset too, and open for every write of the sweep that clears the SRAMs
after it. The four-state reset simulation checks that no control output is
unknown after reset with the gates in place.

The ring reaches the ONU banks through ``MEM_CMD`` (a write of an ONU word)
and through the reopen of every ONU after a write of ``ONU_TICK`` or a
profile, and both are events of those banks. An update in the same cycle
opens the same gate, and the registers take the same value as without the
gate. The configuration registers keep their own gates, which open on a write
or in reset.

The tree builder traces the clock through each bank gate and balances the
registers behind it with the free ones, so a gated register sees its gate and
its own subtree where a free register sees buffers. The partition's skew is
judged over all registers and SRAM pins. In the routed slice the registers
arrive between 215 and 251 ps at SS and the SRAM pins between 188 and 205 ps,
62 ps in all against the 80 ps limit, and hold at FF needed repair cells of
3.4% of the slice's cell area (the layouts of release 1.3). The gates change
nothing at the top, whose port budgets count from the partitions' mean
arrivals as before.

Cells
-----

**Threshold voltage.** Flops, clock buffers and hold cells are RVT. Logic may
use LVT and SLVT, with SLVT at most 32% of cells at every level, so that the
flat design meets the limit whatever the mix of levels. The paths that need
SLVT are the slice's arithmetic cycles and queue find, the multicast find and
the top's resolution. A script counts SLVT cells per level after synthesis and
after routing. If a level passes 30%, SLVT is confined to those modules.

**Hold cells.** Hold repair may use the kit's HB delay cells, which the
platform otherwise bars. Hold-repair cells stay under 10% of cell area at each
level, and a script sums them per level after each routed run.

.. list-table:: Hold-cell area (estimates)
   :header-rows: 1

   * - Level
     - Main source
     - Area
   * - slice
     - 694 SRAM inputs, about one small delay cell each at FF after the
       early SRAM clock, and the ``clk`` inputs
     - about 2% of 2,640 um\ :sup:`2`
   * - multicast
     - SRAM inputs and ``clk`` inputs
     - about 1% of 2,160 um\ :sup:`2`
   * - top
     - 130 external ``clk`` inputs at 0.71 um\ :sup:`2` each, the ring and
       scan inputs and a few crossings
     - about 110 um\ :sup:`2`, 8% of 1,440 um\ :sup:`2`

The top is the tightest level, because its external inputs must wait for a
clock that arrives 430 ps after the edge at the pin.

Estimates and their sources
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value here
     - Replaced by
   * - mean cell area, flop counts
     - 0.12 um\ :sup:`2`, 6,000 flops per slice
     - the first synthesis of each level
   * - partition and top outlines
     - 105.41 x 69.12, 77.76 x 69.12, 311.9 x 150.1 um (first version)
     - the outlines fixed at RTL freeze (Areas and outlines)
   * - wire delay
     - 40 ps per 100 um (setup), 25 (hold)
     - the first top placement
   * - SRAM read, hold and power
     - 240 ps, 50 ps, 2 mW
     - nothing better, since the kit's models are typical only
   * - slice stage timing
     - two arithmetic cycles fit
     - placed slice timing at SS
   * - clock arrivals and skews
     - tables above
     - flat per-instance skew report
   * - hold-cell area
     - 2%, 1%, 8%
     - routed slice hold and hold-repair area, and the same script on
       each routed level
   * - power
     - 77 mW
     - 181.6 mW from the activity of bench run ``+test=workload`` (Power),
       itself an estimate because of the SRAMs, and 88.6 mW with the clock
       gating of release 1.2 (Power recovery)
   * - spine nets
     - 220 at the busiest cut
     - global routing of the top
   * - hold delay of the debt loop
     - 12 cycles
     - bench run ``+test=multicast``

References
----------

* *Major timing and implementation challenges in multi-level hierarchical
  partitioning and modelling*, section "Challenges in multi-level hierarchical
  timing closure and implementation": a, i (budgets across nested partitions),
  a, ii (uncommon clock paths across partition boundaries) and c (sub-optimal
  optimization and replication issues, a replicated instance far from the
  clock root).
* *Designing a 45nm high-performance processor with IC Compiler*, SNUG India
  2008, section 3.0 (placement techniques for paths that start at memories).
