First synthesis and placement, and the choice of queues per port
================================================================

The plan sets ``QUEUES_PER_PORT`` once, from the first synthesis and the
first placement, so that the placed cells of all levels come nearest the
planned 118,000. Synthesis and placement of every level ran at 128, the
planned value, with the flow of commit 2ca8fff and the RTL as it stood in
the working tree just before commit 5ab6ca9 (the slice RTL changed a little
after that run), and then at 64 at commit c48b994. Placed cells are counted without fill, tap and decap cells by
``make check-cells-hqs_top``. Slack is setup at SS after placement, with scan
flops, clock gates, 5% OCV and 35 ps of uncertainty, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Queues per port
     - Level
     - Synthesized cells
     - Registers
     - Placed cells
     - Die (um)
     - WNS (ps)
     - TNS (ps)
   * - 128
     - ``hqs_slice``
     - 40,748
     - 7,132
     - 42,928
     - 151.2 x 88.6
     - +44.2
     - 0
   * - 128
     - ``hqs_mcast``
     - 13,606
     - 2,507
     - 14,218
     - 57.0 x 88.6
     - +142.4
     - 0
   * - 128
     - ``hqs_top``
     - 15,748
     - 2,773
     - 19,480
     - 383.6 x 190.1
     - +30.6
     - 0
   * - 64
     - ``hqs_slice``
     - 24,820
     - 4,956
     - 26,165
     - 120.1 x 78.8
     - +56.8
     - 0
   * - 64
     - ``hqs_mcast``
     - 13,606
     - 2,507
     - 14,218
     - 63.9 x 78.8
     - +115.1
     - 0
   * - 64
     - ``hqs_top``
     - 15,748
     - 2,773
     - 18,928
     - 328.3 x 170.6
     - +68.4
     - 0

With the slice counted four times the design placed 205,524 cells at 128 and
137,806 at 64. Since 64 is the lowest value that the architects accept, it is
the one nearest the plan, and the package now sets it. The design stays 17%
above the planned size. Most of the difference is in the slice (26,165 against
22,000), whose per-queue occupancy and head flops and per-ONU blocked, stamp
and age flops with their lookups take about two thirds of its cells, and in
the top (18,928 against 12,000), where the sixteen pairs of class deficits take
about a third. The multicast partition is below its estimate (14,218 against
18,000). No unit was padded or cut to move these counts.

The first floorplan kept the slices at 324 rows, which at 64 queues per port
gave a top of 294.6 x 190.1 um, about 1.55:1. Both partitions now take 288
rows, which gives 328.3 x 170.6 um, about 1.92:1, close to the 2:1 that the
requirements ask for. Utilization after placement is 55.3% in the slice and
53.1% in the multicast partition (``make check-util-LEVEL``), against the
RTL-freeze targets of 54% and 52%.

The estimate of global routing at the end of placement is 2 tracks short on 2
gcell edges in the slice, 2 in the multicast partition and 8 at the top, in
the spine. These are estimates for placement, and the routing stage judges
overflow again.
