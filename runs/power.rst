Power breakdown
===============

Release 1.1 draws 181.7 mW on bench run ``+test=workload`` at TT. The figures
below split that power by group and by module, and measure how often each
SRAM port and each register bank is used in the same run. The workload run,
its window (the whole run, 23,044 ns of activity) and the power settings are
those of release 1.1, so that release 1.2 can be set beside them.

Commands
--------

The breakdown reads the power check's own files of the recorded whole sign-off
runs of release 1.1 on b171adc from a fresh clone (``runs/fresh_clone.rst``,
Release 1.1): ``report.json``, ``power/instances.tsv``, the macros' Liberty and
the activity file of each level.

.. code-block:: sh

   make power-breakdown SIGNOFF_RUNS=<build of b171adc>/signoff CHECK_ROOT=<folder>
   make power-shares CHECK_ROOT=<folder>     # on 318c97f, RTL of release 1.1

``scripts/power_breakdown.py`` sums each instance's internal, switching and
leakage power into groups. An SRAM clock pin's power is its Liberty energy per
transition times the pin's transitions per second in the activity file. The
SRAM estimate is the macro power that the check adds beyond the SRAMs' own
Liberty (``macro_mw``, 2 mW an SRAM). At the top each partition counts with
its own run's groups. The script stops when the groups do not add up to the
run's ``power_mw`` within 0.2%, or when the clock tree, register and
combinational groups differ from the check's own figures by more than 2%.

``scripts/power_shares.py`` reads a VCD of the same bench run on the RTL, with
arrays. An SRAM port is used in a cycle when its enable is high at the rising
edge of ``clk``. A register bank is one register of one instance, as the
synthesized netlist names its flops, and it loads in a cycle when any of its
bits changes at that edge. The script stops when more than 2% of a level's
flops cannot be found in the VCD. It ran in 38 s.

By group
--------

.. list-table:: Power by group, release 1.1, workload run at TT (mW)
   :header-rows: 1

   * - Group
     - Slice, each
     - Multicast
     - Block
   * - SRAM clock pins
     - 21.52 (52.1%)
     - 4.30 (35.1%)
     - 90.38 (49.7%)
   * - SRAM, other pins
     - 0.08
     - 0.01
     - 0.31
   * - SRAM estimate
     - 12.00 (29.1%)
     - 4.00 (32.6%)
     - 52.00 (28.6%)
   * - clock tree
     - 2.16 (5.2%)
     - 1.09 (8.9%)
     - 10.88 (6.0%)
   * - registers
     - 4.08 (9.9%)
     - 2.54 (20.7%)
     - 21.44 (11.8%)
   * - combinational
     - 0.65 (1.6%)
     - 0.07 (0.6%)
     - 3.26 (1.8%)
   * - leakage
     - 0.78 (1.9%)
     - 0.26 (2.1%)
     - 3.45 (1.9%)
   * - total
     - 41.28
     - 12.27
     - 181.72

Leakage is that of every cell and SRAM view, and the other groups hold only
internal and switching power. The top's own cells draw 4.3 mW of the block's
181.7.

By module
---------

.. list-table:: The largest modules of each level (mW)
   :header-rows: 1

   * - Slice
     - 
     - Multicast
     - 
   * - ``u_queue_memory``
     - 17.75
     - ``u_slot`` (its two SRAMs)
     - 4.81
   * - SRAM estimate
     - 12.00
     - SRAM estimate
     - 4.00
   * - ``u_debt``
     - 2.58
     - ``u_group_state``
     - 1.73
   * - ``u_onu_memory``
     - 2.30
     - clock tree
     - 1.09
   * - clock tree
     - 2.16
     - the partition's own cells
     - 0.17
   * - ``u_onu_state``
     - 1.24
     - ``u_enqueue``
     - 0.14
   * - ``u_queue_state``
     - 0.98
     - ``u_regs``
     - 0.12
   * - the partition's own cells
     - 0.66
     - ``u_ring_node``
     - 0.10
   * - ``u_decide``
     - 0.55
     - ``u_find``
     - 0.10
   * - ``u_port_select``
     - 0.29
     - ``u_sweep``
     - 0.01

Over the block the four copies of ``u_queue_memory`` draw 71.0 mW (39.1%),
the SRAM estimate 52.0, the clock tree 10.9, ``u_debt`` 10.3 and
``u_onu_memory`` 9.2.

SRAM ports
----------

.. list-table:: Share of the 18,693 ``clk`` cycles of the run in which each port is used
   :header-rows: 1

   * - SRAM
     - Port
     - Share
   * - slice debt SRAM (256 x 64)
     - read and write
     - 50.5%
   * - slice ONU SRAM (256 x 34)
     - read and write
     - 34.8%
   * - slice queue memories (128 x 64, two ports), each of four
     - read
     - 4.2%
   * - 
     - write
     - 9.7 to 9.8%
   * - multicast group SRAM (256 x 64)
     - read and write
     - 1.4%
   * - multicast length SRAM (256 x 32)
     - read and write
     - 1.4%

The four slices agree within 0.1 point. Every SRAM clock pin toggled in every
cycle of the run, 1.6 x 10\ :sup:`9` transitions a second, so each drew 2.15
mW whatever its share.

Register banks
--------------

.. list-table:: ``clk`` flops by the share of cycles in which their register loads
   :header-rows: 1

   * - Level
     - Flops on ``clk``
     - Under 10%
     - Under 25%
     - Under 50%
   * - slice
     - 4,883
     - 3,732 (76%)
     - 4,103
     - 4,682
   * - multicast
     - 2,642
     - 2,630 (99.5%)
     - 2,630
     - 2,632
   * - top's own
     - 2,657
     - 1,715 (65%)
     - 2,347
     - 2,657

Each level also has 107 flops on ``ring_clk`` (116 at the top). The largest
groups of registers that load on an event are:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Load share (bit-weighted mean)
   * - slice ``u_onu_state``: release stamp, age and blocked bit of 128 ONUs
     - 768, 256, 128
     - 0.01%, 0.01%, 0.07%
   * - slice ``u_queue_state``: head and occupancy of 256 queues
     - 512, 512
     - 0.07%, 0.14%
   * - multicast ``u_group_state``: hold bits, occupancy and head pointer of 256 groups
     - 1,024, 512, 256
     - 0.01% each
   * - slice configuration (profiles, rates), already behind clock gates
     - 592
     - 0.01%
   * - top ``u_resolve``: deficits of 16 ports
     - 576
     - 0.01%

A share of 0.01% is the single load at reset. The workload run carries
unicast traffic only: the multicast partition decides nothing, the debt
accounting of the slices is never charged, and the configuration stays at
its reset values. The debt SRAM's 50.5% is the debt walk, which reads and
writes each group in turn even when no debt is owed.

What follows
------------

The plan's section Power recovery takes each consumer above 5% of a level
from these figures: clock gates per SRAM port, and banks of queue, ONU and
group state behind clock gates. The SRAM estimate (52 mW) is the
specification's and no design change moves it.
