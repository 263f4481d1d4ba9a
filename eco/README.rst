Functional ECO
==============

A functional change to a released slice can be made on its routed layout instead of a new
implementation. Release 1.1 was built this way on release 1.0 (``runs/eco.rst``). The stage takes
the build folder of the released commit as its base and the current RTL as the change:

.. code-block:: sh

   git worktree add /var/cache/base <released commit>
   make -C /var/cache/base gds views
   make eco ECO_BASE=/var/cache/base/build ECO_EXPECTED="u_debt.hold_threshold* u_debt.u_sram.u_macro"

``make eco`` synthesizes the current slice RTL as the flow does, and ``scripts/eco_cones.py``
compares that netlist with the base's synthesis. Every register or SRAM input whose cone changed
gets the new cone's gates, copied from the new netlist into the base's routed database, and the
gates of the old cone that nothing reads any more are removed (``eco/hqs_slice.tcl``). The ECO stops
when an endpoint outside ``ECO_EXPECTED`` changes. ``flow/eco.tcl`` then places only the new and
resized cells, repairs timing and hold in three rounds on extracted parasitics, and routes only the
nets whose pins changed. The top is read again with the new slice views and repaired only where it
must be. Results go to ``build/eco/LEVEL``, with the base's multicast partition.

The ECO's sign-off configuration is the level's own with a ``[frozen]`` table that names the base's
routed DEF as its start. ``make eco-frozen ECO_REASON="..."`` writes the exceptions for the cells
that the ECO removed or moved to ``build/eco/hqs_slice.frozen.toml``.

Run on the build of release 1.0 with the RTL of release 1.1, the stage gave the DEF and netlist of
release 1.1's slice and top with the same SHA-256 sums as the layouts that release 1.1 signed off.
