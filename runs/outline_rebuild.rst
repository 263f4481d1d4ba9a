Layouts at the freeze outlines
==============================

The locked limits now hold the outline of every level as a goal: the
partitions at the widths that the placed cell area gives at the target
utilization (``runs/rtl_freeze.rst``), and the top's die that follows from
them. The floorplan used to size each partition from its synthesized area,
which placement then grew by 3 to 4%, so the layouts of 45a7f6b ended 1.3 to
1.6 points over their targets and 2 to 3% short of the die area goals.

Cause and change
----------------

The partition floorplan now takes the outline width as a setting of the level
(``die_width``, 123.552 um in the slice and 70.416 um in the multicast
partition) and stops on a width that is not a multiple of the 0.432 um step.
The top's die follows from the partitions' LEFs, the two 11.664 um channels
and the spine, so it needed no change. The utilization check allowed 3 points
from the target. Its tolerance is now the share of the free core that one
width step moves (0.25 points in the slice, 0.43 in the multicast partition)
plus half a point for the repair buffers that placement adds from run to run.
Two cases as wide as the slice show it: 54.2% passes and 55.6%, which the old
tolerance let through, fails (``make check-cases``).

Every level was rebuilt from its floorplan on commit 4fa27e9. The top was
built again from its power grid on 665975c, after the change of its M8 and M9
pitch for the bump-fed IR check (``runs/ir_bumps.rst``). The slice was built
again on a5a9229, with the two ONU shaper fixes of the review of the later
changes, and from its routing on 634b1cd with 12 ps of routed hold margin
(``runs/hierarchy.rst``). The top was built after each, and last on 9eb1334,
whose flow makes every stage of the top depend on the partitions' views (the
top of 634b1cd had kept the placement made on the slice views of a5a9229). The
figures below come from the slice of 634b1cd, the top of 9eb1334 and
``make checks`` on them; the column of 4fa27e9 has the first rebuild, before
the RTL fix.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 45a7f6b
     - 4fa27e9 and 665975c
     - 634b1cd and 9eb1334
   * - slice outline, placed utilization
     - 120.528 x 78.84 um, 55.6%
     - 123.552 x 78.84 um, 53.8%
     - 123.552 x 78.84 um, 53.9% (target 54%, within 0.7 points)
   * - multicast outline, placed utilization
     - 68.688 x 78.84 um, 53.3%
     - 70.416 x 78.84 um, 51.7%
     - the same (target 52%, within 0.9 points)
   * - top die
     - 333.936 x 170.64 um
     - 341.712 x 170.64 um
     - 341.712 x 170.64 um (58,309.7 um2)
   * - routed setup at SS: slice, multicast, top
     - +61.0, +107.3, +20.7 ps
     - +71.8, +140.8, +16.5 ps
     - +35.2, +140.8, +20.3 ps
   * - routed hold at FF: slice, multicast, top
     - +14.3, +14.5, +12.4 ps
     - +14.1, +13.2, +12.8 ps
     - +17.6, +13.2, +12.5 ps
   * - flat setup at SS, flat hold at FF
     - +20.7, +9.6 ps
     - +7.0, +12.8 ps
     - +15.8, +8.8 ps
   * - flat port paths at SS: from inputs, to outputs
     - +79.7, +92.3 ps
     - +7.0, +26.5 ps
     - +15.8, +49.2 ps
   * - skew in the slice at SS
     - 75.2 ps
     - 50.4 ps
     - 48.7 ps
   * - skew across the hierarchy at SS, largest insertion delay
     - 76.8 ps, 444.1 ps
     - 61.7 ps, 457.7 ps
     - 60.8 ps, 460.7 ps
   * - cells after routing (slice, multicast, top), design
     - 27,590, 16,148, 24,168; 150,676
     - 27,646, 16,078, 24,298; 150,960
     - 28,137, 16,078, 24,135; 152,761
   * - hold-repair share (slice, multicast, top)
     - 1.25%, 0.64%, 1.37%
     - 1.16%, 0.66%, 1.88%
     - 1.86%, 0.66%, 1.63%
   * - router markers, global-route overflow at the end
     - 0, 0
     - 0, 0 at every level
     - 0, 0 at every level

On the layouts of 665975c the flat setup margin fell to 7.0 ps on the top's
credit inputs: a ``credit_ret`` bit enters an adder of the per-port credit
count in the top east region, 522 ps of logic after its 560 ps budget, and the
capturing register was clocked 90 ps before the register that the budget is
counted from. The top built on the final slice views has +15.8 ps there.

The slice's skew
----------------

At 45a7f6b the slice's skew of 75.2 ps at SS ran from its ONU SRAM's clock pin
(160 ps from the partition's clock pin, 44 ps before the registers' mean,
against an aim of 35) to the configuration registers behind clock gates (up
to 235 ps, 31 ps after the mean). The tree builder had put the 50 clock gates
on five leaf nets of their own, 15 ps later than the other leaves, and each
gate drives its 10 to 16 registers through one buffer, which adds about
85 ps in all.

Three changes were tried at the clock tree stage on the placed slice, judged by
the arrivals with estimated wires:

.. list-table::
   :header-rows: 1

   * - Change
     - Registers, earliest to latest (ps)
     - Result
   * - none
     - 197.5 to 245.7
     - the reference
   * - each late gate moved up its branch to an earlier tree net
     - no move made
     - the gates' leaf buffers hang on the root net, 70 ps earlier, with
       nothing between
   * - each late gate sized from ICGx1 up to ICGx8DC
     - 197.5 to 261.9
     - the larger gates load their leaf nets, and the registers behind the
       other gates on those nets come later
   * - the late gates of each leaf net moved to a buffer of their own at
       their centre, fed from the root net
     - 192.0 to 265.0
     - one buffer spreads over 20 gates, too slow for the far ones

None was kept. At the freeze outline the slice's tree came out 15 ps longer
for the ungated registers (mean 218.5 against 203.7 ps at 4fa27e9), while the
gated ones stayed at about 229 ps, so the skew fell to 50.4 ps at SS. On the
final layout of 634b1cd it is 48.7 ps at SS and 37.6 ps at FF, with the SRAM
pins about 35 ps ahead of the registers' mean and the gated registers about
7 ps after it. That leaves 31 ps of the 80 ps limit in every copy, and 39 ps
of the 100 ps across the hierarchy. The gated subtrees were not rebalanced,
so a floorplan that shortens the main tree again would bring part of the old
skew back.

Not checked here
----------------

The whole sign-off runs of these layouts are recorded in
``runs/signoff_slice.rst``, ``runs/signoff_mcast.rst`` and
``runs/signoff_top.rst``.
