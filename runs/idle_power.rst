Idle-channel power of the derivative
====================================

Release 2.0 bounds what idle SC-QAM channels may cost. ``aquarius_duc4``,
played on the two-channel workload with SC-QAM channels 2 and 3 never
started (the bench set ``idle_channels``), may take at most 3% more than
``aquarius_duc`` on its own workload, both by the sign-off's power step at TT
with activity from the routed netlist (``make idle-power``). Three changes
were made, each judged on both routed layouts before the next. The bound was
missed after the first two and met after the third.

.. list-table:: Power with SC-QAM channels 2 and 3 idle (mW)
   :header-rows: 1

   * - Run
     - Change
     - ``aquarius_duc``
     - ``aquarius_duc4``, idle
     - Excess
   * - t3
     - none (release 2.0 before the RAM change)
     - 65.40
     - 71.31
     - +9.0%
   * - f10
     - 1: idle records leave the SC-QAM RAMs alone (0d60e45)
     - 65.40
     - 69.60
     - +6.42%
   * - i1
     - 2: settings copies and SC-QAM history clocked only while they change
       (2f38432)
     - 64.11
     - 66.20
     - +3.26%
   * - i2
     - 3: mixer slots outside a run hold their operands (d573dd8)
     - 63.26
     - 63.90
     - +1.02%
   * - s15
     - the record layouts of release 2.0 (e36dce7)
     - 63.02
     - 64.21
     - +1.89%
   * - s16
     - the record layouts of release 2.0 (094d412, design as 223b672)
     - 63.02
     - 63.47
     - +0.72%

Runs i1 and i2 routed both configurations with ``make route gds`` (seven
threads each in i1, four in i2) and ran ``signoff run ... --only power`` on
each, the derivative with ``-D "power_workload=+test=idle_channels
+case_dir=tests/cases/duc4"``. The comparison is ``flow/power_breakdown.py
--compare``, as ``make idle-power`` runs it::

    i1: FAIL power excess +3.26% (66.199 against 64.109 mW, at most +3.00%)
    i2: PASS power excess +1.02% (63.902 against 63.256 mW, at most +3.00%)
    s15: PASS power excess +1.89% (64.211 against 63.017 mW, at most +3.00%)
    s16: PASS power excess +0.72% (63.471 against 63.017 mW, at most +3.00%)

The layouts of i1 and i2 were made with seven and four threads and the
default route settings of the two-channel block. The record layouts of s15
(eight threads, the route repair with ``scan_en`` freed on both, the comb
history packed) give +1.89%: the same RTL function on other placements and
trees moves the excess by about 0.9 points. The derivative's layout of
223b672, whose transport placement moves the clip flag's chain head 11.5 um
west, gives +0.72% in s16 on the same RTL (the two-channel layout is
unchanged): its clock tree takes 8.20 mW on the derivative's own workload
against 8.89 in s15, and the figure moves by 1.2 points between layouts of
the same function. The release run f15 repeats s16's layouts.

Where the excess was
--------------------

After the first change, the excess of f10 (4.20 mW) was spread over the
engine. Cells without a unit in their name were charged to the unit of the
registers they feed, tracing forward through the routed netlist. The
largest shares were the mixer lanes (1.32 mW with their buffers), the clock
tree (0.81 mW), the comb history (0.33 mW), the FCW and GAIN transport and
delay line (0.30 mW), the shaper (0.39 mW), the input channels' setting
lines (0.11 mW) and the second CIC lane (0.24 mW). The registers of the
idle channels were clocked in every cycle or every slot, and their clock
pins, not their data, took most of it. The review estimated about 1.5 mW
from the comb history, the settings transport and the frame delay line.
Those came to 0.63 mW, and the mixer lanes, which the estimate left out,
were the largest item.

Change 2: settings copies and history
-------------------------------------

``u_config`` now gives ``settings_written``, high in each cycle that shows a
changed setting. The input channels' setting lines run for nine more cycles
after it, and the mixer's transport register for that cycle only, with the
frame delay line for 11 more cycles. The comb history of each channel takes
a clock gate of its own and is written by symbols of a run only. The shaper
does not shift, turn or compute for a symbol outside a run. The CIC lane's
release stage and outputs stop with the lane. The excess fell from 4.20 to
2.09 mW, and ``aquarius_duc`` itself fell by 1.29 mW, since its settings
copies stopped too.

.. list-table:: Change 2 by group (mW), run i1
   :header-rows: 1

   * - Group
     - ``aquarius_duc``
     - ``aquarius_duc4``, idle
     - Change
   * - clock
     - 7.37
     - 8.08
     - +0.71
   * - sequential
     - 22.90
     - 23.24
     - +0.34
   * - combinational
     - 17.22
     - 18.26
     - +1.04
   * - macro
     - 16.62
     - 16.62
     - 0.00

The mixer lanes now held 1.32 of the 2.09 mW. A lane takes three slots in
turn. In ``aquarius_duc`` lane 0 carries SC-QAM 0 and 1 and OFDMA 0, and
lane 1 carries OFDMA 1 and two slots without a channel. In the derivative
lane 0 carries SC-QAM 0 to 2 and lane 1 SC-QAM 3 and both OFDMA channels, so
with two channels idle each lane switched between a live sample and zero
twice a frame, and the multipliers' registers toggled in 0.234 of cycles
against 0.197 (f10).

Change 3: mixer slots outside a run
-----------------------------------

A slot outside a run now keeps the sample, GAIN, table indexes and
quadrant signs of the slot before it, so the multipliers see no change.
The slot's result is forced to zero as before. ``aquarius_duc`` fell by a
further 0.85 mW, since its two slots without a channel hold OFDMA 1's
operands, and the excess fell to 0.65 mW.

.. list-table:: Change 3 by group (mW), run i2
   :header-rows: 1

   * - Group
     - ``aquarius_duc``
     - ``aquarius_duc4``, idle
     - Change
   * - clock
     - 7.80
     - 7.96
     - +0.16
   * - sequential
     - 22.18
     - 22.53
     - +0.34
   * - combinational
     - 16.66
     - 16.80
     - +0.14
   * - macro
     - 16.62
     - 16.62
     - 0.00

What is left is mostly the derivative's length and its added registers: repair
buffers +0.21 mW (0.19 mW of them on the lines of the input word to the
configuration FIFO), the coefficient registers of the composite
interpolator +0.13 mW and the equalizer +0.10 mW.

Function and checks
-------------------

Each change keeps the function at the ports. Every register that now holds
would have loaded the value it holds, or holds a value that no output uses:
data of a symbol outside a run, whose CIC slot gives zero, and operands of a
mixer slot outside a run, whose result is zero. Both benches passed 15 of
15 on the RTL of each change. Eight hand mutants of the new enables are in
``tests/mutants`` with the mutants of ``CLIP`` and ``BUILD`` (``make
hand-mutants``), among them a transport loaded one cycle late, a frame
delay line stopped after seven cycles, input lines stopped two cycles
early, comb history without its ``d2`` writes and a mixer whose signs hold
with the indexes.

Their first run (run h2, d573dd8) missed two of them:

- The frame delay line stopped after seven cycles (``settings_settle_short``)
  survived. It loses the change only where the first phase 2 comes two or
  three cycles after the mark, and in every set a later write of another
  register came within seven cycles of each FCW or GAIN change and flushed
  the line again. The ``channels`` set now adds three GAIN changes on a
  running channel, each followed by 24 cycles without a write, two of them
  at the latest cycle in the frame (the OFDMA due cycles leave the third
  alignment no cycle). The mutant fails ``channels`` at run cycle 1530
  (``dac_data 007a expected 007b``), and the set passes on both
  configurations without it.
- The input lines stopped one cycle early survived because it is
  equivalent. The lines need the cycle of the mark and eight more, for a
  restart pulse's second change to reach the eighth stage, and the count
  gives nine more, one cycle of margin. The mutant now stops them two
  cycles early, and ``workload``, ``latency`` and ``reset`` fail on it.

The mutant draw of the sign-off changed with the RTL. On d573dd8 it caught
28 of 30 and 17 of 20 on ``aquarius_duc`` and 26 of 30 and 16 of 20 on the
derivative, over both bars (85% and 70%). The survivors are judged in
``runs/mutants_2_0.rst``.

The first record run of the change (s14, d573dd8) was stopped after the
two-channel sign-off, which failed twice:

- ``rtl`` could not read the RTL. Each channel's comb history, written on a
  clock of its own, had made the unpacked history arrays one memory with a
  write port on each clock, which the sign-off's RTL reading could not map
  to registers (``these cells are in no Liberty file and no [[macro]]:
  $mem_v2``). The same memory kept the mutant step's prover from modelling
  the design, so no survivor of the d573dd8 draw was tried for equivalence.
  The arrays are packed from b106c27, and the netlist is unchanged in
  function.
- ``electrical`` found 71 ``scan_en`` pins over the slew limit at SS
  (``u_ofdma.g_channel[0].u_halfband.u_mult_q.low_product[21]/SE 0.4404 ns
  (at most 0.32)``), as on the derivative in run s10. The route-stage
  repair now frees ``scan_en`` and keeps 20% of each slew limit in hand on
  both configurations (e36dce7), not on the derivative alone.

The record run s15 on a fresh clone of e36dce7 then passed both
configurations (``SIGNOFF PASS``, 28 passed each with the record written).
Its draw, with the prover able to model the design, caught 30 of 30 and 19
of 20 on ``aquarius_duc`` (two proved equivalent, one proved equivalent and
one set aside in control) and left only the control survivor 99, the reset
value of the capture arm countdown. On the derivative it caught 27 of 30
and 19 of 20 and left survivors 3, 4 and 14 of the general draw and 101 of
the control draw, the four faults that ``runs/bench_duc4.rst`` and
``runs/mutants_2_0.rst`` judge.

Not checked
-----------

- No proof shows the RTL of each change equal to the RTL before it. The
  holding registers differ from the old ones in cycles where no output
  uses them, so a register-matching equivalence check cannot state it, and
  the benches stand for it.
- The activity is from a run without cell delays, as in the sign-off, so
  glitches in the held multipliers are left out on both sides.
- The changes were judged together on routed layouts, one layout per
  change. The share of each item in change 2 is from the breakdown, not
  from a layout without it.
