Fold of release 1.4 into release 2.0
====================================

Release 2.0 folds release 1.4's metal-only ECO into the source (commit
beff1a0): ``CLIP`` in bit 6 of ``FLAGS`` is RTL of the tree, and ``BUILD``
reads the channel count in ``[2:0]``, the all-layer revision in ``[7:4]``
and the metal revision in ``[11:8]``. Both revisions are parameters of the
top, 1 and 0 for release 2.0. Built with release 1.4's revisions (all-layer
0, metal 1), the folded RTL must act exactly as release 1.4's patched RTL,
which reads ``BUILD`` as ``0x102``. This record proves that.

What was compared
-----------------

The reference is release 1.4's patched RTL: ``rtl/`` of commit 185d0a3 with
``eco/01_clip_flag_rtl.patch`` and ``eco/02_clip_flag_bench.patch`` of that
commit applied with ``patch -p1`` (the second changes the model alone), 26
files, ``SCQAM_CHANNELS = 2``. The candidate is the tree's RTL, 28 files
with ``aquarius_duc4``, synthesized at ``SCQAM_CHANNELS = 2``,
``ALL_LAYER_REVISION = 0`` and ``METAL_REVISION = 1`` with the project's
script (73,615 cells, 16,206 registers, the counts of release 1.4's patched
RTL). The equivalence checker proves the netlist against the reference
with its registers free, so that every power-up state of the netlist must
act as some state of the reference, guided by the stages of that synthesis.

The proof holds no input constant and leaves no output out. ``scan_en`` is free,
not held at 0, and ``scan_out`` is compared on both sides: the RTL ties it
low, and a netlist before scan stitching drives it from tie cells, so the
recipe's usual removal of the scan outputs is not needed here. All 60
output bits, 704 pins of the six SRAM boxes and 854 compare points were
compared. ``make fold-proof`` reproduces the run from a clean checkout: it
takes the release's sources and patches from git.

Both RTLs were also written as references side by side. The two files came
out byte for byte equal, but the checker does not take a reference as the
candidate (run u3), so the proof goes through synthesis. Run u2 closes the
other direction: release 1.4's patched RTL, synthesized, against the folded
RTL at release 1.4's revisions as the reference. The two netlists of u1 and
u2 are byte for byte equal as well.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Candidate, reference
     - Job
     - Result
     - Checker time
   * - u1
     - folded RTL at revisions 0 and 1, synthesized; release 1.4's patched
       RTL
     - ``make fold-proof`` on a fresh clone of c41d400, every output,
       ``scan_en`` free
     - proved equal
     - 25.2 s (36.7 s for the target)
   * - u2
     - release 1.4's patched RTL, synthesized; folded RTL at revisions 0
       and 1
     - as u1
     - proved equal
     - 38.3 s
   * - u3
     - folded RTL at revisions 0 and 1 as a reference; release 1.4's
       patched RTL
     - registers paired
     - candidate refused
     - under 1 s
   * - u4
     - as u1
     - registers paired one to one, ``scan_out`` removed, ``scan_en`` free
     - no answer
     - 77.3 s
   * - u5
     - folded RTL at revisions 1 and 1 (``BUILD`` ``0x112``), synthesized;
       release 1.4's patched RTL
     - as u1
     - no answer, the target fails
     - 1,073.5 s
   * - u6
     - as u5
     - as u1, with ``rst_n`` named as the reset, held 4 cycles
     - no answer, search budget used up
     - 1,247 s
   * - u10
     - as u5
     - ``make fold-proof FOLD_PARAMETERS="ALL_LAYER_REVISION=1
       METAL_REVISION=1"`` on a fresh clone of 09d5107
     - no answer, the target fails (make exit 2)
     - 819 s for the target

Before the target was written, the pair of u1 also passed under the
recipe's defaults (``scan_out`` removed, ``scan_en`` held at 0), with 48
outputs and 842 compare points in 21.0 s, and with ``scan_en`` free in
20.7 s. The target passed again on a fresh clone of 09d5107 (36.4 s) and,
with ``TOP=aquarius_duc4`` on the command line, on the files of 83637e0
(38.0 s). The checker's verdict lines of u1 and of the failing runs are kept
with the tools (Tools, Log excerpts). Only a pass of the checker counts, and
the target fails on every other result.

What failed
-----------

The bad input of u5 builds the folded RTL at the all-layer revision 1 and
the metal revision 1, so ``BUILD`` reads ``0x112`` where release 1.4 reads
``0x102``. The proof failed, and ``make fold-proof
FOLD_PARAMETERS="ALL_LAYER_REVISION=1 METAL_REVISION=1"`` ended with an
error (u10). It failed without a counterexample, though. The checker found no
relation between the registers of the two designs and no trace that reaches
the read of ``BUILD``, with 1,954 registers of the reference left unknown,
and it asked for the reset to be named. Run u6 named it and used up its
search budget, again without a trace. The read of ``BUILD`` lies at least
260 cycles after a reset, behind the memory sweep, which is deep for a
search from reset. The netlist of u5 has 73,103 cells against u1's 73,615,
since synthesis restructured logic well away from the changed constant.

The proof is therefore seen to fail on a bad input, but the failure says
only that no proof was found, not where the designs differ. That the
difference lies in ``BUILD`` is shown by the bench, which fails on the
reads of ``BUILD`` for the mutants of either revision field (Hand
mutants). A netlist that differs from the reference in a way the checker
can neither prove nor refute fails the same way, so a failure of ``make
fold-proof`` has to be read in the checker's log.

Registers paired one to one (u4) is a stronger claim than free registers
but does not hold for these netlists: synthesis joins and folds registers of
the composite interpolator, the mixer and the predistorter, which the
sign-off's configuration lists as retimed, and the checker left 32,066
registers without a partner. The proof therefore rests on free registers.

Not checked
-----------

- The proof covers synthesis's netlist of the folded RTL, not a layout.
  Release 2.0's layout is judged against its RTL by the sign-off's
  equivalence checks, which were not run here.
- The folded RTL at its release 2.0 revisions (1 and 0) differs from
  release 1.4 in ``BUILD`` by intent. No proof bounds the difference to
  ``BUILD``. The bench, whose vector sets were made again with the folded
  model, passes on it (the unpatched copy of u7), with ``BUILD`` reading
  ``0x012``.
- ``aquarius_duc4`` is not part of the proof. Its file was read with the
  rest of the tree's RTL but is not the top.

Hand mutants
------------

Release 1.4's 13 hand mutants were patches on its patched copy. They are
now patches on the tree's ``rtl/duc_config.sv`` in ``tests/mutants``, and
``make hand-mutants`` applies each to a copy of the tree and runs that
copy's two-channel bench through the sign-off (``signoff run
signoff/aquarius_duc.toml --only bench`` from the copy's root). The
unpatched copy must pass first. A mutant counts as caught only when the
verdict is SIGNOFF FAIL and at least one bench run fails with BENCH FAIL.
The nine mutants of ``CLIP`` carried over as they were. The two that set
the metal revision to 0 and 2 gave way to mutants of each field of
``BUILD`` and to leaks of a revision into the other fields, and the two
leaks onto every read were kept for bit 8 and added for bit 4.

Run u7 caught all 20, with the bench runs of the tree (12 runs, about 30 s
each), in 10 minutes beside u6:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Bench runs failed
   * - ``clip_clear_takes_others``
     - a write of bit 6 clears every flag
     - ``packet_cut,clip_flag``
   * - ``clip_clear_wins``
     - a clear of ``CLIP`` wins over a clip in the same cycle
     - ``packet_cut,clip_flag``
   * - ``clip_cleared_by_others``
     - a write of any flag clears ``CLIP``
     - ``packet_cut,clip_flag``
   * - ``clip_no_clear``
     - a write of bit 6 does not clear ``CLIP``
     - ``packet_cut,clip_flag``
   * - ``clip_no_reset``
     - reset leaves ``CLIP`` as it is
     - 2, ``clip_reset`` and ``clip_flag``
   * - ``clip_set_early``
     - ``CLIP`` set from the second transport stage
     - ``packet_cut,clip_flag``
   * - ``clip_set_late``
     - ``CLIP`` set one cycle after the count
     - ``packet_cut,clip_flag``
   * - ``clip_stuck_0``, ``clip_stuck_1``
     - ``CLIP`` never set, set every cycle
     - 1 and 10
   * - ``all_layer_revision_0``, ``all_layer_revision_2``
     - ``BUILD[7:4]`` reads 0, reads the parameter plus 1
     - 4 each
   * - ``metal_revision_1``
     - ``BUILD[11:8]`` reads the parameter plus 1
     - 4
   * - ``metal_revision_takes_all_layer``
     - ``BUILD[11:8]`` reads the all-layer revision
     - 4
   * - ``revision_fields_swapped``
     - the two revision fields swapped
     - 4
   * - ``revision_into_channels``, ``revision_into_reserved``,
       ``revision_into_upper``
     - the all-layer revision also in ``[2:0]``, in bit 3, in ``[31:16]``
     - 4 each
   * - ``revision_leak``, ``metal_revision_leak``
     - every immediate read whose bit 1 is 1 also sets bit 4, bit 8
     - 10 each
   * - ``revision_any_read``
     - every immediate read sets bit 4
     - 12

The four bench runs that catch the ``BUILD`` mutants are those with a read
of ``BUILD``: ``reset,...,clip_reset``, ``config,cut_dropped,cut_full``,
``backpressure,read_credit`` and ``packet_cut,clip_flag``. Every ``CLIP``
mutant but ``clip_stuck_1`` is caught by the ``clip_flag`` set alone, as in
release 1.4. The target was also run once on two patches that are not
mutants (run u8): a changed comment (SIGNOFF PARTIAL, reported as not
caught) and a missing semicolon (SIGNOFF FAIL with the RTL not
elaborating, no BENCH FAIL, reported as not caught). It ended with an error
on both.

Interface at four channels
--------------------------

The specification now lists every quantity that depends on the SC-QAM
channel count in one table (Aquarius-DUC specification, Channel count),
with its values at ``S = 2`` and ``S = 4``. The register map and the rules
of the interface were read against the RTL for ``S = 4``: the address
decode (channel blocks ``k < S``, 8 and 9, ``ACTIVE_TAP`` channels ``c <
S``, ``TAP_COMMIT`` channels below ``S``), the tag demultiplexer, the read
slots ``39c``, the tap and history RAM addresses (a bank or a channel in 16
words, so ``S`` up to 6 fits), and the CIC and mixer lane counts.

Run u9 played five vector sets made by the model with ``--channels 4``
(``config``, ``cut_full``, ``channels``, ``taps`` and ``packet_cut``)
through the tree's bench, with the instance of ``aquarius_duc`` set to four
channels in a copy kept in the build folder, in the four-state simulator.
All five passed (BENCH PASS, 0 DAC mismatches; ``config`` 161 of 161
answers, ``taps`` 166 of 166), ``BUILD`` reading ``0x014``. The sets read
and write the blocks of channels 2 and 3, read the unmapped block 4
(``0x0140``) and ``ACTIVE_TAP`` of channels 3 and 4 (``0x1460``,
``0x1480``), and enable channels 2 and 3. The ``config`` set of four
channels played against the two-channel RTL failed, first at ``BUILD``
(``response 1 is 00000012, expected 00000014``), with 9 failures.

This is a check of the documents, not the derivative's bench. The model
could not make two sets at four channels: ``read_credit`` stops at its own
check (``answers past the credit: reads of 0x0182 give [20939, 20939], not
[20939, 20939, 20939]``), and ``clip_flag`` ends with ``KeyError: 2`` in
``random_clipping``, whose traffic table has entries for two SC-QAM
channels. The latencies at four channels were not measured apart. They rest
on the ``channels`` set, whose DAC samples matched the model for every
cycle with channels 2 and 3 running.

The proof after later changes
-----------------------------

``make fold-proof`` first took the folded RTL from the tree. In the release
run f10 it failed at the history RAM's write enable, because the tree's
equalizer had changed since the fold (0d60e45: records of a channel that is
not running no longer read or write the SC-QAM RAMs), and the proof
compares the macros at their pins::

    [eqcheck] Found difference for PO: u_scqam.u_hist_ram.u_macro.we_in (index 0)
    [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)

The target now takes the folded RTL from the fold's commit beff1a0, as it
takes release 1.4's from 185d0a3. Run u11 (8a76be8) proved it equal again
in 33 s, on a netlist of 73,615 cells. The later change keeps every port
as it was, which the bench of both configurations shows; it is not proved
against release 1.4.
