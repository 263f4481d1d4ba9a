Static IR drop of the top from its bumps
========================================

Until now the top's static drop was read with every M9 pin of the top as an
ideal supply. The second whole run in the top's sign-off record (layouts of
45a7f6b) read 1.78% on VDD and 1.86% on VSS that way, against the top's share
of 2%. The plan feeds the block from bumps instead, so the ir check now takes
the bump map as its sources, and the top's M8 and M9 straps were changed to
suit it.

Bump sources
------------

``scripts/bump_sources.py`` reads the die and the M9 straps of each net from
the final DEF and writes ``power.sources`` into ``signoff/hqs_top.toml``,
between marker comments. The bumps sit on a 20 um lattice centred on the die,
VDD on the even sites and VSS on the odd ones, so each net's bumps are 40 um
apart and VSS sits half a pitch from VDD in both axes. Each bump becomes
points on every M9 strap of its net that lies wholly under its 16 um pad. The
points are spaced along the strap so that the squares of strap width that the
solver feeds stay inside the pad. The script stops when a pad covers no strap
of its net. After every new layout of the top, the sources are written again
with::

   python3 scripts/bump_sources.py build/hqs_top/6_final.def signoff/hqs_top.toml

Before
------

On the present routed top (333.936 x 170.64 um, straps of 1.6 um on a 21.6 um
pitch for each net on M8 and M9) the script stops: 12 of the 32 VDD bumps and
16 of the 32 VSS bumps have no strap of their net under the pad. The sources
were written with ``--skip-missing``, which leaves those bumps out, and the
run was ``signoff run signoff/hqs_top.toml --only power,ir -j 2 --out build/so-ir-before``:

.. code-block:: text

   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.4057 % (at most 2), 44.8 mV at u_mcast (299.16, 130.863)
           fail drop/VSS: 8.954 % (at most 2), 62.7 mV at u_slice2 (60.696, 39.393)
   figures: power_mw=181.85

.. list-table:: Drop of the present top
   :header-rows: 1

   * - Sources
     - VDD
     - VSS
     - Worst place
     - Run
   * - every M9 pin ideal
     - 1.78%
     - 1.86%
     - ``u_slice0`` and ``u_slice1``
     - second whole run of the top
   * - bumps, 36 of 64 on a strap
     - 6.41%
     - 8.95%
     - ``u_mcast`` (VDD), ``u_slice2`` (VSS)
     - ``build/so-ir-before``

Most of the loss comes from the bumps that are left out. No VDD bump east of
x = 225 um lands on a strap, and VDD peaks in ``u_mcast`` there. VSS loses the
columns at x = 37 and 77 um, over the west slices, and peaks in ``u_slice2``.

Grid change
-----------

A 1.6 um strap lies wholly under a 16 um pad when its centre is within 7.2 um
of the pad's centre, so a net whose straps repeat every 14.4 um or less has a
strap under every pad, wherever the bump map falls. At 21.6 um that holds for
only about two pads in three.

The current is large for the layers that carry it. The workload gives
181.85 mW at 0.7 V, 260 mA in each net, and the four slices take 41.2 mW each
on 120.5 x 78.8 um, so a bump over a slice feeds about 10 mA. M8 and M9 have
0.4 ohm a square in the check, and a 1.6 um strap has 0.25 ohm/um. The deck
allows at most 2 um of width on M8 and M9 and wants 1 um between wide straps,
so the metal has to come from the pitch: 1.6 um straps on a 5.4 um pitch for
each net (1.1 um between VDD and VSS) is the densest grid at the width that has
already passed the deck. It covers 30% of each layer for each net, four times
as much as before, and every pad covers two or three straps of its own net.
M8 follows M9, which also cuts the M7 runs between M8 crossings from 21.6 um
to 5.4 um. M7, the cut pitches (0.078 for M2 and M6 to M7, 0.114 for M8 to M9)
and the partitions' grid are unchanged.

To try grids before the top is rebuilt, a script loaded
``build/hqs_top/6_final.odb`` in the router's session, removed the supply
wires and pins of VDD and VSS, and ran pdngen again with the top's settings
and the candidate M8 and M9 straps. With the old straps this gives the same
supply wiring and pins as the routed DEF. The DEF of each candidate went to
``build/irtest``, the sources were written for it by the script, and a copy
of the configuration that points at it ran ``--only power,ir -j 1``:

.. list-table:: Drop with bump sources, straps rebuilt on the present top
   :header-rows: 1

   * - M8 and M9 straps, each net
     - VDD
     - VSS
     - Worst place
     - Run
   * - 1.6 um, pitch 21.6 (present)
     - 6.41%
     - 8.95%
     - ``u_slice2`` (VSS), 62.7 mV
     - ``build/so-ir-before``
   * - 1.6 um, pitch 10.8
     - 1.68%
     - 2.48%
     - ``u_slice2`` (VSS), 17.4 mV
     - ``build/so-ir-t4``
   * - 1.6 um, pitch 5.4 (committed)
     - 1.24%
     - 1.63%
     - ``u_slice2`` (VSS), 11.4 mV
     - ``build/so-ir-t3``

VSS reads higher than VDD, most likely because the nearest VSS bumps sit 17 and 24 um from
the centre of ``u_slice2``, where the solver reports the partition, and the
nearest VDD bump 6 um from that of ``u_slice0``. The committed grid leaves
0.37 points of the top's 2% on VSS.

After
-----

The top was rebuilt with the new straps at its freeze outline (341.712 x
170.64 um) and last on the final slice views (9eb1334). The script wrote the
sources again without ``--skip-missing``: its 17-column lattice gives 36 VDD
and 32 VSS bumps, and every pad covers straps of its own net. The ir check of
the top's whole run on commit 90c2ec3, with each partition at the power of its
own whole run (41.26 mW a slice, 12.27 mW the multicast partition):

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 500 points of power.sources; VSS at the 440 points of power.sources

.. list-table:: Drop of the top
   :header-rows: 1

   * - Grid and sources
     - VDD
     - VSS
     - Run
   * - 21.6 um pitch, every M9 pin ideal (45a7f6b)
     - 1.78%
     - 1.86%
     - second whole run of the top
   * - 21.6 um pitch, 36 of 64 bumps on a strap (45a7f6b)
     - 6.41%
     - 8.95%
     - ``build/so-ir-before``
   * - 5.4 um pitch, every bump (9eb1334)
     - 1.00% (6.98 mV)
     - 1.16% (8.14 mV)
     - whole run of the top on 90c2ec3

That leaves 0.84 points of the top's 2% share on VSS. A partition's own drop
comes on top within its 1% share (slice 0.58%, multicast partition 0.19%,
both read from their M6 pins in their own runs), so the worst rail sees at
most about 1.7% of the 3% that the specification allows.

Open
----

The bump map is the plan's regular 40 um lattice, not a package's. Current
density was not judged. The drc check of the top's whole run covers the new
straps (``runs/signoff_top.rst``).
