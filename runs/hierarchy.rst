Flat timing, clock reports and the own checks
=============================================

These checks read every level's final netlist and extracted parasitics
together: the four copies of the slice, the multicast partition and the top.
The figures below come from ``make checks`` on the layouts of commit 9eb1334:
every level at its freeze outline, the slice of 634b1cd with the two ONU
shaper fixes of a5a9229 and 12 ps of routed hold margin, and the top with its
bump-fed grid, built on that slice's views.
Earlier runs are in the table at the end.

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
     ending in u_slice0                   35.2        0       49.4        0
     ending in u_slice2                   35.2        0       44.1        0
     ending in u_mcast                   138.9        0       47.2        0
     ending in hqs_top                    15.8        0       42.4        0
     from input ports                     15.8                60.8
     to output ports                      49.2                47.8
   FLAT PASS hqs_top: func at SS, setup WNS 15.8 ps (0 endpoints failing), hold WNS 42.4 ps (0 failing)
   Flat timing of hqs_top, mode func, corner FF (ps)
     ending in u_slice0                  476.0        0       11.1        0
     ending in u_slice1                  497.2        0       17.6        0
     ending in u_slice2                  460.5        0        8.8        0
     ending in hqs_top                   292.4        0       12.5        0
     from input ports                    330.6                15.5
     to output ports                     292.4                20.1
   FLAT PASS hqs_top: func at FF, setup WNS 292.4 ps (0 endpoints failing), hold WNS 8.8 ps (0 failing)
   FLAT PASS hqs_top: shift at SS, setup WNS 726.3 ps (0 endpoints failing), hold WNS 42.4 ps (0 failing)
   FLAT PASS hqs_top: shift at FF, setup WNS 983.8 ps (0 endpoints failing), hold WNS 12.5 ps (0 failing)

The port budgets count from the mean clock arrival at the registers, as the
constraints and the sign-off command do (the plan's section on external ports
has the margin of each port group). The tightest setup is the top's credit
inputs at +15.8 ps, whose bits enter the adders of the outstanding counts.
The closest hold is +8.8 ps at FF inside ``u_slice2``, 8.8 ps below the slice
alone (+17.6 ps): a configuration register behind a clock gate feeds the debt
threshold across 48 ps of skew, and the west copies (``u_slice0``,
``u_slice2``) see their clock about 6 ps later than the east ones. A first
build with 6 ps of routed hold margin in the slice read +5.1 ps there, which
is why the slice now keeps 12 ps.

Clock reports
-------------

``make check-clock-hqs_top`` reports the arrival of the clock at every
register and SRAM clock pin, grouped by instance, from the top's clock pin.
It runs for ``clk`` and ``ring_clk`` in both modes at SS and FF; the two modes
give the same trees.

.. code-block:: text

   Clock clk of hqs_top at SS, arrival from its clock pin (ps), the latest being the insertion delay
     group       sinks SRAMs  earliest    latest      skew       SRAM pins  result
     u_slice0     4899    10     410.0     458.8      48.7      410 to 428  pass
     u_slice1     4899    10     412.0     460.7      48.7      412 to 430  pass
     u_slice2     4899    10     410.0     458.8      48.7      410 to 428  pass
     u_slice3     4899    10     411.9     460.6      48.7      412 to 429  pass
     u_mcast      2646     2     399.9     443.0      43.1      400 to 402  pass
     hqs_top      2657     0     423.1     436.2      13.1               -  pass
     skew across the hierarchy 60.8 ps (limit 100), within a partition limit 80, insertion limit 600
   Clock clk of hqs_top at FF ...
     u_slice3     4899    10     223.2     260.8      37.6      223 to 234  pass
     u_mcast      2646     2     221.8     250.9      29.1      222 to 224  pass
     skew across the hierarchy 39.8 ps (limit 100)
   Clock ring_clk of hqs_top at SS ...
     skew across the hierarchy 8.6 ps (limit 100), every group within 6.5 ps

The largest insertion delay is 460.7 ps (limit 600) and the widest skew in a
partition is the slice's 48.7 ps (limit 80), from its SRAM clock pins, which
are scheduled about 35 ps ahead of the registers, to the configuration
registers behind clock gates, about 7 ps after the registers' mean
(``runs/outline_rebuild.rst`` has the analysis). The trunk reaches the slices'
clock pins at 239 to 241 ps and the multicast partition's at about 267 ps (the
earliest arrival less the partition's own earliest, 171 and 133 ps), later
than the 155 to 175 ps of the plan, while the partition trees are shorter
(201 to 220 ps to the slice's registers against 285 to 315).

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - ``check-util-hqs_slice`` (placed)
     - 53.9%, 3,950.3 um2 of cells in 9,523.4 um2 of core less 2,200.9 um2 of SRAMs
     - 54% within 0.7 points
     - pass
   * - ``check-util-hqs_mcast`` (placed)
     - 51.7%, 2,244.2 um2 in 5,391.6 um2 less 1,053.4 um2
     - 52% within 0.9 points
     - pass
   * - ``check-channels``
     - 11.664 um, every plain channel
     - 12 um
     - pass
   * - ``check-cells-hqs_top``
     - 152,761 cells and 26 SRAMs; hold repair 1.63% top, 1.86% slice,
       0.66% multicast; SLVT 13.5% top, 3.5% of the design
     - hold repair under 10% of cell area, SLVT at most 32% of cells
     - pass
   * - ``check-scan-hqs_top``
     - 18 chains, 25,482 flops, no wrong or unknown bit
     - every chain shifts
     - pass
   * - ``check-xreset``
     - 14 control outputs known in 668 samples after reset
     - no unknown
     - pass
   * - ``check-age-wrap``
     - 32 ONUs written at the quarter boundary of the time wrap, every one
       decided
     - no unshaped ONU blocked
     - pass

Each of these checks was run on its bad inputs in ``tests/cases`` by
``make check-cases`` and failed there as it should (commit 5d4a8e6; the
utilization cases of a narrower tolerance and the age bound of the first
version on commit 48f3da9).

Earlier run
-----------

.. list-table:: The same checks on earlier layouts
   :header-rows: 1

   * - Figure
     - e4b8246
     - 45a7f6b
     - 9eb1334
   * - flat setup WNS, func at SS
     - +16.0 ps
     - +20.7 ps
     - +15.8 ps
   * - flat hold WNS, func at FF
     - +12.4 ps
     - +9.6 ps
     - +8.8 ps
   * - largest insertion delay at SS
     - 455.5 ps
     - 444.1 ps
     - 460.7 ps
   * - skew across the hierarchy at SS
     - 84.2 ps
     - 76.8 ps
     - 60.8 ps
   * - cells
     - 149,239
     - 150,676
     - 152,761
