Runs
====

One row per level and run that decided something. Slack is setup at SS in
picoseconds; hold is not timed before the clock tree. Overflow is the global
routing estimate at the end of placement, or of the global route for routed
runs (tracks short). Area is the placed
design area in um2 as the placement report gives it, with macros and, at the
top, the partitions. The record of each run is linked
in the last column.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
     - Record
   * - before 5ab6ca9, 128 queues per port
     - ``hqs_slice``
     - placement
     - +44.2
     - 0
     - not timed
     - 0
     - not routed
     - 8,307
     - 42,928
     - :doc:`sizing`
   * - before 5ab6ca9, 128 queues per port
     - ``hqs_mcast``
     - placement
     - +142.4
     - 0
     - not timed
     - 0
     - not routed
     - 3,118
     - 14,218
     - :doc:`sizing`
   * - before 5ab6ca9, 128 queues per port
     - ``hqs_top``
     - placement
     - +30.6
     - 0
     - not timed
     - 0
     - not routed
     - 61,419
     - 19,480
     - :doc:`sizing`
   * - c48b994
     - ``hqs_slice``
     - placement
     - +56.8
     - 0
     - not timed
     - 2
     - not routed
     - 6,140
     - 26,165
     - :doc:`sizing`
   * - c48b994
     - ``hqs_mcast``
     - placement
     - +115.1
     - 0
     - not timed
     - 2
     - not routed
     - 3,117
     - 14,218
     - :doc:`sizing`
   * - c48b994
     - ``hqs_top``
     - placement
     - +68.4
     - 0
     - not timed
     - 8
     - not routed
     - 45,750
     - 18,928
     - :doc:`sizing`
   * - 048fb0e
     - ``hqs_slice``
     - GDS
     - +59.6
     - 0
     - +12.8 (FF)
     - 14
     - 0
     - 4,038 cells only
     - 27,581
     - :doc:`first_routing`
   * - 048fb0e
     - ``hqs_mcast``
     - GDS
     - +78.7
     - 0
     - +14.4 (FF)
     - 6
     - 0
     - 2,088 cells only
     - 14,702
     - :doc:`first_routing`
   * - 048fb0e
     - ``hqs_top``
     - GDS
     - -83.5
     - -95.8
     - +10.5 (FF)
     - 3
     - 254
     - 3,047 cells only
     - 23,988
     - :doc:`first_routing`
   * - e4b8246
     - ``hqs_slice``
     - GDS
     - +61.0
     - 0
     - +14.3 (FF)
     - not recorded
     - 0
     - 4,039 cells only
     - 27,590
     - :doc:`signoff_slice`
   * - e4b8246
     - ``hqs_mcast``
     - GDS
     - +76.2
     - 0
     - +14.4 (FF)
     - not recorded
     - 0
     - 2,089 cells only
     - 14,730
     - :doc:`first_routing`
   * - e4b8246
     - ``hqs_top``
     - GDS
     - +17.0
     - 0
     - +12.6 (FF)
     - 18
     - 0
     - 3,066 cells only
     - 24,055
     - :doc:`signoff_top`
   * - 45a7f6b, two enqueues per multicast slot
     - ``hqs_mcast``
     - GDS
     - +107.3
     - 0
     - +14.5 (FF)
     - not recorded
     - 0
     - 2,271 cells only
     - 16,148
     - :doc:`signoff_mcast`
   * - 45a7f6b
     - ``hqs_top``
     - GDS, flat timing
     - +20.7
     - 0
     - +12.4 (FF), flat +9.6
     - not recorded
     - 0
     - 3,085 cells only
     - 24,168
     - :doc:`hierarchy`
   * - 4fa27e9, freeze outline
     - ``hqs_slice``
     - GDS
     - +71.8
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 4,050 cells only
     - 27,646
     - :doc:`outline_rebuild`
   * - 4fa27e9, freeze outline
     - ``hqs_mcast``
     - GDS
     - +140.8
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 2,275 cells only
     - 16,078
     - :doc:`outline_rebuild`
   * - 4fa27e9, freeze outline
     - ``hqs_top``
     - GDS, flat timing
     - +39.7
     - 0
     - +12.5 (FF), flat +12.5
     - 1
     - 0
     - 3,076 cells only
     - 24,091
     - :doc:`outline_rebuild`
   * - 665975c, grid for the bumps
     - ``hqs_top``
     - GDS, flat timing
     - +16.5
     - 0
     - +12.8 (FF), flat +12.8
     - 1
     - 0
     - 3,087 cells only
     - 24,298
     - :doc:`ir_bumps`
   * - a5a9229, ONU shaper fixes
     - ``hqs_slice``
     - GDS
     - +35.2
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 4,067 cells only
     - 27,678
     - :doc:`outline_rebuild`
   * - a5a9229
     - ``hqs_top``
     - GDS, flat timing
     - +46.0
     - 0
     - +12.5 (FF), flat +5.1
     - 0
     - 0
     - 3,096 cells only
     - 24,209
     - :doc:`hierarchy`
   * - 634b1cd, slice hold margin 12 ps
     - ``hqs_slice``
     - GDS, flat timing
     - +35.2
     - 0
     - +17.6 (FF), flat +8.8
     - 0
     - 0
     - 4,093 cells only
     - 28,137
     - :doc:`hierarchy`
   * - 9eb1334, top on the final slice views
     - ``hqs_top``
     - GDS, flat timing
     - +20.3
     - 0
     - +12.5 (FF), flat +8.8
     - 1
     - 0
     - 3,085 cells only
     - 24,135
     - :doc:`hierarchy`
   * - 1e8f938, whole sign-off run
     - ``hqs_slice``
     - SIGNOFF PASS
     - +41.0
     - 0
     - +17.3
     - 0
     - 0
     - 4,093 cells only
     - 28,137
     - :doc:`signoff_slice`
   * - 3fa6e12, whole sign-off run
     - ``hqs_mcast``
     - SIGNOFF PASS
     - +143.5
     - 0
     - +12.4
     - 0
     - 0
     - 2,275 cells only
     - 16,078
     - :doc:`signoff_mcast`
   * - 90c2ec3, whole sign-off run
     - ``hqs_top``
     - SIGNOFF PASS
     - +26.0
     - 0
     - +12.0
     - 1
     - 0 (126 of 630 windows)
     - 3,085 cells only
     - 24,135
     - :doc:`signoff_top`
   * - 6f5b0ff, ``make signoff`` from a fresh clone (third run)
     - ``hqs_slice``
     - SIGNOFF PASS
     - +41.0
     - 0
     - +17.3
     - 0
     - 0
     - 4,093 cells only
     - 28,137
     - :doc:`fresh_clone`
   * - 6f5b0ff, ``make signoff`` from a fresh clone (third run)
     - ``hqs_mcast``
     - SIGNOFF PASS
     - +143.5
     - 0
     - +12.4
     - 0
     - 0
     - 2,275 cells only
     - 16,078
     - :doc:`fresh_clone`
   * - 6f5b0ff, ``make signoff`` from a fresh clone (third run)
     - ``hqs_top``
     - SIGNOFF PASS
     - +26.0
     - 0
     - +12.0
     - 1
     - 0 (126 of 630 windows)
     - 3,085 cells only
     - 24,135
     - :doc:`fresh_clone`
   * - b827230, ECO of release 1.1 on the layouts of 6f5b0ff
     - ``hqs_slice``
     - SIGNOFF PASS, ``[frozen]`` kept
     - +48.2
     - 0
     - +14.4
     - 0
     - 0
     - 4,097 cells only
     - 28,239
     - :doc:`eco`
   * - b827230, release 1.1 (the layout of 6f5b0ff, bench of release 1.1)
     - ``hqs_mcast``
     - SIGNOFF PASS
     - +143.5
     - 0
     - +12.4
     - 0
     - 0
     - 2,274 cells only
     - 16,078
     - :doc:`eco`
   * - b827230, release 1.1 (the layout of 6f5b0ff with the ECO slice views)
     - ``hqs_top``
     - SIGNOFF PASS
     - +26.0
     - 0
     - +12.0
     - 1
     - 0 (126 of 630 windows)
     - 3,085 cells only
     - 24,135
     - :doc:`eco`
   * - b171adc (release 1.1), ``make signoff`` from a fresh clone
     - ``hqs_slice``
     - SIGNOFF PASS, ``[frozen]`` kept
     - +48.2
     - 0
     - +14.4
     - 0
     - 0
     - 4,097 cells only
     - 28,239
     - :doc:`fresh_clone`
   * - b171adc (release 1.1), ``make signoff`` from a fresh clone
     - ``hqs_mcast``
     - SIGNOFF PASS
     - +143.5
     - 0
     - +12.4
     - 0
     - 0
     - 2,274 cells only
     - 16,078
     - :doc:`fresh_clone`
   * - b171adc (release 1.1), ``make signoff`` from a fresh clone
     - ``hqs_top``
     - SIGNOFF PASS
     - +26.0
     - 0
     - +12.0
     - 1
     - 0 (126 of 630 windows)
     - 3,085 cells only
     - 24,135
     - :doc:`fresh_clone`
   * - 7a61fb0 (release 1.2, clock gating, first build, superseded by a7d0d36), ``make signoff``
     - ``hqs_slice``
     - SIGNOFF PASS
     - +116.4
     - 0
     - +15.2
     - 0
     - 0
     - 4,140 cells only
     - 28,747
     - :doc:`power_gating`
   * - 7a61fb0 (release 1.2, clock gating, first build, superseded by a7d0d36), ``make signoff``
     - ``hqs_mcast``
     - SIGNOFF PASS
     - +123.5
     - 0
     - +14.3
     - 0
     - 0
     - 2,350 cells only
     - 16,731
     - :doc:`power_gating`
   * - 7a61fb0 (release 1.2, clock gating, first build, superseded by a7d0d36), ``make signoff``
     - ``hqs_top``
     - SIGNOFF PASS
     - +31.5
     - 0
     - +12.2
     - 1
     - 0 (126 of 630 windows)
     - 3,079 cells only
     - 24,078
     - :doc:`power_gating`
   * - a7d0d36 (release 1.2, pins of release 1.1), ``make signoff`` from an empty build folder, runs of b1dacc7
     - ``hqs_slice``
     - SIGNOFF PASS
     - +35.5
     - 0
     - +15.2
     - not recorded
     - 0
     - 4,163 cells only
     - 28,822
     - :doc:`power_gating`
   * - a7d0d36 (release 1.2, pins of release 1.1), ``make signoff`` from an empty build folder, runs of b1dacc7
     - ``hqs_mcast``
     - SIGNOFF PASS
     - +117.4
     - 0
     - +13.9
     - not recorded
     - 0
     - 2,338 cells only
     - 16,674
     - :doc:`power_gating`
   * - a7d0d36 (release 1.2, pins of release 1.1), ``make signoff`` from an empty build folder, runs of b1dacc7
     - ``hqs_top``
     - SIGNOFF PASS
     - +26.7
     - 0
     - +12.1
     - not recorded
     - 0 (126 of 630 windows)
     - 3,035 cells only
     - 23,706
     - :doc:`power_gating`
   * - 21f0444 (release 1.3), ``make signoff`` from a clean checkout
     - ``hqs_slice``
     - SIGNOFF PASS
     - +74.5
     - 0
     - +15.6
     - 0
     - 0 (36 of 104 windows)
     - 4,138 cells only
     - 28,747
     - :doc:`release_1_3`
   * - 21f0444 (release 1.3), ``make signoff`` from a clean checkout
     - ``hqs_mcast``
     - SIGNOFF PASS
     - +117.4
     - 0
     - +13.9
     - 0
     - 0 (36 of 64 windows)
     - 2,338 cells only
     - 16,674
     - :doc:`release_1_3`
   * - 21f0444 (release 1.3), ``make signoff`` from a clean checkout
     - ``hqs_top``
     - SIGNOFF PASS
     - +34.0
     - 0
     - +12.2
     - 0
     - 0 (126 of 630 windows)
     - 3,032 cells only
     - 23,779
     - :doc:`release_1_3`
