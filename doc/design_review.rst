Design review
=============

The table keeps the results of the plan's review (R1 to R12) and of a second
review of the plan (C1 to C6), each row a worked case that broke the plan.
Rows C1 to C6 were held for the plan, which now carries each fix. The last
column names what covers each row, and runs/ records the results.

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

Changes since the reviews
-------------------------

Three changes to the architecture came after both reviews and have not been
through a review of the same kind yet.

* Wrap protection of the ONU timestamps. The plan had a scrub that visits every
  ONU well within half the wrap period and takes a decision slot at a forced
  deadline. The slice keeps a two-bit age per ONU instead, which every quarter
  of the wrap advances and every TAT write clears, and an ONU of age three is
  taken as conforming from the present time. No slot is taken, so the slice
  keeps 400 M decisions per second. Covered by bench run ``+test=onu_block``
  for the shaping, not for the wrap itself, which needs 2^20 cycles.
* Class deficits. Only the class that wins a conflict is charged, so the
  deficits stay within one maximum frame and one quantum. Covered by bench
  run ``+test=conflict``.
* Multicast enqueue capacity. The plan gave ``u_mcast`` one enqueue per
  four-cycle slot, the same as its decision rate, so a saturated enqueue path
  never drained and about one slot in 15 was lost (467 of 500 in
  ``+test=multicast``). The member SRAM now holds the two window lengths of a
  group, a head pointer per group in flops pops a frame without an SRAM write,
  and the member mask moves to the group word. An enqueue into an empty group
  is then a blind write, and a slot takes up to two events. Covered by
  ``+test=multicast`` (500 of 500 slots) and ``+test=latency``. Where every
  event finds a frame in its group, the partition still takes one per slot.
