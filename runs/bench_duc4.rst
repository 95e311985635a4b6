Bench and vector sets of the four-channel derivative
====================================================

One bench source serves both configurations. The define ``FOUR_CHANNELS``,
which the derivative's design description gives to the bench, puts
``aquarius_duc4`` in place of ``aquarius_duc`` as ``dut``. Every vector set
states the SC-QAM channel count that the model made it for, and the bench
fails a set made for another count. The run that holds the figure window also
prints the stream load, the words accepted in the window per cycle.

The model writes the vectors of both configurations. The two-channel sets in
``tests/cases`` are regenerated with ``python3 model/scenarios.py`` and come
out byte for byte as before. The four-channel sets in ``tests/cases/duc4`` are
regenerated with::

    python3 model/scenarios.py --channels 4 --out tests/cases/duc4

which writes 28 sets of 145 segments and 683,398 cycles in about 210 s. The
full model test (``python3 model/test_model.py``) simulates the four-channel
sets again, compares them with the written files, and checks that every set
below that exercises channels reads all four SC-QAM channels, that the
latency set has windows on all six channels and that the idle-channel set
gives the two-channel workload's DAC samples. It passed with no failure on
the tree of commit 73b9b4a.

Sets at four channels
---------------------

Where a set was written for SC-QAM channels 0 and 1, its part for them is
replayed on channels 2 and 3. Channel lists, frequency tables and mixer lanes
follow the channel count, so at four channels mixer lane 1 carries channels
3, 8 and 9.

.. list-table::
   :header-rows: 1
   :widths: 18 60

   * - Set
     - Four-channel content
   * - ``workload``
     - all four SC-QAM channels at 5.12 Msym/s and both OFDMA channels, with
       the figure window of 30,720 cycles
   * - ``latency``
     - one segment per channel: SC-QAM 0, 1, 3 and 2 at rate codes 0, 1, 2
       and 2, OFDMA 8 and 9
   * - ``reset``
     - every channel running, lane 1 (channels 3, 8 and 9) stopped before a
       reset in mid-traffic
   * - ``config``
     - ``FCW`` and ``GAIN`` of all six channels read back; channel 1's rules
       (bank commit, start, refused rate change, overflow of a full FIFO,
       ``STATUS``) repeated on channels 0, 2 and 3
   * - ``taps``
     - the two-channel segment, and a segment that loads a full bank into
       each of the four channels while disabled and again, in reverse
       order, while running at rate codes 0, 1, 2 and 0, so that the five
       banks move through every channel's place; every active bank is read
       whole after each round, and channel 2's commit waits for its boundary
       while a tap write is refused with ``TAP_BUSY``
   * - ``channels``
     - one segment for channels 0 and 1, one for 2 and 3 (gain and frequency
       at the frame boundary, refused rate change, stop at the boundary and
       one cycle late, restarts at other rates)
   * - ``restart_fed``
     - restarts of running and muted runs on channels 0 and 1 and on 2 and
       3, late words on channels 0 and 2
   * - ``restart_edges``
     - the SC-QAM restart phases on channels 0 and 1 and on 2 and 3
   * - ``early_start``
     - OFDMA 8, and SC-QAM 0 to 3 at rate codes 2, 2, 0 and 1
   * - ``early_window``
     - both window edges and one cycle beyond them on channels 0 and 1 and
       on 2 and 3, and two segments with each OFDMA word 2 to 47 cycles
       ahead of its slot in steps of 5 and SC-QAM words one period and a
       cycle ahead
   * - ``scqam_rules``
     - 24 segments, every SC-QAM channel at every rate code, each with an
       underflow and an overflow
   * - ``capture``
     - all four SC-QAM channels and OFDMA 8 running through the capture
   * - clip sets
     - traffic on all four SC-QAM channels; ``clip_flag`` reads the four
       stopped channels whole
   * - ``idle_channels``
     - the two-channel workload's stimulus, with channels 2 and 3 never
       started (four-channel build only)

The sets without channel traffic (``overflow``, which uses the OFDMA
channels, the packet sets, the reset sets and ``clip_saturate``) are the
two-channel ones played at four channels, with ``BUILD`` reading ``0x014``.

Bench runs
----------

The derivative has twelve runs, each with ``+case_dir=tests/cases/duc4``.
They are the two-channel block's runs, except that ``taps`` is played with
``backpressure`` and ``read_credit``, so that ``idle_channels`` has a run of
its own. That run, ``+test=idle_channels +case_dir=tests/cases/duc4`` (named
``test=idle_channels,case_dir=tests/cases/duc4``), plays the idle-channel
set alone from its first cycle and can be named as the power workload.

The function checks of the sign-off were run on both configurations with
``--only lock,design,bench,coverage,mutants``. The lock has nothing to
compare in this worktree (N/A).

.. list-table::
   :header-rows: 1

   * - Figure
     - Two channels (so-func)
     - Four channels (so4-func-2)
   * - bench items
     - 15 of 15
     - 15 of 15
   * - simulation time of all runs
     - 5.3 s
     - 9.6 s
   * - stream load in the figure window (words per cycle)
     - 0.3417
     - 0.3500 (10,752 words in 30,720 cycles)
   * - ``dac_samples_per_cycle``
     - 1.000000
     - 1.000000
   * - line coverage
     - 99.84% (1,820 of 1,823)
     - 99.84% (1,820 of 1,823)
   * - branch coverage
     - 99.18% (847 of 854)
     - 99.18% (847 of 854)
   * - mutants caught, all
     - 30 of 30
     - 26 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20

The derivative's bench measured 113 latency windows, each equal to the
model's latency and matched only at offset 0.

=========  =======  ==============
Channel    Windows  Latency
=========  =======  ==============
SC-QAM 0   23       138
SC-QAM 1   22       138
SC-QAM 2   23       138
SC-QAM 3   22       138
OFDMA 8    16       59
OFDMA 9    7        59
=========  =======  ==============

The idle-channel run passed with no DAC mismatch in its 33,751 cycles. Its
expected DAC file, made by the model at four channels, equals the two-channel
workload's line for line, and the two-channel block passes its workload run
on that file, so the derivative with channels 2 and 3 idle gives the
two-channel block's DAC output on the same traffic. The responses are the
same too.

Runs so-func and so4-func-2 were made on the tree of commit 73b9b4a, while
other jobs loaded the machine. Run so4-func-1 was the same command on commit
2ca241a, and run so4-bench (``--only lock,design,bench``) passed 15 of 15 on
the derivative before the runs with coverage and mutants.

Mutants
-------

Run so4-func-1 caught 25 of 30 mutants (83.3%, the bar is 85%) and 19 of 20
in control. Mutant 0 set bit 8 of ``write_here`` in channel 8's FIFO at 0,
which loses a word pushed in the cycle of a read that leaves the FIFO empty.
No set pushed a word in that cycle, because every OFDMA word came 2 or 48
cycles ahead of its slot. The stepped segments of ``early_window`` were added
for it. The mutated bench fails on segment 12 with mutant 0 and passes
without it, and run so4-func-2 catches 26 of 30.

These survivors remain. Each was judged by reading the RTL, and none was
proved by the sign-off:

- 1: the reset of ``last_u_i`` in the SC-QAM comb. The first sample of every
  run clears the comb's prior value, so the reset value is never read.
- 4: bit 9 of ``rounded`` set at 1 in ``rounded < BOTTOM`` of lane 1's gain
  rounding. Setting a bit never carries, and every value from
  ``BOTTOM - 512`` to ``BOTTOM - 1`` already has bit 9 set, so the
  comparison never changes.
- 5: ``word_done`` of the feedback stream high on every sample. The word
  being packed is written more often but whole at its eighth sample, and a
  read while the capture runs answers 0 with ``CAP_READ``, so only power
  changes.
- 14: bit 34 of ``comp_c`` inverted on its hold path. The bit flips at the
  two edges between loads and is back when the delay line samples it.
- 99 (control): ``write_region == REG_TAP`` at 1 in ``tap_pair_write``. A
  data word with ``pair_valid`` set follows an even tap in the same packet,
  so it is always a tap.

Survivors of the general draw
-----------------------------

The four survivors of the general draw were applied by hand, each to a copy
of the RTL, and the twelve bench runs of the derivative were played on each
copy with the committed four-channel sets. Every copy passed 15 of 15. For
mutants 4, 5 and 14 a control fault on the same logic was played the same
way, to show that the sets drive that logic and that the bench sees a change
there. Each control failed.

.. list-table::
   :header-rows: 1
   :widths: 8 50 20

   * - Mutant
     - Change played
     - Bench
   * - 1
     - ``last_u_i`` and ``last_u_q`` of the comb keep their value in reset
     - 15 of 15
   * - 4
     - bit 9 of ``rounded`` at 1 in ``rounded < BOTTOM``, lane 1, I branch
     - 15 of 15
   * - 4, control
     - bit 15 of ``rounded`` at 1 in the same comparison
     - 12 of 15
   * - 5
     - ``word_done`` of the feedback stream on every active sample
     - 15 of 15
   * - 5, control
     - ``word_done`` of the feedback stream on ``sample_index[2:0] == 6``
     - 13 of 15
   * - 14
     - bit 34 of ``comp_c`` inverted when ``frame_phase`` is not 2
     - 15 of 15
   * - 14, control
     - bit 34 of ``comp_c`` inverted on the load from ``carried``
     - 0 of 12

The controls failed in these runs::

    4:  fail run/test=predistorter,clip_workload,case_dir=duc4: ... run cycle 1267: dac_data 3dc8 expected 3dc2
    5:  fail run/test=capture,clip_meet,case_dir=duc4: ... run cycle 6621: response 58 is ffd6ffdd, expected ffe1ffd6
    14: fail run/test=workload,case_dir=duc4: ... run cycle 0: dac_data 3ffc expected 0000

No set was added or changed. None of the four changes reaches a port, so no
set can make them fail. They stay listed as survivors, for these reasons.

- 1: ``last_u`` of a channel is read only when ``clear_u`` is low. The
  shaper's ``u_valid``, ``u_start`` and its job are reset, so the first
  sample of a channel after reset is ``u[0]`` of the first symbol of a run,
  which has ``u_start`` set and ``u_phase`` 0, and the comb takes a prior
  value of zero for it. Every later read of ``last_u`` in that run finds a
  value written in the run. Records of a channel that is not running do read
  the old value, but their ``d1``, ``d2`` and ``d3`` are cleared again at the
  next start, and the CIC passes only running channels. Mutant 30 of the
  same draw, which breaks ``clear_u``, is caught.
- 4: ``BOTTOM`` is -32768, a multiple of 1024. A value below it with bit 9
  clear lies at least 513 below it, so setting the bit leaves it below. A
  value at or above it stays at or above it. All 2^20 values of ``rounded``
  were compared, and the mutated comparison equals the original for every
  one. The sets already drive the case: lane 1 rounds channels 3, 8 and 9,
  and channels 8 and 9 reach ``rounded`` values down to -87,307 in
  ``clip_workload`` and below -32,768 in ``predistorter``, ``clip_flag`` and
  ``clip_meet``. The same fault on bit 15 changes the comparison for every
  value from -65,536 to -32,769, and it fails three runs.
- 5: with ``word_done`` on every sample, each word of the feedback memory is
  written eight times while it is packed. The last write of each address
  comes at the eighth sample, as before, and holds the whole word. A read is
  refused while a stream is busy, since ``read_access`` needs ``busy_now``
  low and an active stream keeps it high, so no read meets a partial word.
  A reset stops the stream and the sweep clears the memories. The
  ``capture`` set reads back feedback words 0 to 15, 1016 to 1031 and 2032
  to 2047 and the model checks that they pair with the DAC words.
- 14: the flip acts on the hold path only. The bit turns at the edges that
  end frame phases 0 and 1 and is back when ``carried`` is loaded. The
  composite interpolator runs its own frame phase from the same reset, and
  loads its delay line at phase 0 from the input register, which then holds
  ``comp_c`` of phase 2, where the bit is right. The size of the sums does
  not matter. The only other case is a reset whose first cycle follows frame
  phase 0. One delay-line entry then carries the flip into the frames after
  reset. It leaves the line within seven frames and the pipeline behind it
  soon after, while the predistorter holds ``dac_data`` and ``clip`` at zero
  for 256 cycles after reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (so4-func-2)
     - After
   * - bench items
     - 15 of 15
     - 15 of 15
   * - mutants caught, all
     - 26 of 30
     - 26 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20

The after column is the sign-off with ``--only design,bench,coverage,mutants``
on the tree of this section, which draws the same mutants. The full model
test passed with no failure, and the two-channel block passed its design
and bench checks, 15 of 15 items, on the same tree.

What failed on the way
----------------------

- ``read_credit`` did not build at four channels: its expected answers
  counted the ``GAIN`` reads of the two-channel queue. They are now counted
  from the queue.
- ``restart_edges`` failed its own check at four channels, because the loop
  over later channel pairs rebound a name that a check of segment 3 read.
- The model refused the rotation segment of ``taps``, whose last reads of the
  active banks crossed channel 0's swap, and the repeated rules of
  ``config``, whose ``DROP_COUNT`` accesses came near drops of the muted
  channel 1. A stop of that channel was refused too, since its FIFO still
  held words. Each muted channel is now restarted instead.
- The model test failed on ``config`` (channel 0 carried no data) and
  ``early_start`` (no channel 1) until both reached every channel.
- The bad-input case of the reset check (``lost_in_ready_reset.patch``) no
  longer applies to the RTL's input unit, which changed for release 1.2, so
  its case script gives 1 passed and 1 failed. The check was instead seen to
  fail on a copy of the RTL with the reset of ``in_ready`` removed, with the
  derivative as top. The patch was not brought up to date.

Not checked
-----------

- Gate-level runs of the derivative's bench, and the scan shift and reset
  checks on a derivative netlist. No such netlist was built here. The scan
  shift check was run only on its own cases, and its new module guard was
  seen to refuse a two-channel netlist with ``aquarius_duc4`` as top.
- Power on ``idle_channels``.
- Generation at three, five or six channels.
- Whether the two-channel sets push a word into an OFDMA FIFO in the cycle
  of a read that empties it. Their draw of mutants did not pick mutant 0's
  bit, and those sets were kept unchanged.
