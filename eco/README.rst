Metal-only ECO
==============

A metal-only ECO changes a routed database by wires and vias alone. The
spare cells that the floorplan places (Aquarius-DUC specification,
Floorplan, Spare cells) take the new logic, and every cell, fill included,
stays where it is. This folder holds the patches of the next ECO and holds
none now.

Release 1.4 was the first metal-only ECO, on release 1.3's routed database.
Release 2.0 folds its change into the source, so its RTL and bench patches,
its layout patch and its sign-off configuration are kept in commit 185d0a3
only, from which release 1.4 is rebuilt. ``make fold-proof`` proves the
folded RTL equal to release 1.4's patched RTL (run record Fold of release
1.4 into release 2.0).

Files of an ECO
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/NN_name.patch``
     - changes of the RTL, the model, the vector sets and the design
       description, applied in name order with ``patch -p1`` to a copy of
       the sources
   * - ``eco/spare_patch.txt``
     - the layout change, a spare, a pin and a net a line, written at the
       nets of the routed netlist
   * - ``signoff/<top>_eco.toml``
     - the ECO's sign-off configuration, with a ``[frozen]`` table and the
       cell and net goals

The tree's RTL and bench stay those of the release that the ECO starts
from. The ECO folder lies beside the layout it changes. For ``aquarius_duc``
the routed database is ``build/pnr`` and the ECO is built in ``build/eco``.
For ``aquarius_duc4`` they are ``build/aquarius_duc4/pnr`` and
``build/aquarius_duc4/eco``. The ECO targets take ``PNR_DIR`` and ``TOP`` of
the configuration and stop with a message while ``eco/`` holds no patch.

Building it
-----------

``make eco-final`` makes the patched copy in ``eco/src`` of the ECO folder,
remakes its vector sets with the patched model and synthesizes it with the
tree's script. It then runs ``flow/spare_eco.tcl`` on ``final.odb`` of
``PNR_DIR``. The stage connects each line of ``spare_patch.txt``, takes out
the wires of every net whose pins changed, routes them again incrementally
and stops if a cell was added, removed, resized or moved, or if the router
leaves a violation or an open net. It writes ``pnr`` in the ECO folder
(database, DEF, netlist, the netlist of the edit before routing, the spares
used with their distance from the logic they join), then the GDS, timing,
the touched paths before and after, pictures, the equivalence of the routed
netlist with the edit, and the list of GDS layers that differ from the
release's. ``make eco-views`` writes the hand-off views and ``make
eco-own-checks`` runs the project's checks on the ECO layout.

The sign-off configuration judges the result. It takes the patched copy's
design description (``design = "$eco_dir/design.json"``) and the ECO
folder's netlist, DEF and GDS, and its ``[frozen]`` table starts from the
release's routed DEF. It keeps the base layers, ports, pins, pin order and
outline, with M8, M9, V7 and V8, and its goals bound the cells added,
removed, moved and resized at 0 and the nets rerouted at two for each net
that the patch touches. Release 1.4's configuration at commit 185d0a3 is
the example.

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

Hand mutants of the new logic are written as patches on the patched copy,
and the bench of the ECO's sign-off configuration must fail on each.
Release 1.4's were run by the target ``eco-hand-mutants`` of commit 185d0a3.
The tree has no such target now, so the next ECO brings its own. When a
later release folds the change into the source, the mutants move to
``tests/mutants`` as patches on the tree (``make hand-mutants``), the fold
is proved as ``make fold-proof`` proves release 1.4's, and the patches
leave this folder.
