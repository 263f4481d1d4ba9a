Flat timing, clock reports and the own checks
=============================================

These checks read every level's final netlist and extracted parasitics
together: the four copies of the slice, the multicast partition and the top.
The figures below come from ``make checks`` on the layouts built at commit
45a7f6b (the multicast partition with two enqueues per slot, RTL of e91e5bc,
and the top rebuilt on its final views). A run on the layouts of e4b8246,
before the multicast change, passed the same checks; its figures are in the
table at the end.

Flat timing
-----------

``make check-flat`` links the three netlists, reads each copy's SPEF at its
instance, and times both modes at SS and FF with the top's constraints. Every
copy of the slice is timed where it stands, so hold is seen near the clock
root (``u_slice2``, ``u_slice3``, south of the spine) and far from it
(``u_slice0``, ``u_slice1``).

.. code-block:: text

   Flat timing of hqs_top, mode func, corner SS (ps)
     paths                           setup WNS  failing   hold WNS  failing
     ending in u_slice0                   61.0        0       43.3        0
     ending in u_mcast                   107.3        0       47.9        0
     ending in hqs_top                    20.7        0       40.7        0
     into u_slice3                       272.8               142.2
     out of u_mcast                       92.3               252.7
     from input ports                     79.7                48.1
     to output ports                      92.3                82.2
   FLAT PASS hqs_top: func at SS, setup WNS 20.7 ps (0 endpoints failing), hold WNS 40.7 ps (0 failing)
   Flat timing of hqs_top, mode func, corner FF (ps)
     ending in u_slice0                  479.2        0       14.3        0
     ending in hqs_top                   315.6        0        9.6        0
     into u_slice3                       484.6                61.6
     from input ports                    354.3                 9.6
   FLAT PASS hqs_top: func at FF, setup WNS 315.6 ps (0 endpoints failing), hold WNS 9.6 ps (0 failing)
   FLAT PASS hqs_top: shift at SS, setup WNS 689.0 ps (0 endpoints failing), hold WNS 40.7 ps (0 failing)
   FLAT PASS hqs_top: shift at FF, setup WNS 966.4 ps (0 endpoints failing), hold WNS 9.6 ps (0 failing)

The port budgets are counted from the top's clock pin, as the second review
asked (case C4): the decision outputs keep 92.3 ps of setup at SS and the
enqueue inputs 79.7 ps. The closest hold in the flat run is 9.6 ps at FF, on an
input port path of the top, 2.8 ps below the top's own figure of 12.4 ps. The
partitions' own paths keep the hold of their standalone runs (14.3 and 14.5 ps
at FF), so the margin that the partitions keep was enough here.

Clock reports
-------------

``make check-clock-hqs_top`` reports the arrival of the clock at every
register and SRAM clock pin, grouped by instance, from the top's clock pin.
It runs for ``clk`` and ``ring_clk`` in both modes at SS and FF; the two modes
give the same trees.

.. code-block:: text

   Clock clk of hqs_top at SS, arrival from its clock pin (ps), the latest being the insertion delay
     group       sinks SRAMs  earliest    latest      skew       SRAM pins  result
     u_slice0     4895    10     367.5     442.7      75.2      368 to 381  pass
     u_slice1     4895    10     368.9     444.1      75.2      369 to 383  pass
     u_slice2     4895    10     367.2     442.4      75.2      367 to 381  pass
     u_slice3     4895    10     368.9     444.0      75.2      369 to 383  pass
     u_mcast      2646     2     390.1     435.2      45.1      390 to 402  pass
     hqs_top      2657     0     406.6     423.7      17.1               -  pass
     skew across the hierarchy 76.8 ps (limit 100), within a partition limit 80, insertion limit 600
   Clock clk of hqs_top at FF ...
     u_slice1     4895    10     198.0     248.5      50.6      198 to 210  pass
     u_mcast      2646     2     215.8     244.1      28.4      216 to 221  pass
     skew across the hierarchy 52.3 ps (limit 100)
   Clock ring_clk of hqs_top at SS ...
     skew across the hierarchy 11.7 ps (limit 100), every group within 3.4 ps

The largest insertion delay is 444.1 ps (limit 600) and the widest skew in a
partition is the slice's 75.2 ps (limit 80). In the slice, about 600
configuration registers behind clock gates arrive about 25 ps after the
others, and they set its skew. The trunk reaches the slices' clock pins at
about 208 ps and the multicast partition's at about 260 ps (the earliest
arrival less the partition's own earliest, 160 and 130 ps), later than the
155 to 175 ps of the plan, while the slices' registers and SRAMs sit 45 to
75 ps earlier than its 440 to 490 ps, because the slice tree came out shorter
(160 to 235 ps against 285 to 315).

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - ``check-util-hqs_slice`` (placed)
     - 55.6%, 3,941.4 um2 of cells in 9,288.3 um2 of core less 2,200.9 um2 of SRAMs
     - 54% within 3 points
     - pass
   * - ``check-util-hqs_mcast`` (placed)
     - 53.3%, 2,242.0 um2 in 5,257.2 um2 less 1,053.4 um2
     - 52% within 3 points
     - pass
   * - ``check-channels``
     - 11.664 um, every plain channel
     - 12 um
     - pass
   * - ``check-cells-hqs_top``
     - 150,676 cells and 26 SRAMs; hold repair 1.37% top, 1.25% slice; SLVT
       12.8% top, 3.3% of the design
     - hold repair under 10% of cell area, SLVT at most 32% of cells
     - pass
   * - ``check-scan-hqs_top``
     - 18 chains, 25,466 flops, no wrong or unknown bit
     - every chain shifts
     - pass
   * - ``check-xreset``
     - 14 control outputs known in 668 samples after reset
     - no unknown
     - pass

Each of these checks was run on its bad inputs in ``tests/cases`` by
``make check-cases`` and failed there as it should (commit 5d4a8e6).

Earlier run
-----------

.. list-table:: The same checks on the layouts of e4b8246, one enqueue per slot
   :header-rows: 1

   * - Figure
     - e4b8246
     - 45a7f6b
   * - flat setup WNS, func at SS
     - +16.0 ps
     - +20.7 ps
   * - flat hold WNS, func at FF
     - +12.4 ps
     - +9.6 ps
   * - largest insertion delay at SS
     - 455.5 ps
     - 444.1 ps
   * - skew across the hierarchy at SS
     - 84.2 ps
     - 76.8 ps
   * - cells
     - 149,239
     - 150,676
