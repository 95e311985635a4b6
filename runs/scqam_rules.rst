SC-QAM start, overflow and late-word rules
==========================================

The bench run ``scqam_rules`` applies the period-number rules (Aquarius-DUC
specification, Schedule) and the channel control rules (Aquarius-DUC
interface, Channel control) to both SC-QAM channels of the build at rate
codes 0, 1 and 2. Every sub-case is followed by a restart, and the latency of
the restarted run is measured in a latency window of the bench. The run was
made in Verilator 5.046 on the RTL of commit 5412484, before the input-unit
change for R20 and R24, and on the RTL with that change. The bench, the model
and the vectors were the same in both. Both passed, and their bench output
was the same apart from file paths and CPU time. The twelve earlier runs
also passed on the RTL with the change.

Segments
--------

The run has twelve segments, two for each channel and rate, in the order of
rate code 0, 1 and 2 and, within a rate, channel 0 before channel 1. Each
segment loads six taps into the channel's bank, sets its ``FCW`` and
``GAIN`` and starts the channel. ``P`` is the channel's period (240, 480 or
960 cycles), ``te`` the execution cycle of a ``CTRL`` write and ``Tb`` its
start slot. Every restart is placed so that no read slot of the old run falls
between ``te`` and ``Tb``. Before each restart the run reads ``STATUS``,
``FLAGS`` and ``DROP_COUNT``, then clears ``DROP_COUNT``.

The first segment of a pair covers the rules at the start of a run:

- The channel starts from disabled and finds a stale word at the head of its
  FIFO at the start slot, numbered eight periods behind it (``d = 8``) and
  accepted after ``te``. The start slot underflows and mutes the channel. The
  next word, sent a few cycles later, is dropped because the channel is muted.
- A restart follows with early words. Its first word is numbered seven periods
  after ``Tb`` (``d = 7``), and it and the next two are accepted between
  ``te + 1`` and ``Tb``. Every later word comes three periods ahead of its due
  cycle, which fills the FIFO (4 words) before each read. The slots from
  ``Tb`` to ``Tb + 6P`` give zero without a mute, and the first read is at
  ``Tb + 7P``.
- A restart follows with lost words. The word for ``Tb`` is accepted at
  ``te - 2``, so the restart discards it, and the word for ``Tb + P`` never
  comes. The first read is at ``Tb + 2P``,
  and no drop is counted.
- A last restart is fed on time.

The second segment covers the mutes:

- The channel starts fed on time. Just after the read at ``T0 + 2P``, six
  words for the next six slots arrive within a few cycles. The fifth finds the
  FIFO full, is dropped and mutes the channel, and the sixth is dropped
  because the channel is muted.
- A restart fed on time follows. After its latency window the word for one
  slot arrives three or more cycles after that slot. The slot finds the FIFO
  empty after earlier reads, underflows and mutes the channel, and the late
  word is dropped.
- A last restart is fed on time.

The vectors are written by ``model/scenarios.py`` (``run_scqam_rules``),
which also checks in the model the slot of every first read and underflow,
the cycle of every overflow and every value read back.

Results
-------

Cycles are counted from count 0 of the segment, and the rate is the rate
code. The last column gives the
latency of the run that the following restart starts, as the bench found it
in the window and as the model gives it from a changed word.

=======  ====  ======================  =================================  ======  ==========  ===========================
Channel  Rate  Sub-case                Outcome (cycle)                    STATUS  DROP_COUNT  Next latency, bench / model
=======  ====  ======================  =================================  ======  ==========  ===========================
0        0     late head at the start  underflow at 480, the start slot   1       1           138 / 138
0        0     early words             first read at 2400 (start 720)     0       0           138 / 138
0        0     lost words              first read at 3600 (start 3120)    0       0           138 / 138
0        0     overflow                overflow word at 967               2       2           138 / 138
0        0     late word               underflow at 1920                  1       1           138 / 138
1        0     late head at the start  underflow at 519, the start slot   1       1           138 / 138
1        0     early words             first read at 2439 (start 759)     0       0           138 / 138
1        0     lost words              first read at 3639 (start 3159)    0       0           138 / 138
1        0     overflow                overflow word at 1006              2       2           138 / 138
1        0     late word               underflow at 1959                  1       1           138 / 138
0        1     late head at the start  underflow at 480, the start slot   1       1           138 / 138
0        1     early words             first read at 4320 (start 960)     0       0           138 / 138
0        1     lost words              first read at 6240 (start 5280)    0       0           138 / 138
0        1     overflow                overflow word at 1447              2       2           138 / 138
0        1     late word               underflow at 2880                  1       1           138 / 138
1        1     late head at the start  underflow at 519, the start slot   1       1           138 / 138
1        1     early words             first read at 4359 (start 999)     0       0           138 / 138
1        1     lost words              first read at 6279 (start 5319)    0       0           138 / 138
1        1     overflow                overflow word at 1486              2       2           138 / 138
1        1     late word               underflow at 2919                  1       1           138 / 138
0        2     late head at the start  underflow at 960, the start slot   1       1           138 / 138
0        2     early words             first read at 8640 (start 1920)    0       0           138 / 138
0        2     lost words              first read at 12480 (start 10560)  0       0           138 / 138
0        2     overflow                overflow word at 2887              2       2           138 / 138
0        2     late word               underflow at 5760                  1       1           138 / 138
1        2     late head at the start  underflow at 999, the start slot   1       1           138 / 138
1        2     early words             first read at 8679 (start 1959)    0       0           138 / 138
1        2     lost words              first read at 12519 (start 10599)  0       0           138 / 138
1        2     overflow                overflow word at 2926              2       2           138 / 138
1        2     late word               underflow at 5799                  1       1           138 / 138
=======  ====  ======================  =================================  ======  ==========  ===========================

Every DAC sample and response word of the twelve segments matched the model,
92,164 cycles with the resets, in about 1 s of Verilator time. ``FLAGS`` read
0 throughout, and the last run of every segment read ``STATUS`` 0 and
``DROP_COUNT`` 0.

Seeded faults
-------------

Twelve faults were seeded one at a time into a copy of ``duc_input_channel``
of the RTL with the change, and each copy ran ``scqam_rules`` and the twelve
earlier runs. The copies were not kept.

==========================================  ===============  ======================
Fault                                       ``scqam_rules``  Earlier runs that fail
==========================================  ===============  ======================
late from ``d = 9`` (8 taken as early)      fail             none
late from ``d = 7`` (7 taken as late)       fail             none
no late head at a start slot                fail             none
underflow only after the first read         fail             early_start
underflow also before the first read        fail             early_start
no flush at a restart                       fail             overflow
flush one cycle after the restart           pass             none
words pushed while muted                    fail             channels, early_start,
                                                             overflow
overflow without a mute                     fail             config, overflow
overflow at three words                     fail             config, overflow
status not cleared by a restart             fail             channels, overflow
read noted at a start slot that reads none  fail             early_start
==========================================  ===============  ======================

The late flush survives this run and the twelve earlier ones. It moves the
discard boundary by one cycle, and only a word accepted at ``te - 1`` or
``te`` tells the two apart, while the words of this run nearest a restart are
accepted at ``te - 2`` and ``te + 1``. Bench run ``restart_edges``, which
places words in those cycles, fails on it (segment 2, a DAC word one LSB off
at run cycle 312; run record ``restart_window``).

The model checks of the run were each seen to fail on an altered scenario of
channel 0 at rate code 0: a stale word numbered seven periods ahead instead
of eight behind, a burst whose fifth word comes three periods later, a lost
word accepted at ``te + 2``, an expected ``STATUS`` of 0 after the late word
and an expected mute on a channel that the altered run left out.

Not covered
-----------

- No read slot of an old run falls inside a restart window, so the discard
  of words at such slots (the change for R20) is not exercised here.
- A late head is placed at ``d = 8`` at a start slot only, and a late word in
  mid-run is seen as an empty FIFO. An early head at a start slot is placed
  at ``d = 7`` only.
- The run was not made on the gate-level netlists.
- Writing the vectors takes about 85 s of model time, nearly all of it in the
  latency check of the 30 windows, each of which simulates its whole segment
  twice with exact arithmetic.

The run here was made with the vector set as a run of its own. From commit
53c7098 on the bench plays several sets in one run, because the sign-off
command allows twelve runs, and ``scqam_rules`` follows ``overflow``. The
vector set is unchanged.
