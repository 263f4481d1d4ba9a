ECO of release 1.1
==================

Release 1.1 counts the slices' multicast debt in units of 4 bytes (plan,
Accounting and debt). It was made as an ECO on the routed layouts of release
1.0, since a signed-off block takes a functional fix that way, and this record
gives what each part of the ECO needed and the figures it reached.

How the base is rebuilt
-----------------------

The RTL, constraints and scripts of release 1.0 stay in the repository as
they were, so the stages of ``build/LEVEL/`` rebuild release 1.0's layouts
from a clean checkout. The fresh-clone runs (*make signoff from a fresh
clone*) showed that these stages give the same routed DEF and netlist at every
level, file for file, and ``eco/release_1_0.sha256`` holds those sums. Every
ECO stage depends on ``make eco-base``, which compares the base with them and
stops with "the ECO needs them as its start" when they differ or a file is
missing (``make check-cases``, case ``eco_base_other``, shows it failing on a
changed sum). The patch of release 1.1 (``eco/release_1_1.patch``) is applied
to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src/``, which the sign-off
configurations, the ECO's synthesis and the project's checks read. The
multicast partition is not touched, and ``build/eco/hqs_mcast`` is a link to
release 1.0's.

What each part needed
---------------------

The change and its test came first. The bench's new checks in ``lanes`` were
run on release 1.0's RTL, as the sign-off command's bench check builds it,
and failed there at the saturated debt:

.. code-block:: text

   ERROR lanes cycle 7973 (9966250): group 120 decided 981 cycles after its
   backlog of 16,383-byte frames began, a sixth frame where DEBT_LIMIT 32,766
   and DEBT_REPAY 100 allow five in the first 164 walk visits

On release 1.1's RTL the twelve runs pass (16 of 16 items of the bench check),
at 390,153 cycles as before. ``tb/plan.rst`` (Debt in 4-byte units) gives the
cases.

**Synthesis.** The patched RTL is synthesized with release 1.0's script and
constraints into ``build/eco/hqs_slice/1_synth.v``, which is the sign-off
command's ``files.synth`` for the slice. It holds the same registers, SRAMs
and ports as release 1.0's synthesis, which the cone script requires.

**Changed cones.** ``scripts/eco_cones.py`` simulates both synthesized
netlists on the same values of every register, SRAM output and port (16,384
values each, in blocks with ones at 1/2 down to 1/32 and up to 31/32) and
calls an endpoint changed where its function differs. It found 188 of them,
all in the debt accounting: the D inputs of the 64 hold-threshold and the 64
release-threshold flops, and 60 write-data pins of the debt SRAM (the 60 debt
bits; the held bit is unchanged). The stage checks that no endpoint lies
outside the debt accounting. A comparison by structure, tried first, called
4,057 endpoints changed, since synthesis had renamed and rearranged gates
throughout. The cones of the 188 endpoints were copied gate for gate down to
the registers, SRAM outputs and ports, 696 cells, whose inputs join the routed
nets of those registers and pins.

**Dead gates.** With the endpoints moved to their new drivers, every gate whose
outputs reached no pin was removed, and then the gates that fed only those:
646 cells, among them the old hold buffers of those paths. 1,214 nets changed
pins, of which 858 were left empty and deleted.

**Placement.** Each new cell was drawn, over 40 rounds, to the mean of the
pins on its nets of 16 pins or fewer, standing cells fixed, and the detailed
placement then moved it to a free site, with every standing cell locked.
Placed at the mean of their first placed neighbours instead, the cells
spread along the rows and the first route missed setup by 111 ps.

**Repair.** One round found a setup miss at SS and 167 slew violations on the
new nets. The repair resized 51 cells (8 up, 2 down, 41 to another threshold
voltage), inserted 7 buffers and 38 hold buffers and swapped pins on 5, with
cell moves turned off so that no standing cell moved. The first round keeps
40 ps of setup in hand, because the new nets' global routes read about 35 ps
better than their extraction in an earlier attempt. A second round on the
extracted parasitics found nothing to repair.

**Routing.** 1,149 nets were routed again in the first round, with no marker
left, and the level was filled, extracted and written as
``build/eco/hqs_slice/6_final.*``.

**Top.** The top was read with its release 1.0 layout, its parasitics and the
new slice views, and no scene failed and no design rule was broken, so it was
not repaired and no net was routed again. Its fill, taken out and placed again,
came back the same, and the DEF and netlist equal release 1.0's. Without
that test the repair padded 10 paths that meet hold narrowly with 8 buffers,
which would have changed a level that the fix does not touch.

Two attempts failed the sign-off command's equivalence check and were
mended. The first lost the carry output of full adders that had both outputs
in a cone (182 open pins, found by the structure check). The second took 88
routed nets whose function matched the new gates' on the random values, and
the equivalence check found 82 registers and 60 SRAM inputs different,
then 4 after the draws were biased: a carry chain differs only on rare
values. Since then no routed net stands in for a gate of the cones.

Frozen check
------------

``[frozen]`` of ``signoff/hqs_slice.toml`` keeps ports, pins, pin order,
outline, clock tree and placement against release 1.0's routed DEF, with the
646 removed cells listed under ``except`` (``eco/hqs_slice.frozen.toml``,
written by ``make eco-frozen`` from the stage's reports). The sign-off
command's check of the final ECO layout passed with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hqs_slice``
   * - cells added
     - 748
   * - cells removed
     - 646
   * - cells resized
     - 4
   * - cells moved
     - 0
   * - nets rerouted
     - 2,110

The 748 added cells are the 696 of the cones and the repair's buffers. The
command counts as resized only the 4 standing cells whose size changed, since
a swap of threshold voltage keeps the size.

The top's ECO stage found nothing to repair, routed no net again, and wrote
release 1.0's DEF and netlist once more, byte for byte. The frozen check
refuses such a start ("frozen.start is the final layout itself"), so the top's
configuration holds no ``[frozen]`` table. ``make eco-top-unchanged``, which
``make signoff`` runs, compares the top's ECO DEF and netlist with release
1.0's sums in its place, and fails on a changed sum (``make check-cases``,
case ``eco_top_other``).

Before and after
----------------

Release 1.0's figures are those of ``make signoff`` on 6f5b0ff
(``runs/fresh_clone.rst``). Release 1.1's come from the ECO layouts of
b827230: the project's checks (``make checks`` on ``build/eco``) and the
sign-off runs named in the last column.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - Run
   * - slice setup at SS, alone
     - 0
     - +41.0 ps
     - +48.2 ps
     - sign-off slack check
   * - slice hold at FF, alone
     - 0
     - +17.3 ps
     - +14.4 ps
     - sign-off slack check
   * - slice power, workload at TT
     - none
     - 41.26 mW
     - 41.28 mW
     - sign-off power check (estimate)
   * - slice static IR drop
     - 1%
     - 0.58% VDD
     - 0.58% VDD, 0.52% VSS
     - sign-off ir check (estimate)
   * - slice wire length
     - none
     - 166,575 um
     - 170,716 um
     - sign-off record
   * - slice mutants caught
     - 26 of 30, 14 of 20 in control
     - 26 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - sign-off mutant check
   * - slice coverage, lines and branches
     - 90%
     - 98.8%, 98.3%
     - 98.8%, 98.3%
     - sign-off coverage check
   * - flat setup at SS
     - 0
     - +15.8 ps
     - +16.4 ps
     - ``make check-flat``
   * - flat hold at FF
     - 0
     - +8.8 ps (``u_slice2``)
     - +8.9 ps (``u_slice0`` and ``u_slice2``)
     - ``make check-flat``
   * - cells, whole design
     - about 118,000
     - 152,761
     - 153,169 (28,239 a slice, +102)
     - ``make check-cells-hqs_top``
   * - slice cell area
     - none
     - 4,092.8 um2
     - 4,096.8 um2
     - ``make check-cells-hqs_top``
   * - utilization at RTL freeze
     - 54% slice, 52% multicast
     - 53.9%, 51.7%
     - 53.9%, 51.7% (the placement is release 1.0's; routed, the slice is
       55.9% in both)
     - ``make check-util-LEVEL``
   * - hold-repair area
     - under 10%
     - 1.86% slice, 1.70% design
     - 1.91% slice, 1.74% design
     - ``make check-cells-hqs_top``
   * - SLVT cells
     - at most 32%
     - 1.8% slice, 3.5% design
     - 1.8% slice, 3.5% design
     - ``make check-cells-hqs_top``
   * - insertion delay, top pin to a slice's flops
     - at most 600 ps
     - 460.7 ps
     - 460.7 ps
     - ``make check-clock-hqs_top``
   * - skew
     - 80 ps in a partition, 100 ps across
     - 48.7 ps slice, 60.8 ps across
     - 48.7 ps slice, 60.8 ps across
     - ``make check-clock-LEVEL``
   * - channels
     - at most 12 um
     - 11.664 um
     - 11.664 um
     - ``make check-channels``
   * - scan
     - every chain shifts
     - 18 chains, 25,482 flops
     - 18 chains, 25,482 flops
     - ``make check-scan-hqs_top``
   * - reset
     - no unknown control output
     - 14 outputs known
     - 14 outputs known
     - ``make check-xreset``
   * - ONU time wrap
     - every ONU decided
     - 32 ONUs
     - 32 ONUs
     - ``make check-age-wrap``
   * - top setup and hold, alone
     - 0
     - +26.0 ps at SS, +12.0 ps at FF
     - +26.0 ps, +12.0 ps
     - sign-off slack check
   * - top static IR drop
     - 2%
     - 1.00% VDD, 1.16% VSS
     - 1.00% VDD, 1.16% VSS
     - sign-off ir check (estimate)
   * - power of the block, workload at TT
     - none
     - 181.64 mW
     - 181.72 mW
     - sign-off power check of the top (estimate)
   * - coverage of the whole RTL, lines and branches
     - 90%
     - 99.1%, 98.3%
     - 99.1%, 98.3%
     - sign-off coverage check of the top
   * - mutants caught at the top
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - sign-off mutant check of the top

Sign-off runs
-------------

The whole sign-off runs of release 1.1 ran one level at a time with
``--record``, on the ECO layouts of b827230 (the slice and the multicast
partition at 19:41 and 20:05, the top at 20:35, each into
``build/signoff/LEVEL``). A first run of the top stopped at its frozen check,
whose start was the final layout itself, and led to the top's configuration
without ``[frozen]`` above.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  rtl          6 of 6 items passed, 405 s
   PASS  bench        16 of 16 items passed, 497 s
   PASS  mutants      2 of 2 items passed, 1428 s
   SIGNOFF PASS hqs_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ...
   SIGNOFF PASS hqs_mcast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   PASS  drc          3 of 3 items passed, 3961 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's equivalence check compares the ECO netlist with the synthesized
patched RTL (``build/eco/hqs_slice/1_synth.v``), and its RTL check with the
patched RTL. The record runs renewed the slice's figures in
``runs/signoff.csv`` (cell area 4,096.78 um2, setup +48.2 ps, hold +14.4 ps,
wire length 170,716 um, 25,273 synthesized cells) and the top's power.

``make signoff`` of release 1.1 from a fresh clone with an empty build folder
(b171adc) rebuilt these ECO layouts bit for bit and gave the same verdicts and
figures (``runs/fresh_clone.rst``, Release 1.1).

The ECO stage as kept for later releases
----------------------------------------

When release 1.1 was folded into ``rtl/`` and ``tb/``, the stage was made to
take any release's build folder as its base (``make eco ECO_BASE=...``,
``eco/README.rst``) in place of release 1.0's fixed sums and patch. It was
run with the build of release 1.0 from the fresh clone of b171adc as its base
and the folded RTL as the change, in a build folder of its own. The cone
script again found 188 changed endpoints, and the slice's and the top's DEF
and netlist had the SHA-256 sums of release 1.1's signed-off ECO layouts
(``37f357f6...`` and ``4e9eb164...`` for the slice, ``56a94da0...`` and
``b3effb9a...`` for the top).
