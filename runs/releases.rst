Releases 1.0 to 1.2
===================

Release 1.0 is commit 6f5b0ff and release 1.1 is commit 46148ed. Both are still built and judged
from their own commits by ``make signoff`` (see the README). Their lock check now reports the
testbench as changed. The locked testbench is release 1.1's, which both commits hold as release
1.0's ``tb/``, with release 1.1's patch applied to a copy at build time.

State at release 1.1
--------------------

**Release 1.1** is commit 46148ed (design, constraints, flow, ECO and tests;
later commits add only records and documents). It is release 1.0 with one
functional fix, made as an ECO on release 1.0's routed layouts: each slice now
counts its multicast debt in units of 4 bytes. Release 1.0 counted bytes in 15
bits and saturated at 32,767, so with ``DEBT_LIMIT`` near the top a held group
was released before it had repaid what it had sent, and no limit that software
could write bounded multicast by debt when frames were long. The RTL and
testbench of release 1.1 are ``rtl/`` and ``tb/`` with ``eco/release_1_1.patch``
applied (``make eco-src``, in ``build/eco/src/``), since the RTL and scripts of
release 1.0 stay as they are so that make rebuilds its layouts. ``make eco``
checks that ``build/LEVEL/`` holds release 1.0's routed layouts
(``eco/release_1_0.sha256``), synthesizes the patched slice, copies its 188
changed cones (696 cells) into the routed slice and removes the 646 gates they
replace, repairs and routes only what changed, and re-times the top against
the new slice views, which needed no change (``runs/eco.rst``). The layouts of
release 1.1 are in ``build/eco/``, and the hand-off is made from them. The
review of the change is in ``doc/design_review.rst`` (rows E1 to E9).

**Signed off on the ECO layouts.** Whole sign-off runs of release 1.1, one
level at a time with ``--record``, on the ECO layouts that ``make eco`` built with
the scripts of b827230: SIGNOFF PASS at ``hqs_slice`` (29 checks, with the
frozen check against release 1.0's layout and the lock check), ``hqs_mcast`` (28
checks) and ``hqs_top`` with the partitions hardened (29 checks, with the levels
check and the die area goal). The new bench checks fail on release 1.0's RTL
and pass on release 1.1's (``tb/plan.rst``, Debt in 4-byte units). Every own
check passes on ``build/eco`` (``make checks``, ``make eco-top-unchanged``, and
``make check-cases`` with the two cases of the ECO). The release runs
(``--release``) pass at every level on the same layouts: 30 checks at the slice,
29 at the multicast partition and 30 at the top, the record check among them
(``runs/release.rst``).

**From a fresh clone.** ``make signoff`` of release 1.1 ran on b171adc from a
fresh clone with an empty build folder (``runs/fresh_clone.rst``, Release 1.1,
1 h 56 min, exit status 0). It rebuilt release 1.0's layouts, whose sums
matched, built the ECO layouts bit for bit (the same DEF and netlist sums),
and gave SIGNOFF PASS at ``hqs_slice`` (29 checks), ``hqs_mcast`` (28) and
``hqs_top`` (29), with every own check and the hand-off passing, and with the
timing, IR, power, coverage and mutant figures of the ECO layouts of b827230.

**Release 1.0** is the design, constraints, flow and testbench of commit
6f5b0ff. ``make signoff`` ran from a fresh clone of it with an empty build
folder (``runs/fresh_clone.rst``, third run, 1 h 58 min) and gave SIGNOFF PASS
at ``hqs_slice`` (28 checks), ``hqs_mcast`` (28 checks) and ``hqs_top`` (29 checks),
with every own check and the hand-off passing, and its release runs pass
(``runs/release.rst``). ``make signoff`` at 6f5b0ff still builds and judges
release 1.0. Flat timing across the hierarchy and the clock reports of release
1.0 are in ``runs/hierarchy.rst``, and the chip team's notes in
``doc/integration.rst``.

Targets at release 1.1
----------------------

Figures of release 1.1 come from the ECO layouts of b827230 (``make eco``, the
sign-off runs and ``make checks`` on ``build/eco``); ``runs/eco.rst`` sets each
beside release 1.0's. ``make signoff`` from a fresh clone of b171adc rebuilt
those layouts bit for bit and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
     - State
   * - Core clock at SS, 0.63 V, 100 C
     - 1.25 ns
     - flat setup slack +16.4 ps, on the credit inputs (slice +48.2, multicast +143.5, top +26.0 ps alone)
     - ``make check-flat``, whole sign-off runs, ECO layouts of b827230
     - met
   * - Hold at SS and FF, flat
     - met
     - flat +8.9 ps at FF, inside ``u_slice0`` and ``u_slice2`` (the slice alone +14.4 ps)
     - ``make check-flat``, ECO layouts of b827230
     - met
   * - Port budgets, from the mean clock arrival at the registers
     - 500 ps enqueue, 560 ps credits, 625 ps decisions, 4 ns ring
     - setup at SS +72.9 enqueue, +15.8 credits, +189.4 decisions, +4,981.5 ring; hold at FF +15.5 ps or more. The top is unchanged in release 1.1, and flat timing from its input ports gives +16.4 ps setup and +17.0 ps hold at FF
     - flat timing on 9eb1334, ``doc/plan.rst`` (External ports); ``make check-flat`` on the ECO layouts of b827230
     - met
   * - Decisions per slice
     - at least 400 M/s
     - 400 M/s
     - bench ``+test=workload``, release 1.1
     - met
   * - Enqueue at the west pins to decision at the east pins
     - at most 15 cycles
     - 12 cycles, unicast and multicast
     - bench ``+test=latency``, release 1.1
     - met
   * - Multicast decisions while groups are backlogged
     - one per four cycles
     - 500 in 500 slots
     - bench ``+test=multicast``
     - met
   * - Size
     - about 118,000 cells and 26 SRAMs
     - 153,169 cells after routing (28,239 a slice, 102 more than release 1.0), 26 SRAMs
     - ``make check-cells-hqs_top``, ECO layouts of b827230
     - 30% over the estimate, ``doc/plan.rst``
   * - Outline at RTL freeze
     - goal of the limits, within 1%
     - slice 123.552 x 78.84 um, multicast 70.416 x 78.84 um, top 341.712 x 170.64 um
     - whole sign-off runs
     - met
   * - Utilization at RTL freeze
     - 54% slice, 52% multicast
     - 53.9%, 51.7% placed, the placement that the ECO keeps
     - ``make check-util-LEVEL`` on release 1.0's placement
     - met, within 0.7 and 0.9 points
   * - Channels between partitions
     - at most 12 um
     - 11.664 um
     - ``make check-channels``, ECO layouts of b827230
     - met
   * - Insertion delay, top clock pin to every flop and SRAM of each slice
     - at most 600 ps
     - 460.7 ps at SS
     - ``make check-clock-hqs_top``, ECO layouts of b827230
     - met
   * - Skew
     - 80 ps in a partition, 100 ps across the hierarchy
     - 48.7 ps in a slice, 43.1 ps in the multicast partition, 60.8 ps across the hierarchy at SS; ``ring_clk`` 8.6 ps
     - ``make check-clock-LEVEL``, ECO layouts of b827230
     - met
   * - Hold-repair cells
     - under 10% of cell area
     - 1.91% slice, 0.66% multicast, 1.63% top
     - ``make check-cells-hqs_top``, ECO layouts of b827230
     - met
   * - SLVT cells
     - at most 32%
     - 3.5% of the design (13.5% top, 1.8% slice, 0.0% multicast)
     - ``make check-cells-hqs_top``, ECO layouts of b827230
     - met
   * - Static IR drop
     - 1% partition, 2% top
     - top 1.00% VDD and 1.16% VSS from its 68 bumps; slice 0.58%, multicast 0.19% (estimates: SRAMs at 2 mW)
     - whole sign-off runs, ECO layouts of b827230, ``runs/ir_bumps.rst``
     - met
   * - Scan
     - every chain shifts
     - 18 chains, 25,482 flops
     - ``make check-scan-hqs_top``, ECO layouts of b827230
     - met
   * - Reset
     - no unknown control output
     - 14 outputs known after reset
     - ``make check-xreset``, release 1.1 sources
     - met
   * - ONU time wrap
     - no unshaped ONU blocked at a quarter boundary
     - 32 ONUs written at the boundary, all decided
     - ``make check-age-wrap``, release 1.1 sources
     - met
   * - Coverage
     - 90% of lines and branches
     - lines and branches: top (the whole RTL) 99.1% and 98.3%, slice 98.8% and 98.3%, multicast 99.6% and 99.5%
     - whole sign-off runs, release 1.1
     - met
   * - Mutants caught
     - 26 of 30 over all modules, 14 of 20 in control logic
     - top 27 and 20, slice 27 and 15, multicast 28 and 16
     - whole sign-off runs, release 1.1, ``runs/mutants.rst``
     - met
   * - Bench run time
     - the twelve runs under 40 s of processor time together (the sign-off command's rule)
     - 42.9 to 49.5 s for release 1.1 and 38.1 to 45.3 s for release 1.0 on the idle machine, three rounds each
     - ``tb/plan.rst`` (Run time)
     - open: no margin, and over 40 s in most rounds

Release 1.2
-----------

Release 1.2 recovered power with clock gating and changed no function (plan,
Power recovery; ``runs/power.rst`` for the breakdown that chose the gates and
``runs/power_gating.rst`` for the implementation). Its layouts were built by
``make signoff`` from the sources of a7d0d36, with every level's pins placed
where release 1.1's routed layout had them. Whole sign-off runs with
``--record`` on them gave SIGNOFF PASS at ``hqs_slice`` (28 checks),
``hqs_mcast`` (28) and ``hqs_top`` (29), and every own check passed (b1dacc7).
Release 1.2 was not released: its release runs were not made, and release 1.3
mends four defects of its RTL.

.. list-table:: Release 1.2, whole sign-off runs recorded at b1dacc7 and ``make checks`` on the layouts of a7d0d36
   :header-rows: 1

   * - Figure
     - Release 1.2
   * - setup / hold, slice (ps, SS / FF)
     - +35.5 / +15.2
   * - setup / hold, multicast partition
     - +117.4 / +13.9
   * - setup / hold, top
     - +26.7 / +12.1
   * - flat setup at SS / hold at FF
     - +10.5 / +12.2
   * - cells (slice, multicast, top, design)
     - 28,822, 16,674, 23,706, 155,668
   * - skew at SS (slice, multicast, hierarchy)
     - 33.5, 37.0, 48.7 ps
   * - insertion delay at SS
     - 453.7 ps
   * - power, workload run at TT (slice, multicast, block)
     - 19.94, 5.65, 89.72 mW

