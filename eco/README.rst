ECO on the routed database
==========================

Release 1.1 was built as a functional ECO on release 1.0's routed database
(run record ``runs/eco_clip_count.rst``). Its two patches are now folded
into the source tree; they remain in the history at commit f1251d7, with
the configuration that judged that ECO (``signoff/aquarius_duc_eco.toml``
and its list of removed cells).

The ECO stage stays usable for the next change on the tree's routed
database (``build/pnr/final.odb``). It is not part of ``make ci`` or
``make signoff``. What it needs in this folder:

- the RTL patch and the model and bench patch, as ``NN_name.patch`` files
  applied in name order with ``patch -p1`` from the project's root;
- ``changed_registers.txt``, one regular expression a line naming the
  registers of the routed netlist whose fan-in cones change (new registers
  are found by the stage itself).

Then ``make eco-final eco-views`` builds the patched copy in
``build/eco/src`` (its vector sets made again by the patched model),
synthesizes it with the tree's script, copies the changed cones into the
routed database (``flow/eco_netlist.py``, ``flow/eco.tcl``), routes the
touched nets incrementally and writes the GDS, timing, the touched paths,
pictures, the equivalence of the routed netlist with the edit and the
views. The sign-off configuration of the ECO is written for each ECO, as
release 1.1's was: the limits included, the patched copy's
``build/eco/design.json``, a ``[frozen]`` table against
``build/pnr/final.def`` whose exceptions are the list that the stage writes
(``build/eco/pnr/frozen_except.toml``), and the ECO's goals. Without a
patch here, ``make eco-src`` stops with a message.

The stage was tried on release 1.2's routed database (run x2, a fresh clone
of commit 0a9c063) with a one-line RTL patch that sets bit 8 of the
``BUILD`` register's read value, ``u_config.rsp_stage_data[8]`` as the
changed register, and no model patch. ``make eco-final`` copied the cone
into the layout with 152 cells added, 16 removed, none moved or resized, 0
router violations, +20.2 ps of setup at SS and +7.1 ps of hold at FF, and
the routed netlist was proved equal to the edit. Its step that reports the
touched paths first failed, because it reported only added registers and
this change adds none; it now reports the added and the changed ones. The
trial patch is not kept, and its sign-off configuration was not written.

Release 1.4
-----------

Release 1.4 is a metal-only ECO on release 1.3's routed database. Its
patches are ``01_clip_flag_rtl.patch`` (``CLIP``, bit 6 of ``FLAGS``, and the
metal revision in ``BUILD[11:8]``) and ``02_clip_flag_bench.patch`` (both in
the model, and the ``clip_flag`` vector set in the ``packet_cut`` run). Its
sign-off configuration, ``signoff/aquarius_duc_eco.toml``, takes the folder
of the patched copy from ``eco_dir``, so that ``-D eco_dir=...`` judges
another copy. Its ``[frozen]`` table and cell goals, and
``changed_registers.txt``, are not written yet, so ``make eco-change`` and
the stages after it cannot run.

Hand mutants of the new logic are kept in ``mutants/``, one patch each,
applied with ``patch -p1`` on top of the patched copy. ``make
eco-hand-mutants`` copies ``build/eco/src`` once for each mutant, writes the
copy's design description and runs the sign-off's bench on it. The target
passes only when every mutant makes bench runs fail with ``BENCH FAIL``, so a
copy that cannot be made or does not build counts as a mutant not caught.
