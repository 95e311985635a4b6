Release 2.1: a stop and an enable that meet, and scan_en in the shift mode
============================================================================

Release 2.1 mends two faults of release 2.0, one in the RTL and one in the
constraints, and lays out both configurations again from the RTL. This
record holds the bench runs w4 to w6 that found and closed the first, the
layouts, the record runs s17 and s18, the release runs f16 and f17, the
all-layer revision, and how the documents' event timing was established.

A stop followed by an enable before the stop's end slot
-------------------------------------------------------

A ``CTRL`` write with the enable bit clear ends the run at its end slot
``Tb``, and the channel's FIFO is emptied there. An enable executed before
that end slot empties the FIFO in its own ``te + 1`` and then takes the new
run's words, which the interface keeps from ``te + 1`` on. In release 2.0 the
stop was still in the channel's setting line at its end slot, and the end
slot emptied the FIFO a second time, so every word of the new run written
before it was lost. With a rate change the restart window also compared the
new run's head with the slot number at the old run's rate, and dropped it as
late. On SC-QAM channel 0 at rate code 0, with the stop's end slot at 2640,
the enable's start at 2880 and the first three symbols accepted in 2634 to
2636, none of them was read and ``dac_data`` stayed 0.

The channel input now empties the FIFO at an end slot only while the staged
enable bit is clear, since an enable executed since the stop has already
emptied it, and the restart window numbers head words at the staged rate
(38962e0).

A finer rate brings a case that release 2.0 never reached. An enable at
rate code 0 after a stop at rate code 1 can start the new run before the
stop's end slot, so a running SC-QAM channel changes its rate at a restart.
The CIC took a channel's rate from the symbol in its buffer, which the new
run's first symbol overwrites one release before it is integrated, and
scaled the old run's last output frames by four (``0x3eef`` against
``0x3eeb`` at the first, then growing). Each channel slot of the CIC now
keeps the rate of the symbol that it integrates until the next symbol's
first release. A trace of the CIC lane's output against the model's ``v``
showed the old run's tail at four times the model's values (4,251 against
1,063 in the last frame) and the new run equal from its first frame.

The vector set ``stop_enable`` has five segments, each with the stop and the
enable on one channel and the new run's first words accepted right after
the enable executes:

.. list-table::
   :header-rows: 1

   * - Segment
     - Channel and rates
     - Enable against the stop's end slot
   * - 0
     - SC-QAM 0, rate code 0
     - 8 cycles before it, start one period later
   * - 1
     - OFDMA 9
     - 8 cycles before it, start one period later
   * - 2
     - SC-QAM 0, rate code 0 to 1
     - 117 cycles before it, start at the next rate-1 slot
   * - 3
     - last SC-QAM channel, rate code 1 to 0
     - the new start 240 cycles before the end slot
   * - 4
     - last SC-QAM channel, rate code 2
     - the new start at the end slot itself

Each segment checks in the model that the old run ends at the earlier of
the end slot and the new start, that the new run reads its first word at its
start slot without an underflow, and that ``STATUS`` and ``DROP_COUNT`` read
0, and it measures the SC-QAM or OFDMA latency from the start. The set runs
in the bench run ``channels,restart_fed,restart_edges,stop_enable`` at two
and at four channels (segments 3 and 4 on the last SC-QAM channel, 1 at two
channels and 3 at four).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Two channels
     - Four channels
   * - w4
     - release 2.0 (0a60c59)
     - fails, segment 0, run cycle 2566: ``dac_data 0000 expected 3fff``
     - fails, the same
   * - w5
     - channel input mended alone
     - fails, segment 3, run cycle 3736: ``dac_data 3eef expected 3eeb``
     - fails, segment 3, run cycle 3814: ``dac_data 3e52 expected 3e53``
   * - w6
     - both changes (38962e0)
     - bench 15 of 15
     - bench 15 of 15

The model accepts an enable while a stop is pending, and only that one
order of two ``CTRL`` writes before a boundary; any other still stops the
vector generation. The same run of ``lock,design,bench,coverage,mutants``
on ``aquarius_duc`` (mt28) passed, with coverage and the mutant draw as
before and the same survivor 99.

scan_en in the shift mode
-------------------------

Both modes held ``scan_en`` by case analysis, so no timing path started at
it. Its 2.0 ns input delay in the shift mode and its arrival at the SE pins
of the scan flops and of the clock gates were checked in neither mode. The
shift constraints now leave it free (3cd6a16), which times it together
with the scan and functional paths at the shift period, and the flow's
repairs see it in the shift scenes. The route stage frees it in the
functional mode alone for the slew repair and holds it at 0 again.
Final timing writes ``reports/scan_en_timing.txt``::

    scan_en: shift_ss setup endpoints 16609 (SE 16609) arrival 2474.2 to 2982.2 ps worst slack 2249.5 ps
    scan_en: shift_ff hold  endpoints 16609 (SE 16609) arrival 262.6 to 510.7 ps worst slack 19.8 ps

The worst path at SS runs from the port through 12 buffers and inverters
of the ``scan_en`` tree, two of them hold buffers, to spare register
``spare_g77_flop_0``, 623.5 ps after the port's launch at 2,358.67 ps.
``scan_en`` now sets the worst setup slack of the shift mode, 2,249.5 ps
against 2,633.0 ps in release 2.0.

Layouts and sign-off
--------------------

Both configurations were built from the RTL to their hand-off views in the
working checkout, side by side, in about three minutes each, with the
inputs of 3cd6a16 (a first build with the channel input change alone was
stopped when w5 failed). The record run s17 (``make signoff
SIGNOFF_ARGS=--record``) kept those stages and failed the two-channel
sign-off on one check::

    FAIL  crossings    4 of 5 items passed, 138 s
            fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.rst_meta_n (clk)

With ``scan_en`` held at 1 the shift mode had no path from ``rst_n`` into the
synchronizer's first stage, whose D input the scan multiplexer then did not
select. Free, it has, and the synchronizer takes ``rst_n`` in that mode as
in the functional one. The crossing entry of both configurations names both
modes from a14be52, and ``crossings`` alone then passed 5 of 5. s17 was
stopped there and its record discarded.

The record run s18 (a14be52, the same layouts) passed both sign-offs::

    SIGNOFF PASS aquarius_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aquarius_duc4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    hand-mutants: 0 of 28 mutants not caught
    PASS power excess +2.43% (63.747 against 62.236 mW, at most +3.00%)

The own checks passed on both layouts with their bad inputs, and the fold
proof passed. It took 68 minutes, with CI (run ci4, 12 of 12) beside it for
nine. Its record is commit 4129db8.

.. list-table:: Release 2.0 (s16) against release 2.1 (s18)
   :header-rows: 1

   * - Figure
     - ``aquarius_duc`` 2.0
     - ``aquarius_duc`` 2.1
     - ``aquarius_duc4`` 2.0
     - ``aquarius_duc4`` 2.1
   * - power (mW)
     - 63.02
     - 62.24
     - 70.30
     - 70.65
   * - setup at SS, ``func`` (ps)
     - +17.4
     - +26.6
     - +22.8
     - +18.6
   * - setup at SS, ``shift`` (ps)
     - +2,633.0
     - +2,247.0
     - +2,587.9
     - +2,185.8
   * - hold at FF (ps)
     - +6.7
     - +6.6
     - +6.4
     - +6.3
   * - timed endpoints
     - 67,416
     - 84,043
     - 77,676
     - 96,908
   * - synthesized cells
     - 74,297
     - 73,120
     - 81,282
     - 81,285
   * - placed cells
     - 85,520
     - 84,285
     - 94,918
     - 97,751
   * - idle-channel power excess
     - --
     - --
     - +0.72%
     - +2.43%

The timed endpoints grow by the SE pins that ``scan_en`` now reaches in the
shift mode. The derivative's layout carries 2,833 more cells, and its clip
chain's longest step is 95.0 um (93.0 in release 2.0). The two-channel
block's synthesis gives 1,177 fewer cells, while the derivative's count,
from the same RTL, moved by three; the cause was not traced. The idle-channel excess
rose from +0.72% to +2.43% while staying within its 3%, mainly because the
two-channel block's own power fell by 0.78 mW. The excess has moved by more
than a point between layouts of one RTL before (+1.89% in s15, +0.72% in
s16).

The release run f16 was ``make signoff SIGNOFF_ARGS=--release`` on a fresh
clone of 4129db8 beside the lock. It built both configurations from the RTL
to GDS and their views, to routed DEFs equal to s18's byte for byte, and
judged them under the release bars::

    SIGNOFF PASS aquarius_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aquarius_duc4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    hand-mutants: 0 of 31 mutants not caught
    PASS power excess +2.43% (63.747 against 62.236 mW, at most +3.00%)

The records passed 16 of 16 on each, the own checks passed on both layouts
with their bad inputs (scan shift 5 of 5, reset 2 of 2, clock tree 5 of 5),
the three new hand mutants were caught by the run that plays
``stop_enable`` and no other, and the fold proof passed. It took 76
minutes (``make`` exit 0 after 4,543 s), alone on the machine.

All-layer revision and the release run f17
------------------------------------------

The specification raises the all-layer revision in ``BUILD`` with every
release that makes every mask again, and f16 had signed off release 2.1's
layouts with release 2.0's revision (``BUILD`` 0x012 and 0x014). The
revision is 2 from 3c785d6 (``BUILD`` 0x022 and 0x024), with the model's
revision and the answer vectors that read ``BUILD`` made again (bench 15 of
15 on both configurations, run w7). f16's release of 4129db8 is superseded.

The release run f17 was ``make signoff SIGNOFF_ARGS=--release`` on a fresh
clone of 3c785d6, judged against s18's record::

    SIGNOFF PASS aquarius_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aquarius_duc4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS power excess +1.88% (63.480 against 62.306 mW, at most +3.00%)

Both records passed 16 of 16: the revision change moved the layouts, but
every main figure stayed within 2% of s18's (setup +23.5 against +26.6 ps
and +30.2 against +18.6 ps, power 62.31 against 62.24 mW and 70.34 against
70.65 mW). The fold proof passed. Two of the run's own steps failed, and
``make`` ended with an error after 68 minutes::

    FAIL scan chains: 6 links of the chains are not wired as listed
    FAIL scan chains: 3 links of the chains are not wired as listed
    MISSED revision_into_channels: SIGNOFF PARTIAL, no bench run failed with BENCH FAIL
    MISSED revision_into_reserved: SIGNOFF PARTIAL, no bench run failed with BENCH FAIL

Every failing link ran from a ``scan_in`` port to its chain's first flop.
With ``scan_en`` free, the shift mode's hold repair buffers these inputs
against the clock's insertion at FF, and f17's layouts carry 8 to 10
``BUFx2`` hold buffers on them, where f16's carried 4 to 7. The floorplan
check followed a link through 8 buffers at most, so it reported wired links
as broken. It follows 24 from df2e06e, with a case of twelve hold buffers
that fails at the old depth and passes now.

The two hand mutants leaked the all-layer revision into ``BUILD``, by OR into
the channel count and by its bit 0 into reserved bit 3. At revision 2 on the
two-channel build, ``2 | 2`` is 2 and bit 0 of 2 is 0, so neither changed
anything: both had become equivalent to the design. From 70f020a they leak it
by XOR and as a nonzero flag, and each fails four bench runs on ``BUILD``.

Run f17b took f17's clone to 70f020a, where no stage of the layout changes,
and ran the steps that had failed on f17's layouts: the own checks of both
configurations and of their bad inputs, and the hand mutants, in about 14
minutes::

    PASS scan chains: 12 chains of 1380 to 1381 flops, wired as listed, none ending on 1 synchronizer first stages
    PASS scan chains: 12 chains of 1592 to 1593 flops, wired as listed, none ending on 1 synchronizer first stages
    hand-mutants: 0 of 31 mutants not caught

Every other own check passed as in f17, with the bad-input cases (scan
shift 5 of 5, reset 2 of 2, clock tree 5 of 5).

Documents
---------

The interface description and the specification were read against the RTL
and the model for the open points of channel control, the register map and
the timing of register events. The figures of the event timing table were
measured in short simulations of the RTL with a scratch testbench that is
not part of the repository, on the two-channel build only, and one row
(``BAD_ADDR`` and ``CAP_READ`` set by an answer word) was read from the RTL
without a simulation. The model refuses several of these cases (a word in
the end slot of a stop, two ``CTRL`` writes before one boundary other than
a stop and an enable, a ``PD_APPLY`` write while one is pending, refused
writes with two causes), so the bench's vector sets do not cover them.

What failed and what was not checked
------------------------------------

- The first layout build of 38962e0's channel input change was stopped
  when w5 failed, and built again with the CIC change.
- s17 failed ``crossings`` in the shift mode and was stopped; its record
  was not kept.
- The event timing table rests on simulations outside the bench, and on
  one RTL reading, as stated above.
- The cause of the two-channel block's 1,177 fewer synthesized cells in
  s18 was not traced.
- f16 released 4129db8 with release 2.0's all-layer revision, against the
  specification's rule; f17 replaces it.
- f17's floorplan check and two hand mutants failed; f17b ran those steps
  again on f17's layouts after the check's depth and the mutants were
  mended, without a new build from a fresh clone.
- f17's layouts are judged against s18's record, which was written before
  the revision change; no record was written for them.
- The idle-channel excess was +2.43% in s18 and f16 and +1.88% in f17,
  against +0.72% in release 2.0 and a bound of 3%.
