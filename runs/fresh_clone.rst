make signoff from a fresh clone
===============================

Release 1.0 asks that a fresh clone with an empty build folder reach the
verdicts and figures of the signed-off layouts with ``make signoff``, which
builds every level to GDS, runs a whole sign-off run of each level in turn
(``--record``), then ``make checks`` and ``make handoff``. It ran three times,
each time from ``git clone`` of the repository into a new folder under
``/var/cache`` with ``build`` linked to an empty folder beside it, as
``make -j2 signoff RECORD=1``. Release 1.1's ``make signoff``, which also
builds the ECO on those layouts, ran once in the same way (*Release 1.1*,
below).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed since the signed-off layouts
     - Result
   * - first
     - c66b94d
     - nothing that a stage reads
     - SIGNOFF PASS at every level, every own check passes, hand-off of 64
       files, exit status 0
   * - second
     - 6f5b0ff
     - two bench checks (below) and documents
     - SIGNOFF PASS at every level; stopped during ``make checks``, when the
       machine was replaced
   * - third
     - 6f5b0ff
     - as the second, on the replacement machine
     - SIGNOFF PASS at every level, the lock check included, every own check
       passes, hand-off of 64 files, exit status 0

The first run rebuilt the layouts bit for bit: the final DEF and netlist of
every level had the same SHA-256 sums as those of the signed-off layouts
(9eb1334). The second and third runs gave the same figures, and in all three
``--record`` left ``runs/signoff.csv`` unchanged, since every main figure
came out the same.

First run
---------

The layouts took 8 minutes (synthesis of the three levels, then the slice and
the multicast partition side by side, then the top), the sign-off runs 23, 16
and 65 minutes (55 of them the top's DRC), and the checks and the hand-off
7 minutes, 2 hours in all. No copy of the locked limits stood beside this
clone, so the lock check was not applicable in this run. It passes in the
second and third.

.. code-block:: text

   SIGNOFF PASS hqs_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqs_mcast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3924 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hqs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   XRESET PASS: 14 outputs known in 668 samples
   UTILIZATION PASS hqs_slice: 53.9% against a target of 54.0% within 0.7 points
   UTILIZATION PASS hqs_mcast: 51.7% against a target of 52.0% within 0.9 points
   AGE_WRAP PASS: 32 ONUs written at the quarter boundary, every one decided
   CHANNELS PASS hqs_top: 0 of 3 channels over 12.0 um, widest 11.664 um
   CELLS PASS hqs_top: 152,761 cells and 26 SRAMs in the design, hold area under 10% and SLVT at most 32% of cells at every level
   CLOCK PASS hqs_top: clk in func at SS, skew across the hierarchy 60.8 ps (limit 100), within a partition limit 80, insertion limit 600
   FLAT PASS hqs_top: func at SS, setup WNS 15.8 ps (0 endpoints failing), hold WNS 42.4 ps (0 failing)
   FLAT PASS hqs_top: func at FF, setup WNS 292.4 ps (0 endpoints failing), hold WNS 8.8 ps (0 failing)
   FLAT PASS hqs_top: shift at SS, setup WNS 726.3 ps (0 endpoints failing), hold WNS 42.4 ps (0 failing)
   FLAT PASS hqs_top: shift at FF, setup WNS 983.8 ps (0 endpoints failing), hold WNS 12.5 ps (0 failing)
   SCAN PASS hqs_top: 18 chains, 25482 flops
   MANIFEST 64 files of c66b94d4cca6dd6848c0bab219c3697738d081e8 in build/handoff/MANIFEST.txt

The clock check gave the same insertion delays as before (460.7 ps at the
latest slice register at SS) and the same skews (48.7 ps in a slice, 43.1 ps
in the multicast partition, 8.6 ps on ``ring_clk`` across the hierarchy).

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layouts
     - First run
   * - setup slack at SS, slice / multicast / top (ps)
     - +41.0 / +143.5 / +26.0
     - +41.0 / +143.5 / +26.0
   * - hold slack at FF, slice / multicast / top (ps)
     - +17.3 / +12.4 / +12.0
     - +17.3 / +12.4 / +12.0
   * - power of the workload run, slice / multicast / top (mW)
     - 41.26 / 12.27 / 181.64
     - 41.26 / 12.27 / 181.64
   * - flat setup at SS / hold at FF (ps)
     - +15.8 / +8.8
     - +15.8 / +8.8
   * - mutants caught, all / control, slice / multicast / top
     - 26, 14 / 28, 16 / 27, 20
     - 26, 14 / 28, 16 / 27, 20
   * - bench processor time, slice / multicast / top check (s)
     - 35 to 48 (earlier runs)
     - 41.6 / 38.8 / 39.1

Second run
----------

The second run started on the machine that had made the signed-off layouts,
with a copy of the locked limits beside the clone, so that the lock check ran
at every level. A dry run of ``.ci/run`` shared the machine with it. Its
sign-off runs gave SIGNOFF PASS at ``hqs_slice`` (28 checks, the lock check
among them), ``hqs_mcast`` (28) and ``hqs_top`` (29, with the levels check and
the die area goal), with the figures of the first run: setup +41.0 / +143.5 /
+26.0 ps, hold +17.3 / +12.4 / +12.0 ps, power 41.26 / 12.27 / 181.64 mW. The
mutant checks caught 26 and 15 in the slice, 28 and 16 in the multicast
partition and 27 and 20 at the top. The bench took 38.6 / 44.1 / 42.5 s of
processor time in the three runs. The machine was replaced while
``make checks`` ran, and its build folder went with it, so this run has no
own checks and no hand-off.

Third run
---------

The third run started at 11:56 on the replacement machine, with the copy of
the locked limits beside the clone and nothing else running. The layouts took
8 minutes, the sign-off runs 18, 15 and 64 minutes (the top's DRC alone 64,
beside its other checks), the checks 7 and the hand-off 5 minutes, 1 hour
58 minutes in all, with exit status 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1112 s
   SIGNOFF PASS hqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS hqs_mcast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lvs          7 of 7 items passed, 1237 s
   PASS  mutants      2 of 2 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 3860 s
   SIGNOFF PASS hqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   XRESET PASS: 14 outputs known in 668 samples
   UTILIZATION PASS hqs_slice: 53.9% against a target of 54.0% within 0.7 points
   UTILIZATION PASS hqs_mcast: 51.7% against a target of 52.0% within 0.9 points
   CHANNELS PASS hqs_top: 0 of 3 channels over 12.0 um, widest 11.664 um
   CELLS PASS hqs_top: 152,761 cells and 26 SRAMs in the design, hold area under 10% and SLVT at most 32% of cells at every level
   AGE_WRAP PASS: 32 ONUs written at the quarter boundary, every one decided
   CLOCK PASS hqs_top: clk in func at SS, skew across the hierarchy 60.8 ps (limit 100), within a partition limit 80, insertion limit 600
   CLOCK PASS hqs_top: clk in func at FF, skew across the hierarchy 39.8 ps (limit 100), within a partition limit 80, insertion limit 600
   FLAT PASS hqs_top: func at SS, setup WNS 15.8 ps (0 endpoints failing), hold WNS 42.4 ps (0 failing)
   FLAT PASS hqs_top: func at FF, setup WNS 292.4 ps (0 endpoints failing), hold WNS 8.8 ps (0 failing)
   FLAT PASS hqs_top: shift at SS, setup WNS 726.3 ps (0 endpoints failing), hold WNS 42.4 ps (0 failing)
   FLAT PASS hqs_top: shift at FF, setup WNS 983.8 ps (0 endpoints failing), hold WNS 12.5 ps (0 failing)
   SCAN PASS hqs_top: 18 chains, 25482 flops
   MANIFEST 64 files of 6f5b0ffcd035b13733cdf3d77d77b18c3da152cd in build/handoff/MANIFEST.txt

The clock check gave the skews of the first run (48.7 ps in a slice and
43.1 ps in the multicast partition at SS, 8.6 ps on ``ring_clk`` across the
hierarchy). The slice's coverage was 98.8% of lines and 98.3% of branches,
the multicast partition's 99.6% and 99.5%, and the top's 99.1% and 98.3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layouts
     - Third run
   * - setup slack at SS, slice / multicast / top (ps)
     - +41.0 / +143.5 / +26.0
     - +41.0 / +143.5 / +26.0
   * - hold slack at FF, slice / multicast / top (ps)
     - +17.3 / +12.4 / +12.0
     - +17.3 / +12.4 / +12.0
   * - static IR drop, slice / multicast / top (%)
     - 0.58 / 0.19 / 1.16
     - 0.58 / 0.19 / 1.16
   * - power of the workload run, slice / multicast / top (mW)
     - 41.26 / 12.27 / 181.64
     - 41.26 / 12.27 / 181.64
   * - flat setup at SS / hold at FF (ps)
     - +15.8 / +8.8
     - +15.8 / +8.8
   * - mutants caught, all / control, slice / multicast / top
     - 26, 14 / 28, 16 / 27, 20 (bench of c66b94d)
     - 26, 15 / 28, 16 / 27, 20
   * - bench processor time, slice / multicast / top check (s)
     - 38.6 to 44.1 (first and second runs)
     - 30.2 / 33.3 / 33.2

The bench's processor time fell by 14 to 27% on the replacement machine with
nothing else running. It is the same bench as in the second run, so the
time follows the machine and its load, and a later run on another machine
may take longer.

The final DEF and netlist of this run have these SHA-256 sums, so that a
later run can be compared file by file:

.. code-block:: text

   293ca3933a5ab0a18fee5750654a72262199ac049d35a022ebcbd70462193d5d  hqs_slice/6_final.def
   e22ba86833588c83c1dfd73e2956b2c56a5c3969a6e5ccece4f536f327095d77  hqs_slice/6_final.v
   05b575d45f9546ce3b77cbb2b801f38103b6fbf569faa6024d143b20533d94ec  hqs_mcast/6_final.def
   e733b0831baa630ac483bc77eef9d661666dad304478de55ba15cd89689cd14d  hqs_mcast/6_final.v
   56a94da06c77b99fca8e715080cdf25dd8510ca1766806b1da751a928661fa7a  hqs_top/6_final.def
   b3effb9a31620d42cef3f31ba901926d71f6bbe74464722154057a2f13161837  hqs_top/6_final.v

Release 1.1
-----------

At release 1.1 ``make signoff`` builds release 1.0's layouts in
``build/LEVEL/`` from the unchanged RTL and scripts, checks them against
``eco/release_1_0.sha256`` (``make eco-base``), applies
``eco/release_1_1.patch`` to a copy of the sources, runs the ECO into
``build/eco/`` (``make eco``), runs a whole sign-off run of each level on the
ECO layouts with ``--record``, then ``make checks`` on ``build/eco``, ``make
eco-top-unchanged`` and ``make handoff``. It ran on b171adc (release 1.1 is
46148ed; the later commits change only records and documents) from a fresh
clone into a new folder under ``/var/cache``, with ``build`` linked to an
empty folder beside it, a copy of the locked limits beside the clone and
nothing else running, as ``make -j2 signoff RECORD=1``.

It started at 23:44 and ended at 01:40 with exit status 0, 1 hour 56 minutes
in all. Release 1.0's layouts and the ECO took 7 minutes, the sign-off runs
18, 18 and 67 minutes (the top's DRC 67, beside its other checks), and the
checks, the comparison of the top and the hand-off 6 minutes.

.. code-block:: text

   eco: the base matches release 1.0
   eco_cones: 188 endpoints changed, 696 cells new
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 1094 s
   SIGNOFF PASS hqs_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS hqs_mcast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 2851 s
   PASS  drc          3 of 3 items passed, 4047 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   XRESET PASS: 14 outputs known in 668 samples
   UTILIZATION PASS hqs_slice: 53.9% against a target of 54.0% within 0.7 points
   UTILIZATION PASS hqs_mcast: 51.7% against a target of 52.0% within 0.9 points
   CHANNELS PASS hqs_top: 0 of 3 channels over 12.0 um, widest 11.664 um
   AGE_WRAP PASS: 32 ONUs written at the quarter boundary, every one decided
   CELLS PASS hqs_top: 153,169 cells and 26 SRAMs in the design, hold area under 10% and SLVT at most 32% of cells at every level
   CLOCK PASS hqs_top: clk in func at SS, skew across the hierarchy 60.8 ps (limit 100), within a partition limit 80, insertion limit 600
   CLOCK PASS hqs_top: clk in func at FF, skew across the hierarchy 39.7 ps (limit 100), within a partition limit 80, insertion limit 600
   FLAT PASS hqs_top: func at SS, setup WNS 16.4 ps (0 endpoints failing), hold WNS 42.4 ps (0 failing)
   FLAT PASS hqs_top: func at FF, setup WNS 294.0 ps (0 endpoints failing), hold WNS 8.9 ps (0 failing)
   FLAT PASS hqs_top: shift at SS, setup WNS 726.3 ps (0 endpoints failing), hold WNS 42.4 ps (0 failing)
   FLAT PASS hqs_top: shift at FF, setup WNS 983.8 ps (0 endpoints failing), hold WNS 12.5 ps (0 failing)
   SCAN PASS hqs_top: 18 chains, 25482 flops
   eco: the top's ECO layout is release 1.0's, byte for byte
   MANIFEST 64 files of b171adc50334d8dd7ff3e5b611fe63e157a7e98a in build/handoff/MANIFEST.txt

The slice's run includes the frozen check against release 1.0's slice
layout. The skews were those of the ECO layouts (48.7 ps in a slice and
43.1 ps in the multicast partition at SS, 8.6 ps on ``ring_clk`` across the
hierarchy). The slice's coverage was 98.8% of lines and 98.3% of branches,
the multicast partition's 99.6% and 99.5%, and the top's 99.1% and 98.3%.
The DRC check ran on 36 of the slice's 104 windows, 36 of the multicast
partition's 64 and 126 of the top's 630.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO layouts of b827230 (``runs/eco.rst``)
     - This run
   * - setup slack at SS, slice / multicast / top (ps)
     - +48.2 / +143.5 / +26.0
     - +48.2 / +143.5 / +26.0
   * - hold slack at FF, slice / multicast / top (ps)
     - +14.4 / +12.4 / +12.0
     - +14.4 / +12.4 / +12.0
   * - static IR drop, slice / multicast / top (%)
     - 0.58 / 0.19 / 1.16
     - 0.58 / 0.19 / 1.16
   * - power of the workload run, slice / multicast / top (mW)
     - 41.28 / 12.27 / 181.72
     - 41.28 / 12.27 / 181.72
   * - flat setup at SS / hold at FF (ps)
     - +16.4 / +8.9
     - +16.4 / +8.9
   * - frozen check: cells added / removed / resized / moved, nets rerouted
     - 748 / 646 / 4 / 0, 2,110
     - 748 / 646 / 4 / 0, 2,110
   * - mutants caught, all / control, slice / multicast / top
     - 27, 15 / 28, 16 / 27, 20
     - 27, 15 / 28, 16 / 27, 20
   * - bench processor time, slice / multicast / top check (s)
     - 42.9 to 49.5 (idle machine, ``tb/plan.rst``)
     - 31.5 / 42.4 / 40.8

The ECO layouts came out bit for bit: the final DEF and netlist of the slice
and the top in ``build/eco/`` have the sums of the ECO layouts that the
sign-off runs of ``runs/eco.rst`` judged, and the top's are release 1.0's
(third run, above). ``--record`` left ``runs/signoff.csv`` unchanged. The GDS
files differ from those of the earlier build only in the time stamps of their
library and cell headers (BGNLIB and BGNSTR records; every other record is
equal).

.. code-block:: text

   37f357f63b715ed317875e113c35eb0e3e044f51e9a19fa960495ddea4bda300  eco/hqs_slice/6_final.def
   4e9eb164fe0e41d0c12624acff1d76a248afe65f8571cf3b9c1755cc1ede366e  eco/hqs_slice/6_final.v
   56a94da06c77b99fca8e715080cdf25dd8510ca1766806b1da751a928661fa7a  eco/hqs_top/6_final.def
   b3effb9a31620d42cef3f31ba901926d71f6bbe74464722154057a2f13161837  eco/hqs_top/6_final.v

The bench's time in the multicast partition's and the top's runs was again
just over the 40 s that the sign-off command asks for (its note: "the runs
took 42 s in all; over 40 s makes gatesim and mutants slow"); this stays an
open item.
