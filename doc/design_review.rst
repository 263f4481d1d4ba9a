Design review
=============

The plan of PASTORALE-HQS was reviewed twice by working concrete cases through
it. Each row of the table below is a case that broke the plan, with its fix
and the test or run that covers it. Rows R1 to R12 come from the first review
and rows C1 to C6 from the second, and the plan now carries each fix. The run
records hold the results. A third review, of the architecture changes made
after these two, follows the table (rows D1 to D11), a fourth, of the debt
unit of release 1.1, comes next (rows E1 to E9), and a fifth, of the clock
gating of release 1.2, ends the page (rows G1 to G7).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - A queue held two announced frames. A burst of three frames to one
       queue, or any burst on a busy port whose DRR turn was far away, found
       the window full, and the third frame, announced only once, was never
       decided.
     - serious
     - A window of three frames per queue and two per group, kept by the
       buffer manager as a flow-control contract. An event beyond the window
       breaks the contract and is dropped and counted.
     - bench run ``+test=bursts``
   * - R2
     - A slot read queue A while its next field was empty, and an enqueue
       wrote the new length a cycle later. The slot's write-back then wrote
       the word back as read, and the new length was lost.
     - serious
     - Occupancy and head index of every queue are flops. The length fields
       form a ring that a decision never rewrites. An enqueue writes one field
       under the write mask, and the write-back masks the length fields out.
     - bench run ``+test=enq_vs_dec``
   * - R3
     - The queue find saw backlog only. With 126 of a port's 128 queues on
       ONUs out of tokens, each DRR round spent 126 slots sending nothing, and
       the open ONU got 3 to 34 M frames per second instead of 74.4 M.
     - serious
     - A blocked bit per ONU in flops, masked into the find and cleared by
       the calendar. A visit to an eligible queue always sends.
     - bench run ``+test=onu_block``
   * - R4
     - Both multicast SRAMs have one port and no write mask, so a decision and
       an enqueue needed four cycles, not two. The hold mask sat in SRAM, so
       the find kept picking held groups (200 of 256 held gave 56 decisions in
       256 slots), and a multicast event stopped the unicast events behind it
       in its lane.
     - serious
     - A four-cycle multicast slot with one decision and one enqueue.
       Occupancy and hold bits in flops, masked into the find. An eight-entry
       multicast FIFO at the dispatch.
     - bench run ``+test=multicast``
   * - R5
     - The next multicast decision was selected before the write-back of the
       same group, read a stale word and issued the head twice. Always moving
       on instead made DRR round robin by frame.
     - serious
     - Stay or move is decided in the read cycle and registered for the next
       select. A write-back is forwarded to a read of the same group.
     - bench run ``+test=multicast``
   * - R6
     - Each domain reset its own request toggle. A ring reset alone after an
       odd number of accesses looked like a new request and wrote reset
       values, and a core reset alone repeated the last access or acknowledged
       a write that never happened.
     - serious
     - Each toggle reloads from the other side's synchronized toggle during
       its own reset, and the held address and data are not reset. An access
       pending at a core reset ends with ``DONE_ERR``.
     - bench run ``+test=resets``
   * - R7
     - A core reset alone restarted the credit counters at full depth while
       the framers still held eight decisions, so sixteen credits stood for
       eight places. The configuration and member masks were cleared, and
       ring writes during the sweep were erased.
     - serious
     - Outstanding counts that saturate at zero. After a core reset the lanes
       stay not ready and nothing issues until software writes the
       configuration and sets ``CTRL.ENABLE``, once the framers are reset or
       drained. Ring accesses during reset and sweep end with ``DONE_ERR``.
     - bench run ``+test=resets``
   * - R8
     - Port 3's framer stopped returning credits. Group {3, 7} at the
       multicast head could never issue, group {9} behind it starved on every
       port, and port 7's multicast class deficit grew until it wrapped.
     - serious
     - A stall status per port and a port disable mask set over the ring.
       Disabled ports are removed from the multicast masks at the resolution,
       the buffered decision included. Class deficits saturate.
     - bench run ``+test=stuck_framer``
   * - R9
     - Each slice has 694 SRAM inputs that need about 50 ps of hold at every
       corner (typical-only model, an estimate). At about five buffers an
       input, hold cells came to 12 to 15% of slice cell area, over the 10%
       limit.
     - serious
     - SRAM clock pins are clocked 30 to 40 ps ahead of their registers,
       inside the 80 ps limit. HB delay cells are allowed for hold repair
       only. Flops are RVT, so no SLVT flop drives an SRAM input. A script
       sums the hold-repair area per level.
     - routed slice hold and hold-repair area
   * - R10
     - The refill, deficit and token checks in the cycle after the SRAM read
       needed about 1.1 ns, against about 0.83 ns left after the read
       (240 ps with derate, an estimate from the typical model) at SS.
     - serious
     - Two cycles of arithmetic. A port takes at most one slot in three, a
       six-cycle loop that still gives 133 M decisions per second per port.
       The ONU shaper needs no division in the slot. Unicast latency becomes
       12 of the 15 cycles.
     - placed slice timing at SS, and bench run ``+test=latency``
   * - R11
     - The trunk was balanced by wire length only, which left 20 ps for
       every balancing error, while views from before routing can be 40 ps
       off and views written with a driving cell another 25 ps.
     - minor
     - Each branch is balanced by delay against the routed per-corner view of
       its partition, written without a driving cell.
     - flat per-instance skew report
   * - R12
     - With fewer than 128 queues per port, indices above the parameter were
       holes, an odd value left one ONU with a single queue, and an index out
       of range read past the backlog vector.
     - minor
     - ``QUEUES_PER_PORT`` is even, the index field stays 7 bits, and events
       to queues out of range are dropped and counted.
     - bench run ``+test=lanes``, with out-of-range events
   * - C1
     - Events of one queue could come on both lanes. When the slice took lane
       1's event ahead of an older one on lane 0, two lengths of the queue
       were decided in swapped order.
     - serious
     - Every event of one queue or group uses the lane given by bit 0 of its
       id, and events of one lane keep their order through the dispatch, the
       multicast FIFO and the partitions. An event on the wrong lane is
       dropped and counted.
     - bench run ``+test=lanes``
   * - C2
     - After a core reset the windows were empty, but the buffer manager still
       counted its announced and unfetched frames against them. It never
       announced the next frame of those queues, and they hung.
     - serious
     - Restart rule. Before ``CTRL.ENABLE`` is set, the buffer manager clears
       its windows and announces again, in their original order, every frame
       that it had announced and not seen fetched.
     - bench run ``+test=resets``
   * - C3
     - Port 3 was disabled with eight entries outstanding, and its framer was
       then reset, so those entries never came back as credits. Enabled
       again, the port still counted eight outstanding and never issued.
     - serious
     - The outstanding count of a disabled port is held at zero. Software
       enables the port again only after its framer has been reset or
       drained.
     - bench run ``+test=stuck_framer``
   * - C4
     - The planned clock arrival of 550 ps (trunk 200 ps, slice tree 350 ps)
       left 40 ps for the lane register's clock-to-output and its wire against
       the 625 ps output delay, so the decision outputs failed at SS.
     - serious
     - Outputs are budgeted from the clock pin. The registers at the external
       pins arrive at 410 to 430 ps, with the trunk at about 165 ps and the
       partition trees at about 300 ps, and every sink stays within 100 ps.
       Input hold is budgeted against the same arrival.
     - flat per-instance skew report
   * - C5
     - A returned credit released both buffered multicast decisions in
       consecutive cycles. Their accounting events reached each slice faster
       than its debt SRAM takes one per four-cycle frame, and the accounting
       FIFO overran.
     - serious
     - Multicast decisions issue at least four cycles apart, which is the
       rule of the ``acct_*`` ports.
     - bench run ``+test=multicast``
   * - C6
     - With both resets asserted, the request toggle reloaded from an
       acknowledge that was itself in reset. Its value at the release was
       undefined, and an access could start by itself.
     - serious
     - The request toggle is reset to 0 when the core reset is also seen.
       While either reset is seen in the core domain, the acknowledge follows
       the synchronized request and no access starts.
     - bench run ``+test=resets``

Review of the later changes
---------------------------

Three changes to the architecture came after both reviews. Two of them, the
per-ONU age bits that replaced the wrap scrub and the second multicast enqueue
per slot, were reviewed in the same way. The review was made independently of
the design work, from the specification and the plan alone, and worked
concrete cases through them. Rows D1 to D11 are its findings, and each was then
checked against the RTL. Two were faults of the RTL, which was changed (commit
a5a9229), and nine were faults of the documents, which now state the rule. The
third change, charging only the class that wins a conflict, was not reviewed
then. Release 1.3 replaced it, and its review is the last section below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - D1
     - Group G holds one frame, a second event for G is in the slot's batch,
       and the slot decides G. If the batch wrote "the other field" from the
       head pointer at the time of the write, the pop would have moved it and
       the new length would overwrite the stale one.
     - minor
     - Not a fault of the RTL. The field is fixed when the event is counted,
       as ``(head + occupancy) mod 2``, and a pop never moves it. The plan
       now says so.
     - ``review_group_enqueue_at_pop`` in ``+test=enq_vs_dec``
   * - D2
     - A lone group with one frame is decided. If the pop came at the
       write-back in slot cycle 3, the find for the next slot would still see
       it backlogged and decide it twice.
     - minor
     - Not a fault of the RTL. The pop is at the edge that ends slot cycle 0,
       and the next find samples in cycle 2. The plan gives the cycle, and its
       latency table now agrees with the text.
     - ``review_lone_group_once`` in ``+test=latency``
   * - D3
     - A TAT was written at counter 2^20 - 2 and the ONU was visited 3
       quarters and 2 cycles later. The quarter crossing two cycles after the
       time sample was cleared by the age clear of that same decision, the age
       read 2, and the ONU was blocked for 31 ticks although unshaped.
     - serious
     - RTL fault, fixed. The TAT is taken as behind from an age of 2, which
       leaves a quarter of the wrap for a lost crossing. The argument in the
       plan is rewritten for it.
     - ``+test=age_wrap`` (about 4.2 million cycles, outside the sign-off
       runs, see *Testbench plan*, Directed cases on slot and shaper timing)
   * - D4
     - An unshaped ONU idle for 2.5 quarters has ``TAT - now`` at 1.5
       quarters modulo the wrap. A two's-complement reading of the difference
       calls it ahead.
     - minor
     - Not a fault of the RTL, which tests bits 29:28 of the difference. The
       plan now gives that test and warns against the other reading.
     - ``+test=age_wrap``, first half
   * - D5
     - An ONU blocked 31 ticks out when software raises ``PROFILE_TOL`` (or
       changes ``ONU_TICK``) conforms at once but kept its stamp in the old
       terms, and was decided 1,706 cycles after the write against the
       interface's bound of ``2^ONU_TICK + 16``.
     - serious
     - RTL fault, fixed. A write of ``ONU_TICK``, ``PROFILE_INCR`` or
       ``PROFILE_TOL`` unblocks every ONU of the slice for four cycles, and
       one that still does not conform is blocked again at its next visit.
       A ``MEM_CMD`` write of an ONU word already unblocked that ONU.
     - ``review_release_after_tolerance`` in ``+test=onu_block``
   * - D6
     - ``CTRL.ENABLE`` written in the first ring frame after a core reset,
       while the partitions still sweep their SRAMs. An event written ahead of
       the sweep would be cleared by it.
     - minor
     - Not a fault of the RTL. The partitions take no event and run no slot
       before their sweep ends, and the top holds the events by its credits.
       The interface now says that ENABLE may be set during the sweep and
       where early events wait.
     - ``review_enqueue_in_sweep`` in ``+test=resets``
   * - D7
     - At 64 queues per port only 128 ONUs of a slice own queues, yet the plan
       sized the per-ONU flops for 256.
     - minor
     - Not a fault of the RTL, which builds the blocked, age and stamp flops
       only for ONUs that own a queue (1,152 flops a slice). The plan now
       gives the counts, and the interface states 32 ONUs per port as this
       release's limit.
     - synthesis counts of the slice (plan, sizing)
   * - D8
     - A hold is registered during the find that picks its group. The rule
       of the interface, "not decided until released", cannot then hold to
       the cycle.
     - minor
     - Not a fault of the RTL, which checks the hold bits again in the
       decision cycle. The interface now gives the latency from the hold to
       its effect.
     - ``review_held_group`` in ``+test=multicast``
   * - D9
     - The specification puts the member mask and head length in the 256x32,
       the plan moved the mask, and the register view of a group with one or
       no frame was undefined.
     - minor
     - The plan records the SRAM contents as a deviation with its reason, and
       the interface's state-word table gives the values for zero and one
       frame and for events that arrive during the access.
     - ``review_group_views`` in ``+test=multicast``
   * - D10
     - ``PROFILE_INCR = 20,000`` with 16,000-byte frames takes the TAT more
       than a quarter ahead, which then reads as behind.
     - minor
     - The interface states the profile limit and that a profile beyond it
       is not enforced.
     - ``review_profile_at_limit`` in ``+test=onu_block``
   * - D11
     - The queue loop used a turnaround of 19 cycles and the group loop 20.
     - minor
     - One figure, 19 cycles, in both.
     - none needed

The review found the memory schedule of the multicast slot sound. Reads in
cycles 0 and 1 and writes in cycles 2 and 3 use the single port of the length
SRAM fully, and a write-back comes before the next read of the same group.
The case that the second enqueue leaves open is a slot in which every event
finds a frame in its group. The partition then takes one event per slot, as
many as it decides.

Port budgets, revisited
~~~~~~~~~~~~~~~~~~~~~~~

Case C4 was settled by budgeting the outputs "from the clock pin", which the
constraints never did. Like the sign-off command, they count every external
budget from the mean clock arrival at the registers (the ``-reference_pin``
that ``at_mean_arrival`` picks), whose measured value the plan gives (External
ports). Counted from the pin, the decision outputs would miss by about
270 ps in the layouts of 665975c, because their registers are clocked at about
430 ps. The plan (External ports) and the integration notes (Clocking) now
state this convention and what it asks of the clock tree of the chip.

Review of the debt unit (release 1.1)
-------------------------------------

Release 1.1 counts the multicast debt in units of 4 bytes (plan, Accounting
and debt). The change was reviewed in the same way as the plan, independently
of the design work, from the specification, the plan and the changed debt
module alone. The review worked the cases that the change touches through the
module's arithmetic and in a short simulation of the debt module by itself: limits of 0, 1, 32,766 and
32,767, frames of 1 to 5 and of 16,383 bytes, a limit or a repayment written
in traffic, a core reset in traffic and the sweep after it, a hold and a
release in one walk visit, repayments larger than the debt and below 4, the
largest frame at every member of a group whose debts sit just under the limit,
and the width of every intermediate value. It found the arithmetic and the
widths right in every case. Rows E1 to E9 are its findings. None needed a change
of the RTL: E1 and E2 are behaviours that release 1.0 shares, which the
interface now states, and the others were faults of the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - E1
     - A write of ``DEBT_REPAY[p]`` lands between the read and the write of a
       walk visit. The release test uses the value registered at the read and
       the repayment the new one. With a held group at 12,000 units, a write
       from 32,767 to 0 released the group with its debt above the limit, and
       a write from 0 to 32,767 repaid the debt but released the group a walk
       later.
     - minor
     - The interface states the outcome among the requests that meet: the
       group can be released one visit early or late. Registering the
       repayment with the threshold would add 52 flops to the routed slice,
       for a case that only a write in traffic reaches.
     - none. The bench does not judge debts while a setting write is in
       flight.
   * - E2
     - After ``DEBT_LIMIT`` was lowered from 0x7FFF to 4,000 with a port's
       debt at 12,288 units, an event that charged only another port held
       the group. The specification spoke of a member's debt.
     - minor
     - The interface states that the accounting of an event holds the group
       when any of its four debts is above the limit.
     - none needed
   * - E3
     - The bound of three frames past the limit rested on the two-frame
       window and an estimate of the hold loop, and the slice alone takes
       4 to 7 cycles from the event to the hold, by the frame's phase.
     - document
     - The plan derives the bound from the hold latency and states that the
       15 bits hold six of the largest frames past the limit (32,767 units).
     - bench run ``+test=lanes``: a group backlogged with 16,383-byte frames
       takes at most five, and groups on every port whose debts sit at the
       limit stay held
   * - E4
     - "The debt is never below the bytes decided less the repayments" fails
       where ``DEBT_REPAY`` is not a multiple of 4 (7 repays 4 bytes a
       visit), and contradicts the ceiling.
     - document
     - The interface defines the debt in bytes as the charges rounded up,
       less 4 bytes for each unit repaid, below the ceiling.
     - none needed
   * - E5
     - "Below 0x7FFF no debt can reach its ceiling" is false after the limit
       is lowered from 0x7FFF, when debts may already sit at the ceiling.
     - document
     - The bound is stated for a limit that has stayed below 0x7FFF since
       every debt was last at or below it.
     - none needed
   * - E6
     - Writing 0x7FFF does not release a held group. With ``DEBT_REPAY``
       below 4 a held group stays held until a core reset.
     - document
     - Both are stated.
     - none needed
   * - E7
     - The specification gave neither the walk order and start, nor that
       accounting comes before the walk in a frame, nor the latency of a hold
       or a release in the slice, so releases could only be judged within a
       walk.
     - document
     - The interface gives the frame from the end of the sweep, the walk
       from group 0 upwards, and the latencies of 4 to 7 cycles for a hold
       and 2 for a release.
     - none needed
   * - E8
     - An accounting event that arrives during the sweep is dropped, and
       neither the debt nor the port shaper is charged.
     - document
     - The interface states it, and that ``u_mcast`` decides nothing before
       the sweeps end, so no event can arrive then.
     - bench run ``+test=resets`` (``review_enqueue_in_sweep``)
   * - E9
     - The plan said holds are sent in phase 1 "of the slot" and that the
       debt frame is aligned to the cycle counter. The frame is counted from
       the end of the sweep.
     - document
     - Corrected in the plan.
     - none needed

Review of the clock gating (release 1.2)
----------------------------------------

Release 1.2 clocks each SRAM port through a gate enabled by its access and
the queue, ONU and group state in banks behind gates (plan, Power recovery and
Clock gating in the tree). The change was reviewed independently of the
design work, from the interface specification and the plan alone. The review
worked through each gate's enable in and after each reset and in the SRAM
sweep; an SRAM read captured in the cycle in which its gate closes, for every
SRAM; a stage held by contention and the decision after it, with events of
different banks in one cycle; scan shift through gated banks and the first
cycle after it; a ring write meeting a functional update; the enable's setup
at SS with the gate far from its bank; and hold at FF with one more stage in
the tree. It found the reset, the read capture and the shift sound. Rows G1 to
G7 are its findings. Each was then checked against the RTL and the routed
layouts, and none needed a change of the RTL.

To show that the bench covers each bank's events, one term at a time was
taken out of a copy of a bank's enable and bench runs were simulated on it.
The runs failed without the calendar release, the reopen or the ``MEM_CMD``
write of the ONU banks (``+test=onu_block``, and ``+test=workload`` for the
release), without the enqueue, the pop or the hold messages of the group banks
(``+test=multicast``, ``+test=holds``, ``+test=lanes``), and without the enqueue
or the decision of the queue banks (``+test=workload``, ``+test=bursts``). The
quarter tick of the ONU banks is reached only by ``make check-age-wrap``, which
fails without it (3 quarters and 2 cycles after a TAT write, an unshaped ONU
stays blocked).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - G1
     - The plan's events of an ONU bank left out the calendar scan's release.
       A blocked ONU whose seven bank neighbours are idle would then be
       released only when a quarter tick happened to meet its scan group,
       and its queues would starve.
     - serious (plan)
     - The RTL opens the bank when the scan group holds a member and
       releases one. The plan now lists every event of each bank.
     - bench run ``+test=onu_block``; the term taken out fails it
   * - G2
     - The plan said the ring writes no register of the new banks, but a
       write of ``ONU_TICK`` or a profile reopens every ONU, and a
       ``MEM_CMD`` write of an ONU word unblocks that ONU.
     - serious (plan)
     - Both are events of the ONU banks in the RTL. The plan now says so, and
       that an update in the same cycle opens the same gate.
     - bench run ``+test=onu_block``; each term taken out fails it
   * - G3
     - The plan said the tree builder balances the gate's clock input as a
       sink, which would put every gated register one gate later than the
       free ones, beyond the 80 ps and 100 ps skew limits.
     - serious (plan)
     - The tree builder traces the clock through the gates and balances the
       registers behind them. The routed slice's registers and SRAM pins
       spread over 34 ps at SS, and the plan gives the figures.
     - ``make check-clock-hqs_slice``, ``make check-clock-hqs_top``, the
       sign-off ``clocks`` check
   * - G4
     - The plan did not show that an SRAM gate's enable, which has about 100
       ps less than a path between registers, meets setup at SS.
     - document
     - The routed slice's SRAM gate enables have 285 ps of setup slack at SS
       and the bank gates' 170 ps. The plan gives the figures.
     - the sign-off ``slack`` check (gating checks)
   * - G5
     - The plan did not list a bank's enable terms exactly: four hold
       messages a cycle in the multicast partition, releases as well as
       holds, the counted enqueue rather than the input event, and the
       status registers that load on events beside the gated configuration.
     - document
     - The plan now has a table of each bank's events. The status registers
       keep their clocks.
     - the term experiments above
   * - G6
     - Hold at FF inside a partition with the gate as one more stage had no
       figures, and one delay cell on each of 2,176 bank inputs would break
       the 10% limit on hold cells.
     - document
     - The routed slice meets hold at FF (+16.6 ps) with hold cells of 3.2%
       of its cell area, and flat timing judges hold across the copies.
     - ``make check-flat``, ``make check-cells-hqs_top``
   * - G7
     - The savings were slightly high. The multicast banks' 1,792 flops at
       0.8 uW save 1.4 mW, not 1.6, and the registers' 4.1 mW over 4,883
       flops are 0.84 uW a flop. The plan gave 181.6 mW for release 1.1 in
       one place and 181.7 in another.
     - minor
     - Corrected. 181.6 mW is release 1.0's figure, and the plan says so.
     - none needed


Review of the resolution and reset corrections (release 1.3)
--------------------------------------------------------------

Release 1.3 changes the resolution between unicast and multicast at the top
and states the reset timing edge by edge (interface, Resolution and Resets;
plan, Resolution in the top and Resets). A draft of the resolution rule was
reviewed independently of the design work, from the interface specification
and the plan alone. In that draft a class that held a contested port was the
only one to issue there, whatever the free entries. The review modelled the
deficits of one port, searched every state exhaustively for frames of 5 to 7
bytes against several pairs of quanta, and worked cases at full size: runs of
16,383-byte and 60-byte frames with equal and unequal quanta, a head with
eight ports and every framer full, an empty mask, a port disabled and
``CTRL.ENABLE`` cleared while the head waits, overlapping heads, a stuck and a
slow framer, and resets at several phases with events held at the west pins.
It found the deficit range and the run bound sound, the largest run one byte
under the stated bound (32,765 bytes at the reset quanta, 81,917 with a
unicast quantum of 65,535 against 16,383). Rows R1 to R18 are its findings.
R1 changed the rule to the one that the RTL now has, in which unicast at a
port that multicast holds keeps every entry but the last. The other rows were
faults or gaps of the documents.

The final rule was then reviewed again in the same way, and modelled from the
text over four ports, three pairs of quanta, ``FRAMER_DEPTH`` 1, 2 and 8, and
frames of 60 and 16,383 bytes. No framer took more entries than its depth, no
deficit left its range, and the largest charged unicast that one head saw at
one port was 66,852 bytes against a bound of 81,918 for those quanta. Rows F1
to F11 are its findings, all of the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - In the draft, a slow framer at one port of a mask held back unicast at
       every other port that multicast held, with free entries unused, for as
       long as the head waited (about 65,000 cycles a frame with a credit
       every 65,000 cycles, which ``STALL_STATUS`` never flags).
     - serious
     - Unicast at a port that multicast holds issues while the port has two
       or more free entries, uncharged, so the head's entry stays and the
       other ports are not held back. The bound for multicast counts charged
       unicast, and the head then waits only for one entry at each port.
       With ``FRAMER_DEPTH`` at 1 a held port still waits.
     - bench run ``+test=conflict``
   * - R2
     - The interface said that ``enqN_ready`` falls after edge ``n + 2``,
       while the plan said that every register resets from the synchronizer,
       which gives ``n + 3``.
     - minor
     - The plan now says that the top gates ``enqN_ready`` with its
       synchronized reset, and that the ring node takes no frame while its
       reset is asserted.
     - bench run ``+test=resets``
   * - R3
     - Quanta below 16,383 have no defined outcome, and with quanta of 0
       unicast holds every contested port for ever.
     - minor
     - The interface states that each quantum must be at least 16,383 and
       that smaller values are not supported.
     - none (not supported)
   * - R4
     - A reset pulse shorter than a clock period can reset the top and not a
       slice, which then keeps candidate credits that never return.
     - minor
     - The interface and the integration notes give the minimum low time of
       each pin and say that a shorter pulse needs a reset that meets it.
     - none (a rule for the chip)
   * - R5
     - A multicast decision with an empty mask is never fetched, so the
       buffer manager would stop the group.
     - minor
     - The window contract counts such a frame as fetched when its decision
       is driven.
     - none (a rule for the buffer manager)
   * - R6
     - The steps after a core reset were not stated as an order.
     - minor
     - They are now to be done in the order given.
     - none (a rule for software)
   * - R7
     - An event held at the west pins across a core reset could be taken
       after the release, ahead of frames announced again.
     - minor
     - An event counts as announced only once it is taken, and the buffer
       manager withdraws one that is untaken when the core reset is
       asserted.
     - none (a rule for the buffer manager)
   * - R8
     - The stuck-framer procedure leaves open whether the stall bit comes
       back after a clear, what a ``STALL_LIMIT`` of 0 does, and what
       becomes of frames in a framer that is reset.
     - minor
     - The interface states that the bit is set in every cycle of the stall
       and that a limit of 0 flags every port with entries outstanding. The
       frames of a reset framer are left to the system (not stated).
     - bench run ``+test=stuck_framer``
   * - R9
     - The unicast bound read "between two unicast decisions", which heads
       without a unicast candidate at the port can pass.
     - document
     - It now counts the charged multicast bytes while a unicast candidate
       is the head at the port.
     - none needed
   * - R10
     - A held port also waited for the unicast runs at the other ports of
       the mask.
     - document
     - Moot under the rule of R1, since unicast at a held port keeps its
       entries but one.
     - none needed
   * - R11
     - "From then on multicast holds every contested port" missed a port
       whose candidate arrives later, and ``CTRL.ENABLE``.
     - document
     - The bound now starts once each port has used its allowance and names
       ``CTRL.ENABLE``.
     - none needed
   * - R12
     - The reset bullets mixed the two pins.
     - document
     - Split by pin.
     - none needed
   * - R13
     - The edges did not say which synchronizer they count from.
     - document
     - They count from the top's, and partitions may act one edge apart.
     - none needed
   * - R14
     - "Asserted together" was not defined.
     - document
     - Both pins low at the same time, for at least three ``ring_clk``
       cycles.
     - none needed
   * - R15
     - The edges from a ``CTRL.ENABLE`` write to the first event taken are
       not given.
     - document
     - Not stated in this release.
     - none
   * - R16
     - The plan said that a stuck framer stops no other port, which holds
       only once its port is disabled, and left ``CTRL.ENABLE`` out of the
       resolution.
     - document
     - Corrected.
     - none needed
   * - R17
     - A ``CLASS_QUANTUM`` write during a run breaks the bounds stated for
       the new quanta.
     - document
     - The interface states that the bounds hold with the larger of the old
       and new quanta until both deficits have been refilled.
     - none needed
   * - R18
     - The credit row of Requests that meet read as if a return could take
       back a decision of the same cycle.
     - document
     - The row now says that the return saturates at zero first and the
       decision then adds one.
     - none needed
   * - F1
     - The head waits also for a port of ``E`` that becomes contested late
       and still has unicast allowance, and the allowance read as if unicast
       always used it whole.
     - document
     - The decision edge now names the holding of every contested port, and
       the allowance is an upper limit.
     - none needed
   * - F2
     - After a ``CLASS_QUANTUM`` write that reverses unequal quanta, 81,915
       bytes of unicast can pass one head, more than one reading of the
       stated clause allowed.
     - minor
     - The clause now takes the larger of the two bounds until the port's
       next refill.
     - none needed
   * - F3
     - ``FRAMER_DEPTH`` lowered below the outstanding count takes away a held
       port's free entry.
     - minor
     - Free entries are defined by comparison, and the depth is lowered only
       with the port disabled or ``CTRL.ENABLE`` at 0.
     - none (a rule for software)
   * - F4
     - ``FRAMER_DEPTH`` 0 stops every port, and no stall is flagged.
     - minor
     - 0 is not supported.
     - none (not supported)
   * - F5
     - With fewer than two free entries, or a depth of 1, unicast at a held
       port waits on the framers of the whole mask.
     - document
     - Stated under the bound for unicast.
     - none needed
   * - F6
     - Which port is contested depends on candidate entries that the pins do
       not show.
     - document
     - Stated.
     - none needed
   * - F7
     - The slice lane's round robin had no pointer rule.
     - document
     - The search starts after the port chosen last, and after local port 0
       following a reset.
     - bench run ``+test=workload``
   * - F8
     - The credit row of Requests that meet said one decision where two can
       name a port at one edge.
     - document
     - Each decision naming the port adds one.
     - none needed
   * - F9
     - The plan left out the tie rule.
     - document
     - Added.
     - none needed
   * - F10
     - The four-cycle spacing could be read as edge ``t + 4`` or ``t + 5``.
     - document
     - Edge ``t + 4`` or later.
     - bench run ``+test=multicast``
   * - F11
     - The edge from which a ``PORT_DISABLE`` write acts is not given.
     - document
     - Not stated in this release.
     - none
