Survivors of the mutant draw after the idle-channel gates
=========================================================

Commits 2f38432 and d573dd8 added clock gates and operand holding for idle
channels: settings copies clocked only while a setting changes, a gate per
channel on the SC-QAM comb history, a shaper that skips jobs outside a run,
gates on the CIC's release stage and outputs, and mixer lanes that keep the
previous slot's operands in slots outside a run. The sign-off draws its 30
general and 20 control mutants from the RTL, so the new RTL gave a new draw
on both configurations. The runs with ``--only
design,bench,coverage,mutants`` on the RTL of d573dd8 (in the i3 build
folder) passed the bars with these counts.

===================  ==============  ================
Draw                 Two channels    Four channels
===================  ==============  ================
all                  28 of 30        26 of 30
control              17 of 20        16 of 20
===================  ==============  ================

Five survivors are new on the two-channel block (17, 25, 98, 99 and 104)
and four on the derivative (18, 90, 92 and 93). The derivative's survivors
3, 4, 14 and 101 are the same faults as survivors 4, 5, 14 and 99 of the
earlier draw, which the bench record of the derivative judges in its
sections "Mutants" and "Survivors of the general draw".

Method
------

Each survivor was applied by hand to a copy of the tree of d573dd8 (``rtl``,
``tb``, ``model``, ``tests/cases``, ``design.json``, ``designs``,
``signoff`` and the specification, as the ``hand-mutants`` target copies
them), and the configuration's bench was run from the copy's root::

    signoff run signoff/aquarius_duc.toml --only bench --out <dir> -j 4
    signoff run signoff/aquarius_duc4.toml --only bench --out <dir> -j 4

Where a fault sits in a shared module (``duc_mult``, ``duc_round``,
``duc_capture_stream``) or in one generate branch, the copy changed only the
drawn instance, through a parameter or a condition on the generate index.
Where the fault's logic must be shown driven, a control fault on the same
logic was played the same way. Runs mt1 and mt2 are the unchanged copies,
and every run named below was made on a copy of d573dd8.

.. list-table::
   :header-rows: 1
   :widths: 7 8 52 12 12

   * - Run
     - Mutant
     - Change played
     - Configuration
     - Bench
   * - mt1
     - none
     - unchanged copy
     - two channels
     - 15 of 15
   * - mt2
     - none
     - unchanged copy
     - four channels
     - 15 of 15
   * - mt3
     - 17
     - bit 4 of the operand ``b`` of ``u_comp.g_tap[0].u_real_mult`` at 0
       (``b_high[0]``)
     - two channels
     - 15 of 15
   * - mt4
     - 17, control
     - bit 5 of the same operand at 0 (``b_high[1]``)
     - two channels
     - 0 of 12
   * - mt5
     - 25
     - ``arm_countdown`` decrements in every cycle without an arm, while the
       clear of ``armed`` keeps the condition ``arm_countdown == 0``
     - two channels
     - 15 of 15
   * - mt6
     - 25, other reading, and control for 25 and 99
     - the condition at 1 for both registers, so ``armed`` is never
       cleared
     - two channels
     - 11 of 15
   * - mt7
     - 99
     - ``arm_countdown`` resets to 4
     - two channels
     - 15 of 15
   * - mt8
     - 98
     - ``tap_ram_wdata`` loads ``request_wdata`` in every clocked cycle
       outside reset and sweep
     - two channels
     - 15 of 15
   * - mt9
     - 98, 90 and 93, control
     - ``tap_ram_wdata`` never loads ``request_wdata``
     - two channels
     - 0 of 12
   * - mt10
     - 104
     - ``cap_busy`` resets to 1
     - two channels
     - 15 of 15
   * - mt11
     - 104, first control
     - ``cap_busy`` low while the capture sweeps its memories
     - two channels
     - 15 of 15
   * - mt12
     - 104, control
     - ``cap_busy`` at 0 outside reset
     - two channels
     - 11 of 15
   * - mt13
     - 18
     - ``job_rate`` of the shaper resets to 2
     - four channels
     - 15 of 15
   * - mt14
     - 18, control
     - ``job_rate`` loads ``{0, y_rate[0]}``
     - four channels
     - 10 of 15
   * - mt15
     - 90 and 93
     - ``tap_ram_wdata`` loads on ``access_start`` alone
     - four channels
     - 15 of 15
   * - mt16
     - 90 and 93, control
     - as mt9
     - four channels
     - 0 of 12
   * - mt17
     - 92
     - the buffer write of ``g_lane[0].u_cic.g_slot[0]`` (channel 0) in
       every clocked cycle outside reset
     - four channels
     - 15 of 15
   * - mt18
     - 92, control
     - the same buffer never written
     - four channels
     - 0 of 12
   * - mt19
     - 3
     - bit 9 of ``rounded`` at 1 in ``rounded < BOTTOM``, lane 1, I branch
     - four channels
     - 15 of 15
   * - mt20
     - 3, control
     - bit 15 at 1 in the same comparison
     - four channels
     - 12 of 15
   * - mt21
     - 4
     - ``word_done`` of the feedback stream on every active sample
     - four channels
     - 15 of 15
   * - mt22
     - 4, control
     - ``word_done`` of the feedback stream on ``sample_index[2:0] == 6``
     - four channels
     - 13 of 15
   * - mt23
     - 14
     - bit 34 of ``comp_c`` inverted when ``frame_phase`` is not 2
     - four channels
     - 15 of 15
   * - mt24
     - 14, control
     - bit 34 of ``comp_c`` inverted on the load from ``carried``
     - four channels
     - 0 of 12
   * - mt25
     - 101
     - ``write_region == REG_TAP`` at 1 in ``tap_pair_write``
     - four channels
     - 15 of 15

A bench of 0 of 12 failed all twelve of its runs, and the bench then
reports 12 items instead of 15. The controls failed with these first lines::

    mt4:  fail run/test=workload: ... run cycle 705: dac_data 3fd3 expected 3fd4
    mt6:  fail run/test=capture,clip_meet: ... run cycle 5254: response 8 is 00000001, expected 00000002
    mt9:  fail run/test=latency,clip_saturate: ... run cycle 639: dac_data 0000 expected 3fff
    mt12: fail run/test=capture,clip_meet: ... run cycle 5254: response 8 is 00000001, expected 00000002
    mt14: fail run/test=latency,clip_saturate,case_dir=duc4: ... run cycle 1229: dac_data 3fff expected 0000
    mt16: fail run/test=latency,clip_saturate,case_dir=duc4: ... run cycle 639: dac_data 0000 expected 3fff
    mt18: fail run/test=workload,case_dir=duc4: ... run cycle 1354: dac_data 007f expected 007e
    mt20: fail run/test=predistorter,clip_workload,case_dir=duc4: ... run cycle 1267: dac_data 3dc8 expected 3dc2
    mt22: fail run/test=capture,clip_meet,case_dir=duc4: ... run cycle 6621: response 58 is ffd6ffdd, expected ffe1ffd6
    mt24: fail run/test=workload,case_dir=duc4: ... run cycle 0: dac_data 3ffc expected 0000

Judgment
--------

None of the nine new survivors reaches a port with ``scan_en`` low, so no
vector set was added or changed. They stay listed as survivors for these
reasons.

- 17: tap 0 of the real branch of the composite interpolator takes the
  coefficients -25, 0 and -152, so its operand is 9 bits wide and
  ``b_high`` is bits 8 to 4. Bit 4 is 0 in all three values (``111100111``,
  ``000000000`` and ``101101000``), and the coefficient register is loaded
  with one of them in every cycle after the first edge, whatever the frame
  phase. The bit is therefore 0 in every cycle in which the product is
  used. Bit 5 is 1 in two of the values, and the same fault on it (mt4)
  fails every run.
- 25: the description names the logic of ``arm_countdown``, so the
  condition is held at 1 for the countdown's own update, and the clear of
  ``armed`` keeps the real comparison. The countdown then wraps from 0 to 15
  instead of resting at 0. Every arm reloads it with ``arm_distance - 1``,
  which is 8 to 15 for the eight values of ``s mod 8``, so it first reaches
  0 at least eight edges after the arm's execution, as before. An arm
  executes only while ``capture_busy`` is low, so the capture is idle and not
  sweeping. The toggle leaves the transport registers at the third edge
  after the arm, the capture accepts it, and ``cap_busy`` rises at the
  fourth edge and stays high for the whole capture of 4,096 samples.
  ``armed`` is therefore cleared at the same edge in both designs, and after
  it the countdown is read by nothing until the next arm reloads it. The other reading, in which ``armed`` is never cleared, is mt6: it
  fails four runs on ``CAP_STATUS`` and on capture reads, so the sign-off's
  mutant 25, which passed the same bench, is not that fault.
- 99: ``arm_countdown`` is read only to hold off the clear of ``armed``, and
  after reset ``armed`` is 0 until an arm, which reloads the countdown. The
  reset value is never read. mt6, the same logic broken at ``armed``, fails.
- 98: ``tap_ram_wdata`` reaches only the tap RAM, which takes it only in a
  cycle with ``we``. ``we`` is set outside the sweep only on
  ``access_start`` with ``request_we``, and ``access_start`` also opens the
  port gate, so in the mutant the data register loads ``request_wdata`` at
  that edge exactly as before. In the sweep both designs write zero. Only the
  value held between writes changes. mt9 shows that the sets write taps
  through this register.
- 90 and 93: ``access_start`` already contains ``!read_running``, so
  ``!read_running && access_start`` equals ``access_start`` for every input.
  Both mutants are the same function as the original. mt15 and mt16 were
  played at four channels.
- 104: ``cap_busy`` is reset to 1 instead of 0. The configuration decoder
  takes the same ``reset`` through its own register, so it is in reset in
  the same cycles, and in the first cycle after reset it still holds its
  reset state: no write is executing, no read is answered and ``armed`` is
  0. In the next cycle ``cap_busy`` is 1 in both designs, because the memory
  sweep has started. The difference never meets a state that reads it. The
  first control, mt11, passed because no access can see ``cap_busy`` during
  the sweep either. ``in_ready`` is low until the sweep is done (the input
  unit raises it at count 959, 257 cycles after reset), and a word executes
  a few cycles after it is accepted. The ``reset_edge`` set reads
  ``CAP_STATUS`` at the first cycle the parser allows and expects 0.
  mt12 fails.
- 18: ``job_rate`` reaches only ``u_rate``, which the comb delays and the
  CIC takes into ``buffer_rate`` on a ``comb_valid`` record. ``u_valid``
  comes only from a job started by ``y_valid``, which loads ``job_rate``, and
  the whole chain from ``op_running`` to ``stage_valid`` is reset. The reset
  value of ``job_rate`` is never read. mt14, a fault on the loaded value,
  fails five runs.
- 92: the buffer registers of channel 0 are clocked by ``buffer_clk``, whose
  gate enable is ``reset | (comb_valid && comb_channel == 0)``. Outside
  reset the clock runs only when the condition is true, so holding the
  condition at 1 changes nothing. With ``scan_en`` high every gate is open
  and the mutant would load the buffers on every edge. This is scan shift,
  in which every register of the netlist takes chain data, so it is not
  functional operation. mt18 fails every run.

The four repeated survivors were played again on the new RTL (mt19, mt21,
mt23 and mt25), and their controls (mt20, mt22 and mt24) failed with the
same first lines as in the derivative's bench record. The RTL of
``duc_round``, ``duc_capture``, ``duc_capture_stream``, ``duc_comp`` and the
tap path of ``duc_config`` did not change in 2f38432 or d573dd8, and the
mixer's ``comp_c`` register did not change either. The comparison of
mutant 3 was checked again over all 2^20 values of ``rounded``, with no
difference. The earlier judgment of all four holds.

Sign-off
--------

The function checks were run again on both configurations at the end, on
the tree of d573dd8, since this record changes none of their inputs. Run
mt26 is the two-channel block and mt27 the derivative::

    signoff run signoff/aquarius_duc.toml --only design,bench,coverage,mutants --out build/mut2 -j 4
    signoff run signoff/aquarius_duc4.toml --only design,bench,coverage,mutants --out build/mut4 -j 4

Both ended ``SIGNOFF PARTIAL`` with the four checks passed and the others
not run. They drew the same mutants as the runs in the i3 build folder and
gave the same verdicts; only the run that caught mutants 10, 15 and 97 on
the two-channel block differs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two channels (mt26)
     - Four channels (mt27)
   * - design items
     - 14 of 14
     - 14 of 14
   * - bench items
     - 15 of 15
     - 15 of 15
   * - line coverage
     - 99.84% (1,837 of 1,840)
     - 99.84% (1,837 of 1,840)
   * - branch coverage
     - 99.19% (854 of 861)
     - 99.19% (854 of 861)
   * - mutants caught, all (bar 85%)
     - 28 of 30 (93.3%)
     - 26 of 30 (86.7%)
   * - mutants caught, control (bar 70%)
     - 17 of 20 (85%)
     - 16 of 20 (80%)
   * - survivors
     - 17, 25, 98, 99, 104
     - 3, 4, 14, 18, 90, 92, 93, 101

The mutant check notes that it did not try the survivors for equivalence,
because its prover cannot model the design, and did not try them for
differences that no output uses, because of the SRAM cells::

    note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
    note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

No vector set was changed, so the counts are those of the draw before this
record.

Not checked
-----------

- No formal proof was made of any judgment. Mutants 17, 90 and 93 are
  combinational and small enough for an equivalence check, but none was
  run. The others rest on the reasoning above and on the bench.
- The four-channel faults were not played on the two-channel block, nor the
  two-channel faults on the derivative.
- Behaviour with ``scan_en`` high, where mutant 92 differs, was not
  simulated.
- The hand-applied copies were made by a script in the build folder and are
  not kept in the tree.

Draw of the release commit
--------------------------

The comb's history arrays were packed after this record (b106c27), which
removed the memory that kept the mutant step's prover from modelling the
design. The record run s15 (fresh clone of e36dce7) and the release run
draw again, and the prover now settles some points. On ``aquarius_duc`` the
draw caught 30 of 30 (two more proved equivalent) and 19 of 20 in control
(one proved equivalent, one set aside), and the only survivor is 99, the
reset value of the capture arm countdown judged above. On the derivative it
caught 27 of 30 (one proved equivalent) and 19 of 20 (two proved
equivalent, one set aside), and the survivors are 3, 4, 14 and 101, the
four faults of the earlier draw. No new survivor came from the later draw.
The record run s16 (fresh clone of 094d412) caught the same counts on both
configurations and left the same survivors: 99 on ``aquarius_duc``, and 3,
4, 14 and 101 on the derivative.
