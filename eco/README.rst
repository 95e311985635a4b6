ECO on the routed database
==========================

Release 1.4 is a metal-only ECO on release 1.3's routed database: the
spare cells that release 1.3 placed take the new logic, and only wires and
vias change. This folder holds what the ECO needs:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``01_clip_flag_rtl.patch``
     - the RTL change, ``CLIP`` in bit 6 of ``FLAGS`` and the metal revision
       in ``BUILD[11:8]``
   * - ``02_clip_flag_bench.patch``
     - the model, the ``clip_flag`` vector set in the ``packet_cut`` run and
       the design description
   * - ``spare_patch.txt``
     - the layout change: a spare, a pin and a net a line, written by hand
       from the patched RTL's synthesis at the nets of release 1.3
   * - ``mutants/``
     - hand mutants of the new logic, one patch each on top of the patched
       copy

The patches are applied in name order with ``patch -p1`` to a copy of the
sources in ``build/eco/src``, whose vector sets the patched model makes
again. The tree's RTL and bench stay release 1.3's.

Building it
-----------

``make eco-final`` builds the patched copy and synthesizes it with the
tree's script (``build/eco/synth``), then runs ``flow/spare_eco.tcl`` on
``build/pnr/final.odb``. The stage connects each line of
``spare_patch.txt``, takes out the wires of every net whose pins changed,
routes them again incrementally and stops if a cell was added, removed,
resized or moved, or if the router leaves a violation or an open net. It
writes ``build/eco/pnr`` (database, DEF, netlist, the netlist of the edit
before routing, the spares used with their distance from the logic they
join), then the GDS, timing, the touched paths before and after, pictures,
the equivalence of the routed netlist with the edit, and the list of GDS
layers that differ from release 1.3's. ``make eco-views`` writes the
hand-off views and ``make eco-hand-mutants`` runs every hand mutant through
the sign-off's bench, passing only when each one makes a bench run fail.
``signoff/aquarius_duc_eco.toml`` judges the result, with a ``[frozen]``
table that keeps release 1.3's cells, fill, pins and supply layers.

Writing the next one
--------------------

A patch is written at the nets of the routed netlist, which keep the names
that synthesis gave them unless repair buffered them. The nets that the
new logic needs are found by their function: ``flow/net_signatures.py``
evaluates the netlist on random register values and prints the nets that
equal a given expression of registers, and the equivalence proof of the
sign-off decides. Spares are taken from the groups nearest the logic that
they join (``checks/floorplan_check.py`` prints the groups), and a spare
register's QN is the register's output inverted, already on its scan
chain. Every spare input in use must be on a net; unused inputs of a gate
in use stay on the group's tie nets.
