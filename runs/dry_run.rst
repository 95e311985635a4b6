Dry runs
========

GNU make executes a recipe line that refers to ``$(MAKE)`` even under
``-n``, ``-t`` and ``-q``, so that a recursive make can show what it would
do. In the Makefile of commit 5c3f63a three recipes put sub-makes on the
same shell line as other commands (``own-checks``, ``eco-own-checks`` and
``signoff``), and the stage macro ``run_stage`` carries ``$(MAKE)`` into
every line of the synthesis stages (``synth``, ``eco-synth``). A dry run of
``signoff`` therefore started both sign-off runs and eight of the own
checks, and a dry run of any target behind synthesis created the stamp and
log folders. Release run f8's first start was killed for memory beside a
sign-off that such a dry run had started.

Check
-----

``tests/dry_run.sh`` copies the tracked files into a scratch folder, puts
a copy of the RTL where the ECO's patched sources go (so that the ECO
stages find their inputs and the dry run reaches every recipe), and puts
stubs first on ``PATH`` for the sign-off command, the synthesis,
place-and-route, simulation and equivalence commands, ``openroad``,
Python, ``perl``, ``convert``, ``patch``, ``bash`` and ``klayout``. A stub
only logs its call. The tool commands are read from the make include, and
the targets from make's own database. Every target is then made with each
of ``-n``, ``-n -j4``, ``--dry-run --no-print-directory``, ``-t`` and
``-q``. A call fails when a stub was called, when a file of the scratch
folder is newer than the start, or when make exits with an error (exit 1
of ``-q`` means out of date and is accepted). The script takes
``--makefile FILE`` to judge another Makefile, and CI runs it as the step
``dry-run``.

Before
------

``tests/dry_run.sh --makefile`` with the Makefile of 5c3f63a::

    FAIL make -n signoff: exit 0
      started: python3 checks/floorplan_check.py --settings flow/settings.tcl --floorplan build/pnr/floorplan.def --placed build/eco/pnr/final.def ...
      started: python3 checks/floorplan_check.py --settings flow/settings.tcl --floorplan build/pnr/floorplan.def --placed build/pnr/final.def ...
      started: python3 checks/pd_latency.py build/eco/pnr/final.v
      started: python3 checks/pd_latency.py build/pnr/final.v
      started: python3 checks/transport_spacing.py build/eco/pnr/final.def
      started: python3 checks/transport_spacing.py build/pnr/final.def
      started: python3 checks/vt_share.py build/eco/pnr/final.def
      started: python3 checks/vt_share.py build/pnr/final.def
      started: signoff run signoff/aquarius_duc.toml --out build/signoff/aquarius_duc
      started: signoff run signoff/aquarius_duc_eco.toml --out build/signoff/aquarius_duc_eco
      written: build build/signoff build/signoff/aquarius_duc.log build/signoff/aquarius_duc_eco.log build/stamps
    ...
    FAIL make -q synth: exit 0
      written: build build/stamps build/pnr build/pnr/logs build/pnr/logs/synth.log
    ...
    dry run: 295 make calls on 59 targets, 176 started a command, wrote a file or failed

.. list-table::
   :header-rows: 1

   * - Mode
     - Targets failed (of 59)
     - What ran
   * - ``-n``, ``-n -j4``, ``--dry-run``
     - 36 each
     - ``signoff``: both sign-off runs and eight own checks;
       ``own-checks`` and ``eco-own-checks``: four own checks each; every
       target behind synthesis: ``mkdir`` of the stamp and log folders
   * - ``-t``
     - 36
     - the same, and the synthesis stage ran its inner make and wrote its
       stamp
   * - ``-q``
     - 32
     - the synthesis stage wrote its log and stamp

The targets ``ci`` and ``eco-hand-mutants`` passed before as well: their
recipes hold no ``$(MAKE)``, so make only printed them.

Fix
---

The Makefile defines ``dry_run``, which is not empty when the first word of
``MAKEFLAGS`` holds ``n``, ``t`` or ``q``, and ``dry_run_stop``, which is
then ``exit 0;``. A recipe line that runs other commands beside a sub-make
starts with ``$(dry_run_stop)``, so in a dry run make prints it and its
shell exits at once. Lines that hold nothing but a sub-make (``views``,
``equivalence-ci`` and the like) are left as they were: the inner make runs
dry in turn and starts nothing. The lines, as numbered in the Makefile of
commit aa36956:

.. list-table::
   :header-rows: 1

   * - Lines
     - Change
   * - 41 to 44
     - new: comment, ``dry_run`` and ``dry_run_stop``
   * - 49, 50
     - the comment of ``run_stage`` says what a dry run does
   * - 52, 53
     - ``run_stage``: the folder and input lines start with the guard
   * - 60
     - ``run_stage``: the stamp line tests ``$(dry_run)`` (was the
       ``-n`` test written out)
   * - 289, 306, 412
     - first line of ``own-checks``, ``signoff`` and ``eco-own-checks``
       starts with the guard

The third line of ``run_stage`` still runs in a dry run of a synthesis
stage. It reads the inputs and the stamp and prints whether the stage would
run, as recorded for release 1.3 (Dry run), and writes nothing.

After
-----

::

    $ bash tests/dry_run.sh
    dry run: 300 make calls on 60 targets, 0 started a command, wrote a file or failed

In a scratch copy with the stubs, ``make -n signoff`` printed
``exit 0; status=0; mkdir -p build/signoff; ...`` and left no ``build``
folder.

Outside a dry run the guard expands to nothing. With the same stubs and a
shell that logs each command it is given, every target of the Makefile was
made for real (``make -k``) with the Makefile of 5c3f63a and with that of
7cf4da3 carrying the final guard, and ``signoff``, ``own-checks`` and
``eco-own-checks`` once more with their prerequisites taken as made
(``-o``). The 63 runs gave the same 380 shell commands, once leading blanks
were removed (the empty guard leaves one), and the same output apart from
the Makefile's line numbers.

Not checked
-----------

- The check runs on a scratch build that holds only a copy of the RTL. A
  full build was not used; the guard does not depend on it, and the one
  line that still runs reads files only.
- A command reached through a path that is not on ``PATH`` and not a tool
  variable would not be caught as a call, only by the files that it writes.
- The real-run comparison stops where the stubs write no outputs, mostly
  at the synthesis stage, so the stages after it were compared only through
  the three recipes made with ``-o``.
