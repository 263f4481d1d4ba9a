Flat timing, clock reports and the own checks
=============================================

These checks read every level's final netlist and extracted parasitics
together: the four copies of the slice, the multicast partition and the top.
The figures below come from ``make checks`` on the layouts of commit 634b1cd:
every level at its freeze outline, the slice with the two ONU shaper fixes of
a5a9229 and 12 ps of routed hold margin, and the top with its bump-fed grid.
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
     ending in u_mcast                   140.8        0       47.2        0
     ending in hqs_top                    29.6        0       41.0        0
     out of u_slice0                      87.0               220.7
     into u_slice2                       184.5               133.0
     from input ports                     29.6                73.0
     to output ports                      87.0                50.3
   FLAT PASS hqs_top: func at SS, setup WNS 29.6 ps (0 endpoints failing), hold WNS 41.0 ps (0 failing)
   Flat timing of hqs_top, mode func, corner FF (ps)
     ending in u_slice0                  470.7        0       11.1        0
     ending in u_slice1                  495.7        0       17.6        0
     ending in u_slice2                  450.3        0        8.8        0
     ending in hqs_top                   300.9        0       12.5        0
     from input ports                    335.2                23.9
     to output ports                     300.9                19.0
   FLAT PASS hqs_top: func at FF, setup WNS 300.9 ps (0 endpoints failing), hold WNS 8.8 ps (0 failing)
   FLAT PASS hqs_top: shift at SS, setup WNS 715.5 ps (0 endpoints failing), hold WNS 41.0 ps (0 failing)
   FLAT PASS hqs_top: shift at FF, setup WNS 991.8 ps (0 endpoints failing), hold WNS 12.5 ps (0 failing)

The port budgets count from the mean clock arrival at the registers, as the
constraints and the sign-off command do (the plan's section on external ports
has the margin of each port group). The tightest setup is the top's credit
inputs at +29.6 ps, whose bits enter the adders of the outstanding counts.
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
     u_slice0     4899    10     409.2     458.0      48.7      409 to 427  pass
     u_slice1     4899    10     410.0     458.8      48.7      410 to 428  pass
     u_slice2     4899    10     409.1     457.8      48.7      409 to 427  pass
     u_slice3     4899    10     410.3     459.0      48.7      410 to 428  pass
     u_mcast      2646     2     410.8     453.9      43.1      411 to 413  pass
     hqs_top      2657     0     419.0     434.2      15.2               -  pass
     skew across the hierarchy 49.9 ps (limit 100), within a partition limit 80, insertion limit 600
   Clock clk of hqs_top at FF ...
     u_slice3     4899    10     222.3     259.9      37.6      222 to 233  pass
     u_mcast      2646     2     228.3     257.3      29.1      228 to 230  pass
     skew across the hierarchy 39.2 ps (limit 100)
   Clock ring_clk of hqs_top at SS ...
     skew across the hierarchy 17.4 ps (limit 100), every group within 12.2 ps

The largest insertion delay is 459.0 ps (limit 600) and the widest skew in a
partition is the slice's 48.7 ps (limit 80), from its SRAM clock pins, which
are scheduled about 35 ps ahead of the registers, to the configuration
registers behind clock gates, about 7 ps after the registers' mean
(``runs/outline_rebuild.rst`` has the analysis). The trunk reaches the slices'
clock pins at about 238 ps and the multicast partition's at about 278 ps (the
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
     - 152,835 cells and 26 SRAMs; hold repair 1.65% top, 1.86% slice,
       0.66% multicast; SLVT 14.7% top, 3.7% of the design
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
     - 634b1cd
   * - flat setup WNS, func at SS
     - +16.0 ps
     - +20.7 ps
     - +29.6 ps
   * - flat hold WNS, func at FF
     - +12.4 ps
     - +9.6 ps
     - +8.8 ps
   * - largest insertion delay at SS
     - 455.5 ps
     - 444.1 ps
     - 459.0 ps
   * - skew across the hierarchy at SS
     - 84.2 ps
     - 76.8 ps
     - 49.9 ps
   * - cells
     - 149,239
     - 150,676
     - 152,835
