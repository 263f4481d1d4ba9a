RTL freeze
==========

The RTL is frozen at commit e91e5bc, the change that gave the multicast
partition two enqueues per slot. That change was the last one that the first
full pass called for: the multicast run of the testbench had failed on it
(467 of 500 slots) and passes since (500 of 500). Every run of the testbench
passes at every level, and coverage is judged from here on. A later change to
``rtl/`` needs a failing test, a report or a review finding as its reason.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Run
   * - ``hqs_top`` (the whole RTL)
     - 98.9% (1,286 of 1,300)
     - 98.1% (573 of 584)
     - second whole run of the top, ``runs/signoff_top.rst``
   * - ``hqs_slice``
     - 98.8% (657 of 665)
     - 98.3% (286 of 291)
     - ``signoff run signoff/hqs_slice.toml --only coverage``
   * - ``hqs_mcast``
     - 99.1% (458 of 462)
     - 99.1% (218 of 220)
     - whole run of the multicast partition, ``runs/signoff_mcast.rst``

The lines left are a ring node's orphan flag, the ``MEM_DATA_HI`` write of
the multicast registers, a second debt FIFO entry, an ONU age step and a port
shaper's floor, each named in the coverage report of its run. CI judges
coverage at every level from the freeze on.

Outlines
--------

The partitions take 288 rows (77.76 um of core, 78.84 um of die) and their
width follows from their cell area at the utilization of the specification.
With the standard-cell area measured after placement at the freeze (build of
45a7f6b, ``make check-util-LEVEL``), rounded up to the 0.432 um width step of
the floorplan:

.. list-table::
   :header-rows: 1

   * - Outline
     - Cell area
     - Utilization
     - Outline from it
     - Built now
   * - ``hqs_slice``
     - 3,941.4 um2, with 2,200.9 um2 of SRAMs
     - 54%
     - 123.552 x 78.84 um
     - 120.528 x 78.84 um (55.6%)
   * - ``hqs_mcast``
     - 2,242.0 um2, with 1,053.4 um2 of SRAMs
     - 52%
     - 70.416 x 78.84 um
     - 68.688 x 78.84 um (53.3%)
   * - ``hqs_top`` die
     - two rows of partitions, the spine (11.88 um) and 11.664 um channels
     - as above
     - 341.712 x 170.64 um (2.0 : 1)
     - 333.936 x 170.64 um

The present floorplans size each partition from its synthesized area, which
placement then grows by 3 to 4%, so they end 1.3 to 1.6 points over their
targets. Taking the outlines above as fixed targets brings the placed
utilization to 54% and 52%. With the cell area after routing (4,038.5 and
2,270.7 um2, clock tree and hold repair included) the outlines would be
125.712 and 70.848 um wide.
