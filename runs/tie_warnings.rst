Tie warnings
============

Repair gives each load of a tie cell a tie of its own. The spare ties are
do-not-touch (specification, Floorplan, Spare cells), so their loads stay
where they are, and every repair step of placement, the clone stage, the
tree and routing warns about them. The warning gives a count of constant
outputs and one example name. In release run f9 each of the ten warnings
of these four stages read 80, with ``spare_g00_tielo_0`` as the example.
Nothing read them, so a tie of the design's own logic left with several
loads would only have raised a count that nobody compared (design review,
R57).

Check
-----

The check has two parts.

- In the stage script, after the last repair, ``flow/tie_check.tcl`` walks
  every tie cell of the database and counts the input pins and ports on its
  output net. A tie whose name is not that of a spare tie
  (``spare_gNN_tiehi_N``, ``spare_gNN_tielo_N``) and that drives more than
  one pin ends the stage with an error that names it. The script prints the
  spare tie outputs that the settings make (spare columns times rows times
  the tie cells of a group), the spare ties found and those that drive
  pins. More spare ties found than made is an error too.
- After each of the four stages the Makefile checks the stage log. Every
  warning about constant outputs must be read in full, must name a spare
  tie as its example, and must count no more than the spare tie outputs
  that drive pins, taken from the stage's own line. A log without that line
  fails.

The warning names one output only, so the log check cannot see the others.
The database check covers them by their loads. The warning also counts an
output with "too much wire", which the database check does not measure:
such an output of the design's own logic with a single load would show only
as a count above the spare ties that drive pins. The low spare ties drive
every input of their group and the high ties drive none, so that bound is
80 for the two-channel block. The number of groups comes from the settings,
so a configuration with more groups gets its own bound.

Runs
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Warnings, f9
     - Warnings, y1
     - Tie line, y1 (made, found, driving pins; own ties, shared)
     - Check, y1
   * - placement
     - 2 of 80
     - 2 of 80
     - 160, 160, 80; 46, 0
     - pass
   * - clone
     - 2 of 80
     - 2 of 80
     - 160, 160, 80; 56, 0
     - pass
   * - clock tree
     - 3 of 80
     - 3 of 80
     - 160, 160, 80; 56, 0
     - pass
   * - routing
     - 3 of 80
     - 3 of 80
     - 160, 160, 80; 56, 0
     - pass

Run y1 was ``make route`` with ``NUM_THREADS=8`` on the flow of commit
1a42add, whose RTL carries release 1.4's change, from synthesis to the
routed layout in 5.4 minutes (place 51 s, clone 26 s, tree 144 s, routing
83 s), with 0 router violations and 84,714 cells. From its make output::

    place: spare ties 160 made, 160 found, 80 drive pins; ties of the design's own logic 46, 0 of them with more than one pin
    PASS tie warnings place: 2 warnings, at most 80 constant outputs each, against 80 spare tie outputs that drive pins (160 made); each example is a spare tie
    ...
    route: spare ties 160 made, 160 found, 80 drive pins; ties of the design's own logic 56, 0 of them with more than one pin
    PASS tie warnings route: 3 warnings, at most 80 constant outputs each, against 80 spare tie outputs that drive pins (160 made); each example is a spare tie

The database check on f9's databases (copies of the placed, clone, tree and
routed databases) gave the same figures as y1: 160 spare ties made and
found, 80 driving pins, 46 own ties after placement and 56 after, none of
them shared. It took 10 to 70 ms a stage.

Failing cases
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Result
   * - database, committed (``tests/cases/tie_check``)
     - DEF with two spare groups and an own tie ``_101_`` on two pins
     - ``case: ties of the design's own logic drive more than one pin after
       repair: _101_ (2 pins)``, exit 1
   * - database, f9's placed database (not committed)
     - one inverter input moved onto the net of the own tie ``_137788_``
     - ``place: ties of the design's own logic drive more than one pin after
       repair: _137788_ (2 pins)``, exit 1
   * - log, own tie named
     - y1's placement log with ``_137501_`` as the example
     - ``names _137501_, which is not a spare tie``
   * - log, count above the spare ties
     - the count 81
     - ``counts 81 constant outputs, more than the 80 spare tie outputs
       that drive pins``
   * - log, wording changed
     - ``hold many pins`` for ``hold too many pins``
     - ``line 1 is not read``
   * - log, no tie line
     - the stage's tie line removed
     - ``0 tie lines of the stage``
   * - Makefile, y1's build
     - ``make place`` with the example of line 114 of the placement log
       changed to ``_137501_``
     - ``FAIL tie warnings place: line 114 names _137501_, which is not a
       spare tie``, make exit 2; with the log restored, pass

``make check-tie-selftest`` runs the committed database cases and the log
cases, and CI runs it with the other bad-input cases. It passed: 2 of 2 and
5 of 5.

Not checked
-----------

- An own tie with a single load and a long wire is caught only through the
  count, and only where it raises a warning's count above 80.
- The ECO stage's log is not checked: its script runs no repair, and f9's
  ECO log holds no such warning.
- The derivative configuration was not built, so its bound was not seen in
  a log.
