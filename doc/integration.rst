Integration notes of PASTORALE-HQS
==================================

PASTORALE-HQS is the downstream scheduler of a 16-port 50G-PON OLT. It comes
as one hard block, ``hqs_top``, which holds four copies of the slice partition
(``u_slice0`` to ``u_slice3``), the multicast partition ``u_mcast``, the
dispatch and resolution logic of the top, and 26 SRAMs. The chip places it as
a macro and connects it to four neighbours, which are the packet buffer manager
on the west edge, the PON MAC framers on the east edge, the register ring on
the north edge, and the clock, reset and test sources on the south edge. What
is seen at the pins and in the registers is specified in the interface
specification (*Interface of PASTORALE-HQS*), and the reasons behind the
floorplan, the clock tree and the budgets are given in the plan (*Plan of
PASTORALE-HQS*).

.. list-table:: The block, the layouts of release 1.3, built from the sources of 21f0444
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - die
     - 341.712 x 170.640 um (58,309.7 um\ :sup:`2`)
     - *Layouts at the freeze outlines*, kept in release 1.3
   * - routing layers
     - signals on M1 to M7, supplies up to M9
     - the top's sign-off configuration
   * - cells after routing
     - 155,441 cells and 26 SRAMs (28,747 in each slice, 16,674 in the
       multicast partition, 23,779 in the top), against 155,668 in release
       1.2 and 153,169 in release 1.1
     - ``make check-cells-hqs_top``, layouts of release 1.3
   * - clocks
     - ``clk`` 800 MHz, ``ring_clk`` 100 MHz, asynchronous to each other
     - interface specification, Pins
   * - power, workload run at TT
     - 88.5 mW (see Power), against 181.7 mW in release 1.1
     - whole sign-off run of the top, release 1.3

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

The buffer manager announces each frame once, keeps the lane rule and the
window contract of the interface specification (Enqueue lanes), and waits
while ``enqN_ready`` is 0. The lanes have no other back-pressure. The framers
get at most one decision per cycle on each lane and no back-pressure. They must
therefore be able to take every decision that their free entries allow. They
return a credit for each entry that they free, four bits a port on
``credit_ret``, and the block counts at most ``FRAMER_DEPTH`` entries (8 after
reset) outstanding per port. The event and decision formats and the credit
rules are given in the interface specification (Enqueue lanes, Decision
lanes).

Pin map
-------

The table below is generated from the final layout of the top by
``scripts/pin_map.tcl``, with the command that made it in its first lines. It
gives each port group, bus bits collapsed, with its edge, its layers, the
number of pins and the span of their centres along the edge. The bits of
neighbouring buses interleave, so a span says where a group's bits lie, not
that it holds that stretch alone. The enqueue pins are level with the spine
between the two rows of partitions, where the lane registers sit. The decision
and credit pins run up the east edge from the south-east corner to the spine,
next to the candidate buffers and the resolution. The ring pins lie over the
channel between ``u_slice0`` and ``u_slice1``, and the clock, reset and scan
pins under the channel between ``u_slice2`` and ``u_slice3``, where the clock
trunk starts.

.. include:: ../runs/pin_map_hqs_top.rst

Clocking
--------

The clock pin ``clk`` is on the south edge (see the table of clock pins in the
pin map above). The trunk of the top runs up the channel between ``u_slice2``
and ``u_slice3`` to the spine and from there to the clock pin of each
partition, and each partition builds its own tree below that pin. The table
gives the arrival of the rising edge at the registers and SRAM clock pins of
each instance, from the clock pin of the top. The latest arrival is the
insertion delay. The limits on insertion delay and skew are those of the plan
(Clock tree, Clock targets).

.. list-table:: ``clk`` from the top's clock pin (ps), ``make check-clock-hqs_top`` on the layouts of release 1.3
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
     - 4,899 (10)
     - 390.5
     - 452.8
     - 62.3
     - 211.0
     - 250.8
     - 39.7
   * - ``u_slice1``
     - 4,899 (10)
     - 391.8
     - 454.2
     - 62.3
     - 212.6
     - 252.3
     - 39.7
   * - ``u_slice2``
     - 4,899 (10)
     - 390.2
     - 452.6
     - 62.3
     - 210.8
     - 250.5
     - 39.7
   * - ``u_slice3``
     - 4,899 (10)
     - 391.7
     - 454.1
     - 62.3
     - 212.5
     - 252.2
     - 39.7
   * - ``u_mcast``
     - 2,646 (2)
     - 402.5
     - 439.5
     - 37.0
     - 225.9
     - 243.3
     - 17.5
   * - top's own registers
     - 2,657 (0)
     - 421.7
     - 439.1
     - 17.4
     - 240.1
     - 250.3
     - 10.2
   * - whole block
     - 24,899 (42)
     - 390.2
     - 454.2
     - 63.9
     - 210.8
     - 252.3
     - 41.5

The functional and shift modes give the same trees, and the check runs both.
Each SRAM clock pin now sits behind the clock gate of its port. The gate is
hung on the register tree where the tree stage aims the pin about 35 ps ahead
of the mean of its partition's registers, as in release 1.1 (plan, Clock
gating in the tree). In the routed layouts the SRAM pins land at 390 to 408 ps
in the slices and 409 ps in ``u_mcast`` at SS. The final report of each
partition (``build/hqs_slice/reports/6_final.txt`` and
``build/hqs_mcast/reports/6_final.txt``) puts the mean of its SRAM pins
37.6 ps (slice) and 16.8 ps (multicast) ahead of the mean of its registers at
SS. The tree builder traces the clock through the bank gates and balances the
registers behind them with the free ones. The clock check reports no arrival
at the partitions' clock pins, so the trunk's share of these arrivals is not
given for release 1.3. Each partition, timed alone from its clock pin, shows
the same skew, with its SRAM pins at 188 to 205 ps (slice) and 194 ps
(multicast) at SS.

.. list-table:: ``clk`` from the partition's own clock pin (ps), ``make check-clock-hqs_slice`` and ``make check-clock-hqs_mcast`` on the layouts of release 1.3
   :header-rows: 1

   * - Partition
     - SS earliest
     - SS latest
     - SS skew
     - FF earliest
     - FF latest
     - FF skew
   * - ``hqs_slice``
     - 188.4
     - 250.7
     - 62.3
     - 101.2
     - 141.0
     - 39.7
   * - ``hqs_mcast``
     - 187.8
     - 224.8
     - 37.0
     - 101.9
     - 119.4
     - 17.5

Release 1.2 adds clock gates to the trees below the clock pins (see Release
1.2). Each SRAM port is clocked through an ``ICGx5`` beside its macro, enabled
by that port's read or write. The queue, ONU and group state is clocked in
banks, each behind an ``ICGx1`` that opens on its members' events and in
reset, and the configuration registers keep the gates that they had before.

.. list-table:: Clock gates of release 1.3, counted in the synthesized netlists of 21f0444 (``build/hqs_slice/1_synth.v``, ``build/hqs_mcast/1_synth.v``, ``build/hqs_top/1_synth.v``), the same as in release 1.2
   :header-rows: 1

   * - Level
     - Configuration
     - SRAM ports
     - Banks
     - Total
   * - ``hqs_slice``, each
     - 50
     - 10
     - 32 (16 of 16 queues, 16 of 8 ONUs)
     - 92
   * - ``hqs_mcast``
     - 1
     - 2
     - 32 (of 8 groups)
     - 35
   * - ``hqs_top``
     - 1
     - 0
     - 0
     - 1

In the shift mode ``scan_en`` holds every bank and configuration gate open
through its test input, so every chain shifts in every cycle. The test inputs
of the SRAM gates are tied low, since no chain passes through a memory. A gate
takes its enable while its clock input is low, and an SRAM gate's clock input
rises about 100 ps ahead of the registers' mean at SS (plan, Clock gating in
the tree). In the routed slice of release 1.3 the enables have 291 ps (SRAM
gates) and 186 ps (bank gates) of setup slack at SS, and the multicast
partition's bank gates 264 ps (``runs/release_1_3.rst``).

``ring_clk`` has a small tree of its own from the north edge to the six ring
nodes. The ring crosses to ``clk`` in each node through a request toggle and
a two-stage synchronizer, with address and data held stable, so the two
clocks need no phase relation.

.. list-table:: ``ring_clk`` from the top's ``ring_clk`` pin (ps), ``make check-clock-hqs_top`` on the layouts of release 1.3
   :header-rows: 1

   * - Instance
     - Sinks
     - SS earliest
     - SS latest
     - SS skew
     - FF earliest
     - FF latest
     - FF skew
   * - ``u_slice0``
     - 107
     - 239.5
     - 241.1
     - 1.6
     - 136.7
     - 138.6
     - 1.9
   * - ``u_slice1``
     - 107
     - 244.2
     - 245.8
     - 1.6
     - 140.3
     - 142.2
     - 1.9
   * - ``u_slice2``
     - 107
     - 239.4
     - 241.0
     - 1.6
     - 136.6
     - 138.5
     - 1.9
   * - ``u_slice3``
     - 107
     - 244.2
     - 245.8
     - 1.6
     - 140.3
     - 142.2
     - 1.9
   * - ``u_mcast``
     - 107
     - 273.9
     - 275.3
     - 1.4
     - 164.4
     - 166.2
     - 1.9
   * - top's own registers
     - 116
     - 267.6
     - 273.9
     - 6.3
     - 159.8
     - 165.2
     - 5.3
   * - whole block
     - 651
     - 239.4
     - 275.3
     - 35.8
     - 136.6
     - 166.2
     - 29.6

Inside a partition alone, ``ring_clk`` takes 98.7 to 100.2 ps at SS and
53.4 to 55.3 ps at FF in the slice, and 117.9 to 119.3 ps and 63.2 to 65.1 ps
in the multicast partition (``make check-clock-hqs_slice`` and ``make
check-clock-hqs_mcast``, layouts of release 1.3).

Every external budget is counted from the mean clock arrival at the registers
of the block, as the constraints and the sign-off command both do. The
constraints take the register that ``at_mean_arrival`` picks as the reference
pin of every input and output delay. The table below gives that arrival for
``clk``. The budgets on ``ring_clk`` count in the same way from the mean
arrival at the registers of the ring nodes, which lies within the 239.4 to
275.3 ps (SS) of the table above. The clock tree of the chip must bring the
registers of the neighbours to that arrival, or their budgets shrink by the
difference. The registers of the top at the external pins are balanced with
its other registers.

.. list-table:: Clock arrival that the port budgets rest on (ps, from the top's clock pin)
   :header-rows: 1

   * - Registers
     - SS
     - FF
     - Source
   * - the reference of every ``clk`` budget, the mean arrival at the
       registers that the run sees (the top's own in the runs of the top
       alone, every register of the block in the flat run)
     - 429.4 alone, about 449 flat
     - 247.7 alone, about 251 flat
     - the plan (External ports), from the layouts of 9eb1334 (release 1.0)
   * - the mean arrival at the top's 2,657 register clock pins in the run of
       the top alone
     - 425.2
     - 243.5
     - the top's final report (``build/hqs_top/reports/6_final.txt``),
       layouts of release 1.3
   * - top registers, those at the external pins (lanes, ``enq*_ready``,
       ``credit_ret``, decision lanes) among them
     - 421.7 to 439.1
     - 240.1 to 250.3
     - ``make check-clock-hqs_top``, layouts of release 1.3

The top's registers of release 1.3 arrive at 421.7 to 439.1 ps at SS and
240.1 to 250.3 ps at FF, against 423.1 to 436.2 ps and 242.2 to 251.6 ps on
the layouts of 9eb1334. Their mean in the run of the top alone is 4.2 ps
earlier than release 1.0's at both SS and FF, so the reference that the
budgets count from has moved with it. Neither the clock check nor
the final report gives the mean over every register of the block, and the
flat figures in the table are therefore release 1.0's.

The Liberty views of the hand-off are written with the routed tree
propagated, so they carry the block's insertion delay at its clock pins, and
the chip's tree can balance the block as one sink with that delay.

Power
-----

Each partition has its grid on M1 to M6 with its supply pins on M6. The top
adds rails on M1 and M2 in its own regions, M7 straps over the whole block and
M8 and M9 straps above, and joins the M6 pins of the partitions from M7. The
supply pins of the top are its M9 straps, 62 shapes for ``VDD`` and 63 for
``VSS`` (see the table of supply pins in the pin map above).

.. list-table:: Straps of the top (``flow/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch of each net (um)
   * - M7
     - 0.544
     - 0.448
     - 10.8
   * - M8
     - 1.6
     - 1.1
     - 5.4
   * - M9
     - 1.6
     - 1.1
     - 5.4

The block is fed from bumps on a 40 um pitch for each net, with every ``VSS``
bump half a pitch from the ``VDD`` bumps in both axes. Each bump feeds the M9
straps of its net that lie wholly under its 16 um pad. A strap lies under a pad
when its centre is within 7.2 um of the centre of the pad. With a strap of each
net every 5.4 um, a pad therefore covers two or three straps of its net
wherever the bump map of the chip falls. The limits in the table are the split
of the specification's 3% static drop that the plan derives (Power).

.. list-table:: Power and static IR drop of the layouts of release 1.3 (estimates, resting on the SRAMs' typical views)
   :header-rows: 1

   * - Level
     - Power, workload run at TT
     - IR drop
     - Limit
     - Supplies fed at
     - Run
   * - ``hqs_slice``, each
     - 19.6 mW
     - 0.21% ``VDD``, 0.22% ``VSS``
     - 1%
     - the partition's M6 pins
     - whole sign-off run of the slice, release 1.3
   * - ``hqs_mcast``
     - 5.6 mW
     - 0.14% ``VDD``, 0.17% ``VSS``
     - 1%
     - the partition's M6 pins
     - whole sign-off run of the multicast partition, release 1.3
   * - ``hqs_top``, whole block
     - 88.5 mW
     - 0.49% ``VDD``, 0.55% ``VSS``
     - 2%
     - 36 ``VDD`` and 32 ``VSS`` bumps, on the M9 straps under each pad
     - whole sign-off run of the top, release 1.3

The top counts each partition at the power of the whole run of that partition.
Each SRAM is counted at 2 mW, an estimate, because the kit has typical views
only. Release 1.1 drew 181.7 mW on the same run (41.3 mW a slice, 12.3 mW in
the multicast partition), and half of it went into the SRAM clock pins, which
the kit's views charge on every edge whether or not the memory is enabled
(*Power breakdown*). The SRAM gates, added in release 1.2, clock each pin
only in the cycles that use it. The specification's 2 mW an SRAM is now 52 mW
of the block's 88.5 mW (59%), 61% of a slice's and 71% of the multicast
partition's, and no design change moves it (``make power-breakdown`` on the
whole sign-off runs of release 1.3). On the earlier grid (M8 and M9
straps every 21.6 um) the top read 1.78% and 1.86% with every M9 pin an ideal
supply, and 6.41% and 8.95% from the bumps, since a third of the pads covered
no strap of their net (*Static IR drop of the top from its bumps*).

Port budgets
------------

The neighbours must meet the budgets below in the functional mode. In the shift
mode every port gets 4 ns of the 10 ns period on each side. Each budget counts
from the mean clock arrival at the registers of the block (see Clocking). The
constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every
output with 10 fF, in both modes, and the sign-off configuration of the top
uses the same drive and load. The chip must stay within them or time the block
again with the drive and load that it has. The slack column is release 1.0's,
the flat timing of the layouts of 9eb1334, setup at SS and hold at FF, as the
plan (External ports) records it for each port group. The flat run of release
1.3 gives the ports only as a whole: +33.3 ps setup at SS and +10.8 ps hold
at FF from the input ports, and +73.9 ps and +25.8 ps to the output ports
(``make check-flat``, layouts of release 1.3).

.. list-table:: Budgets outside the pins, functional mode
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget (max)
     - Hold (min)
     - Slack, setup and hold (ps), layouts of 9eb1334
   * - ``enq*_valid``, ``enq*_data``
     - in
     - ``clk``
     - 500 ps
     - 0
     - +72.9, +31.1
   * - ``enq*_ready``
     - out
     - ``clk``
     - 500 ps
     - 0
     - +385.6, +55.5
   * - ``credit_ret``
     - in
     - ``clk``
     - 560 ps
     - 0
     - +15.8, +15.5
   * - ``dec_*``
     - out
     - ``clk``
     - 625 ps
     - 0
     - +189.4, +20.1
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - ``ring_clk``
     - 4 ns
     - 0
     - +4,981.5, +66.1
   * - ``scan_in``, ``scan_out`` of the ``clk`` chains
     - in, out
     - ``clk``
     - 500 ps, 625 ps
     - 0
     - within the port totals below
   * - ``scan_in``, ``scan_out`` of the ``ring_clk`` chains (bits 2, 5, 8,
       11, 14, 17)
     - in, out
     - ``ring_clk``
     - 4 ns
     - 0
     - within the port totals below

``enqN_ready`` goes back to the buffer manager, so it has the same 500 ps as
the lanes. On the layouts of 9eb1334 the credit inputs had the least setup
slack, because each bit enters the adder of its port's outstanding count in
the same cycle.

``make check-flat`` times the whole block, each copy of the slice where it
stands, with the top's constraints in both modes at SS and FF. Since release
1.3 the top's constraints derate the SRAMs by 10% in this run, as the
partitions' constraints do. Every group passes with no failing endpoint.

.. list-table:: Flat timing, functional mode, ``make check-flat`` on the layouts of release 1.3 (slack in ps)
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - from input ports
     - +33.3
     - +48.2
     - +338.9
     - +10.8
   * - to output ports
     - +73.9
     - +45.7
     - +308.3
     - +25.8
   * - ending in ``u_slice0``
     - +67.6
     - +49.4
     - +445.4
     - +16.0
   * - ending in ``u_slice1``
     - +67.6
     - +49.4
     - +500.5
     - +16.0
   * - ending in ``u_slice2``
     - +67.6
     - +49.4
     - +468.9
     - +16.0
   * - ending in ``u_slice3``
     - +67.6
     - +49.4
     - +489.7
     - +16.0
   * - ending in ``u_mcast``
     - +115.1
     - +46.2
     - +437.4
     - +13.7
   * - ending in the top (its own registers and the output ports)
     - +29.3
     - +40.1
     - +308.3
     - +10.8
   * - all paths
     - +29.3
     - +40.1
     - +308.3
     - +10.8

The worst setup (+29.3 ps at SS) ends at a register of the top. It starts
neither at an input port, whose paths keep +33.3 ps or more, nor in a
partition, whose paths out keep +73.9 ps or more, so it runs between
registers of the top. The closest hold (+10.8 ps at FF) runs from an input
port to a register of the top. The check gives these groups and names no
single port or register. The worst output at SS has the same slack as the
worst path out of ``u_mcast``, +73.9 ps. The check also gives the paths into
and out of each partition. At SS the least setup slack into a partition is
+167.4 ps (``u_mcast``) and out of one +73.9 ps (``u_mcast``). The flat run
does not split the outputs by port group. In the shift mode the worst setup
slack is +730.8 ps at SS and +988.2 ps at FF, and the worst hold +40.1 ps at
SS and +10.8 ps at FF.

``rst_n`` and ``ring_rst_n`` are asynchronous. Each partition takes them
through two-stage synchronizers of its own, and the pins are timed to reach
every first stage within one core period (1.25 ns). Each synchronizer
resolves on its own, so the partitions may enter and leave reset one cycle
apart. Each reset pin must stay low for at least three cycles of its clock,
and when both are asserted together they must be low together for at least
three ``ring_clk`` cycles, so that every synchronizer takes the reset. A
shorter pulse can reset some partitions and not others. Leaving reset apart is
harmless, because nothing passes between them until ``CTRL.ENABLE`` is set. The chip needs no timing between the reset pins and either clock.
``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode,
and the constraints time no path from it. It must be settled when the first
shift or capture edge comes.

Resets and restart
------------------

The two resets act alone or together. The interface specification (Resets)
gives the full behaviour, and the table sums it up.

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

After a core reset the framers are reset or drained first. The buffer manager
then clears its windows and announces again, in their original order, every
frame that it had announced and not seen fetched. The plan (Resets) gives the
reasons for both steps.

A port whose framer stops returning credits is taken out as follows. When the
count of a port stays above zero with no credit for ``STALL_LIMIT`` cycles, its
bit in ``STALL_STATUS`` is set. Software then sets the bit of the port in
``PORT_DISABLE``. From then on the port is removed from every multicast mask,
the buffered decision included, and its outstanding count is held at zero. The
stuck framer therefore holds up no other port. Software clears the bit again
only after that framer has been reset or drained, so that the count and the
framer agree, and clears the ``STALL_STATUS`` bit by writing a 1 to it.

Programming over the ring
-------------------------

The ring passes eight-byte frames on ``ring_clk`` through six nodes in the
order top (hop 0), ``u_slice0``, ``u_slice1``, ``u_mcast``, ``u_slice3``,
``u_slice2`` (hop 5). The frame format, the commands, the status codes and the
delay through the ring are given in the interface specification (Register
ring). An access takes two frames.

#. A write (command 1) or read (command 2) frame names the node by its hop
   and carries the address and data. It returns with ``ACCEPTED`` in its last
   byte, or ``BUSY`` while the node still has an access in flight, in which
   case it is sent again.
#. A fetch (command 3) to the same hop, sent 40 ring cycles or more later
   (counted at ``ring_in`` from byte 0 of the request to byte 0 of the
   fetch), returns ``DONE_OK`` with the read data or ``DONE_ERR``. Every
   access, ``MEM_CMD`` included, is done by then.

``DONE_ERR`` means an address outside the map, a write to a read-only
register, a partition in reset or still clearing its SRAMs, or a core reset
during the access. After a core reset the sequence is therefore as follows.

#. Read ``STATUS`` of hops 1 to 5 until ``SWEEP_DONE`` is 1 in all
   partitions.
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
``ring_clk``, and the top has three of the same kind. No chain mixes the
clocks, and none needs a lockup latch. The interface specification (Scan
chains) describes the inversion between stages and the shift mode, in which
all chains run at 100 MHz (10 ns period).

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

.. list-table:: Chain lengths, layouts of release 1.3
   :header-rows: 1

   * - Chains
     - Flops (first, second, third chain)
     - Source
   * - top
     - 1,328, 1,329 and 116
     - the top's chain report (``build/hqs_top/scan_chains.txt``)
   * - each slice
     - 2,441, 2,442 and 107
     - the slice's chain report (``build/hqs_slice/scan_chains.txt``)
   * - ``u_mcast``
     - 1,321, 1,321 and 107
     - the multicast partition's chain report
       (``build/hqs_mcast/scan_chains.txt``)
   * - all 18 chains
     - 25,482, every chain shifting with no wrong or unknown bit, through
       the gated banks
     - ``make check-scan-hqs_top``, layouts of release 1.3

The longest chains, 2,442 flops in each slice, set the shift time of a
pattern, about 24.4 us at 100 MHz.

Limits of this release
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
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
     - 155,441 cells after routing against the 118,000 estimated
     - 32% above the estimate, mostly in the slice's per-queue and per-ONU
       flops (*First synthesis and placement, and the choice of queues per
       port*, and the counts per level in the first table of this page)

The figures on this page come from the layouts of release 1.3, built from
the sources of 21f0444, in which every level was implemented again from
synthesis at the outlines and pins of release 1.2. The figures of each
partition timed alone come from the same layouts. Power and IR drop are still
those of the whole sign-off runs of release 1.3 on the same layouts. A figure
that no run of release 1.3 measured again is marked as release 1.0's, from
the layouts of commit 9eb1334, or as release 1.2's.

Release 1.1
-----------

Release 1.1 counts each slice's multicast debt in units of 4 bytes, so that
no byte decided is lost from a debt for any ``DEBT_LIMIT``, ``DEBT_REPAY`` or
frame length (interface specification, Accounting and holds). Release 1.0
counted bytes in 15 bits and saturated at 32,767, so with a limit near the
top a held group was released before it had repaid what it sent. The fix
changes one module of the slice and was made as an ECO on release 1.0's
routed layouts (*ECO of release 1.1*): the slice gained 696 cells of new
arithmetic and the repair's 45 buffers and lost 646 gates of the old, with
its ports, pins, outline, clock tree and every standing cell in place, and the
top and the multicast partition are release 1.0's. At commit 46148ed the RTL
and testbench of release 1.1 are those of release 1.0 with a patch applied at
build time, and its hand-off views come from the ECO layouts. On main the
change is part of ``rtl/`` and ``tb/``.

For the chip the pins, the outline, the clock tree and the budgets are
unchanged. Software sees the new rounding: a frame is charged its length
rounded up to a multiple of 4, ``DEBT_REPAY`` is repaid in whole units of 4
bytes (1 to 3 repay nothing), and ``DEBT_LIMIT`` values that differ only in
their two lowest bits hold at the same debt.

Release 1.2
-----------

Release 1.2 recovers power with clock gating and changes no function (plan,
Power recovery). Each SRAM port is clocked through a gate enabled by that
port's access, and the queue, ONU and multicast group state is clocked in
banks behind gates that open on their members' events or in reset. Every
level was implemented again from synthesis at release 1.1's outlines, pins
and floorplan (*Clock gating of release 1.2*).

For the chip the pins, the outline and the budgets are unchanged, and software
sees no difference. The clock tree contains 202 more gates, 42 in each slice
and 34 in the multicast partition (see Clocking). In release 1.2 the block's
insertion delay at SS was 453.7 ps, against 460.7 ps in release 1.1, and the
top's registers arrived 5 to 8 ps earlier at SS, which moved the mean arrival
that the budgets count from. The block drew 89.7 mW on the workload run at
TT, against 181.7 mW in release 1.1 (see Power). The hand-off views were those
of the layouts of release 1.2.

Release 1.3
-----------

Release 1.3 mends four defects of release 1.2. The port shaper's token count,
kept in 1/256 byte, now stops at -2^25 (-131,072 bytes) instead of at -8,192
bytes (interface specification, Scheduling seen at the pins). The resolution between unicast and
multicast lets the class with the larger deficit hold a port that both want,
charges only the holder, and lets unicast at a port that multicast holds use
every entry but the last. A multicast head backlogged under full framers is
therefore decided within the bound that the interface specification states
(Resolution). ``enqN_ready`` is 0 from the edge at which the synchronized
reset asserts, and a port's stall is reached once its count of cycles without
a credit is at or above ``STALL_LIMIT``. The top's constraints derate the
SRAMs by 10% in the flat timing run, as the partitions' constraints do, and
the clock tree's skew limit is 62 ps at every level. Every level was
implemented again from the sources of 21f0444.

For the chip the pins, the outline and the budgets are unchanged. Software
sees the new resolution rule (interface specification, Resolution), the reset
timing (interface specification, Resets), and the stated rules for
``FRAMER_DEPTH`` (1 to 15) and ``CLASS_QUANTUM`` (at least 16,383 each). The
skew of the slice at SS is 62.3 ps, against 33.5 ps in release 1.2, and the
block's insertion delay at SS is 454.2 ps, against 453.7 ps in release 1.2
(see Clocking).

Open items
----------

Release 1.0 is commit 6f5b0ff. ``make signoff`` and ``make handoff`` from a
fresh clone of it reached the verdicts and figures of the signed-off layouts
of 9eb1334, and a first run of the same kind, on c66b94d, rebuilt those
layouts bit for bit (*make signoff from a fresh clone*). Release 1.1 is the
ECO on those layouts, and ``make signoff`` from a fresh clone of b171adc
rebuilt its layouts bit for bit with the same verdicts and figures (*make
signoff from a fresh clone*, Release 1.1). Release 1.3 is built by ``make
signoff`` from a clean checkout of 21f0444, its whole sign-off runs and
release runs gave SIGNOFF PASS at every level, and the results are recorded
in ``runs/release_1_3.rst``. These items remain open in release 1.3.

* The power and IR figures rest on the SRAMs' typical views at 2 mW each and
  on the plan's bump grid (40 um, VDD and VSS staggered), not on a package's
  bump map. They are estimates.
* The tightest margins are the setup between registers of the top
  (+29.3 ps at SS, flat) and the hold from an input port to a register of the
  top (+10.8 ps at FF, flat), in the layouts of release 1.3.
* The skew of the slice is 62.3 ps of its 80 ps at SS, against 33.5 ps in
  release 1.2 and 48.7 ps in release 1.1. The clock check gives only the
  earliest and latest arrival of each partition, so it does not show where
  the registers behind the slice's clock gates fall within that spread.
* The testbench's twelve runs took 18.3 to 18.9 s of processor time in the
  bench checks of the whole sign-off runs of release 1.3, and the sign-off
  command asks for under 40 s (``tb/plan.rst``, Run time).
* A write of ``DEBT_REPAY[p]`` that meets a walk visit can release the group
  one visit early or late (review row E1). The interface states it, and the
  bench does not judge debts while such a write is in flight.
* The reset value of the quarter pulse of slice 2 (top mutant 29) is caught
  only by ``make check-age-wrap``, which the mutant check does not run. Three
  quarters of the time wrap take about 325 s of simulation, eight times the
  bench's limit (``tb/plan.rst``, Surviving mutants).
* The multicast partition's mutant 13, which holds the enable of the length
  SRAM's clock gate at 1, survives. The memory is then clocked in its idle
  cycles as well, which changes no result, and the bench has no test of
  clock activity.
