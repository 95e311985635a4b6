Sign-off
========

The sign-off command ran on the routed layout of g4 (commit 513b053, the
layout, netlist and GDS built by the Makefile from that commit's scripts in
the working tree) with ``--record``, which wrote ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 989 s
    PASS  clocks       10 of 10 items passed, 1761 s
    PASS  ir           2 of 2 items passed, 1778 s
    PASS  rtl          7 of 7 items passed, 2570 s
    figures: ... setup_slack_ns=0.019103 hold_slack_ns=0.008114 ...
    SIGNOFF PASS aquarius_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ===========================================
Figure                            Value
================================  ===========================================
setup slack, SS ``func``          +19.1 ps (TT +131.5, FF +189.7)
setup slack, SS ``shift``         +2,587.9 ps
hold slack, FF (both modes)       +8.1 ps (TT +13.2, SS +23.1)
clock latency, SS / TT / FF       344.3 / 261.8 / 214.0 ps
clock skew                        22.3 ps
register-to-port skew             7.6 ps
clock pin slew                    23.8 ps
static IR drop                    1.21% (8.47 mV)
power, workload run               79.3 mW (SRAMs 21.9 mW, clock 10.7 mW)
router violations                 0
DRC violations                    0 judged; 48,870 stock-rule markers
utilization, final                54.7%
cells placed / synthesized        81,767 / 72,672
coverage, lines / branches        99.83% / 99.51%
mutants, all / control            96.7% / 95.0%
================================  ===========================================

What the pass leaves out, from the command's own notes:

- DRC ran on 78 of the die's 387 windows, and 48,870 markers in 13 rules
  that stock blocks also break were not judged.
- LVS traced metal and vias to the cells' pins, with no device extraction,
  and the SRAMs are black boxes taken as their LEF pins.
- Timing through the SRAMs rests on typical-only views, so those paths,
  power and IR drop are estimates.
- The IR drop is fed over the 60 M9 pin shapes of each supply, not over the
  chip's real bumps, which are not known to the block.
- ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave out
  ``scan_out``. In ``rtl``, 412 of 28,248 compare points rest on random
  cycles, and the registers listed under ``[[retimed]]`` (mixer, composite
  interpolator, predistorter) rest on the equivalence checker's proofs; the
  random cycles never changed ``dac_data``.
- Mutants 23 (a clock gate's test enable forced on) and 98 (the reset value
  of the capture arm countdown, which every arm overwrites) survive; neither
  changes an output.

The own checks passed on the same layout (``make own-checks``): floorplan and
scan targets, SLVT share 9.66%, predistorter depth 12 stages, scan shift
through all twelve chains with every scan flop on a chain, reset outputs
known and as specified from edge 3 in the synthesized netlist and the RTL,
and the clock tree with every SRAM clock pin within 17.4 ps of the mean
register arrival at SS (register skew 25.5 ps).

Earlier full runs on g2 and g3 failed on stale pending rows, on clock-pin
slew at TT (73.8 ps against 60, SRAM clock pins on a shared leaf), on 14
unbuffered ports, on the shift-mode reset crossing entry, and on registers
that synthesis folds; the fixes are in the Clock tree record and in commits
afeceb8 and b9fafb4.
