Sign-off
========

The design is signed off by ``make signoff``, which builds every stage from
the RTL to GDS and the hand-off views, runs the sign-off command and then the
own checks. After each RTL change after freeze (commits b43a39c and c29b28b)
the layout moved, the figures were recorded again with ``--record``, and a
fresh clone was signed off.

Runs f6, s8, s9 and f7, releases 1.3 and 1.4
--------------------------------------------

f6 was ``make signoff SIGNOFF_ARGS="--release --record"`` on a fresh clone
of commit b611cb1. It built release 1.3 from the RTL and release 1.4 by its
ECO stage, both sets of views (each abstract equal to release 1.1's pin
table), and ran the own checks on both layouts and the 13 hand mutants, all
of which passed or were caught. Both sign-off runs stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Release 1.3's routed DEF and netlist in f6 were byte for byte those of run
q6, on which the ECO patch had been written.

s8 and s9 were ``signoff run ... --record`` on f6's build, one configuration
each from a clone of its own, so that each wrote its own rows of
``runs/signoff.csv``; the two sets of rows were then put together in one
file. s8 gave ``SIGNOFF PASS aquarius_duc: 28 passed`` (the record not
compared, as it was written) in 50 minutes. The first start of s9 ran
beside s8 and the hand mutants, and the machine's memory ran out: the kernel
killed its main process after the mutants check. s9 was started again
alone and gave ``SIGNOFF PASS aquarius_duc_eco: 29 passed`` (the record not
compared) in 42 minutes, with the ECO's goals (cells added, removed, moved
and resized 0, nets rerouted 25 of at most 48) and its ``[frozen]`` table (9
of 9 unchanged).

f7 was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
221196c (the design files of b611cb1 with the record of s8 and s9). Its
routed DEF and netlist of both releases were byte for byte those of f6. At
that commit the recipe ran the two configurations side by side, and the
machine's 47 GB ran out: the kernel killed release 1.4's run after its
placement check, while release 1.3's went on and passed under the release
bars with the record::

    signoff run signoff/aquarius_duc.toml --out build/signoff/aquarius_duc --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 636 s
    PASS  gatesim      24 of 24 items passed, 1629 s
    PASS  power        3 of 3 items passed, 1938 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_dac_samples_per_cycle=1 synth_cells=73450 die_area_um2=36476 core_area_um2=35382 cell_area_um2=13305 wire_length_um=5.1981e+05 power_mw=65.404 period_ns=0.8138 setup_slack_ns=0.022995 hold_slack_ns=0.006193 timed_endpoints=67356 exceptions=6 excepted_endpoints=4 max_delays_ns=5.8138
    SIGNOFF PASS aquarius_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed on both layouts in f7, and all 13 hand mutants were
caught. Commit 185d0a3 makes the recipe run the two configurations one
after the other.

f8 was ``signoff run signoff/aquarius_duc_eco.toml --release`` alone on f7's
build, in the same clone. Its first start was killed too, when a dry run of
``make signoff`` in the working tree started a sign-off of its own beside it
(a dry run executes a recipe that calls make again). Started once more with
nothing else on the machine at 02:02 UTC, it was cut off when the machine
was shut down about 18 minutes later, and its build and log were lost with
the machine. It gave no verdict.

f9 was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
185d0a3 on a new machine with nothing else running: release 1.3 from the
RTL, release 1.4 by its ECO stage, the two configurations one after the
other, the own checks and the hand mutants. It took 58 minutes (build with
ECO and views 31, release 1.3's sign-off 21, release 1.4's 21, own checks
and hand mutants 5) and exited 0::

    signoff run signoff/aquarius_duc.toml --out build/signoff/aquarius_duc --release
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_dac_samples_per_cycle=1 synth_cells=73450 die_area_um2=36476 core_area_um2=35382 cell_area_um2=13305 wire_length_um=5.1981e+05 power_mw=65.404 period_ns=0.8138 setup_slack_ns=0.022995 hold_slack_ns=0.006193 timed_endpoints=67356 exceptions=6 excepted_endpoints=4 max_delays_ns=5.8138
    SIGNOFF PASS aquarius_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/aquarius_duc_eco.toml --out build/signoff/aquarius_duc_eco --release
    PASS  frozen       9 of 9 items passed, 456 s
    PASS  equiv        6 of 6 items passed, 738 s
    PASS  rtl          7 of 7 items passed, 1159 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_dac_samples_per_cycle=1 synth_cells=73615 die_area_um2=36476 core_area_um2=35382 cell_area_um2=13305 wire_length_um=5.2005e+05 power_mw=65.404 period_ns=0.8138 setup_slack_ns=0.022994 hold_slack_ns=0.006193 timed_endpoints=67358 exceptions=6 excepted_endpoints=4 max_delays_ns=5.8138
    SIGNOFF PASS aquarius_duc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4's goals read cells added, removed, moved and resized 0 (at
most 0), nets rerouted 25 (at most 48) and power 65.404 mW (at most 67.7).
The ECO stage's own lines were those of run m2 but for the router's time::

    spare eco: 10 spares used, 2 release pins rewired, 24 nets touched
    spare eco: wires of 15 touched nets taken out
    spare eco: 0 cells added, 0 removed, 0 resized, 0 moved against the release
    spare eco: 0 router violations, 0 nets without wire

The own checks passed on both layouts (124 PASS lines after the sign-off,
none failing: floorplan and spare check, SLVT 9.16%, the predistorter's 12
stages, transport steps 87.4, 85.5 and 64.6 um, scan shift through 12
chains of 1,379 to 1,380, reset four-state on the netlist and the RTL, the
clock tree with the SRAM pins at +5.4 to +9.0 ps at SS, both equivalence
pairs), the GDS comparison gave 13 of 42 layers differing (M1 to M7, V1 to
V6), and ``eco-hand-mutants`` ended ``0 of 13 mutants not caught``.

The DEFs and netlists of f6 and f7 were lost with their machine, so f9's
files could not be compared with them byte for byte; its figures equal the
record of s8 and s9 (record 16 of 16 in both). Its files' SHA-256, for the
next run to compare::

    df8edeaf12c75201dd7c315506f3ace8e109348f3e863672d809ef44b7cd57c4  build/pnr/final.def
    5ac5fd65e0fee812f7e1be0c6db37f0943cde10c084bbef5b5bd7f737108f9f7  build/pnr/final.v
    a0026207a4b1e6a80c4daae436c4620b6c89c595bcf9d1d656042c2858246ae6  build/pnr/final.gds
    fe46c8939e1cbd8a80d56a65ffe1c43904bb5f6da299f2467e99c8d1fe7bfba2  build/eco/pnr/final.def
    b11da1e9ffc59e6824367157cc7d4c44ab28469eea227a12575f0459cb694ef9  build/eco/pnr/final.v
    dc0e0e60406fd272fd0a5c502a1f0194c26f6932f2fa62b8c87189d55cfd2bf1  build/eco/pnr/final.gds

Runs s7 and f5, release 1.2
---------------------------

s7 was ``make signoff SIGNOFF_ARGS=--record`` in the working tree at commit
6dcd83f, the first run of the full sign-off on release 1.2's layout. It
passed every check with the power goal and wrote the figures to
``runs/signoff.csv``. The rows of the retired ECO configuration were removed
from the file by hand.

f5 was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
22ed37e in a folder with the lock beside it. It built the design from the
RTL, its views (with the abstract check against release 1.1's pin table),
ran the sign-off command under the release bars and the own checks. The
routed DEF and netlist came out byte for byte equal to those of s7.
The sign-off passed under the release bars with nothing open and no pending
row, and every own check passed. The run took 41 minutes.

::

    signoff run signoff/aquarius_duc.toml --out build/signoff/aquarius_duc --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 361 s
    PASS  gatesim      24 of 24 items passed, 1036 s
    PASS  power        3 of 3 items passed, 1364 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_dac_samples_per_cycle=1 synth_cells=73450 die_area_um2=36476 core_area_um2=35382 cell_area_um2=13088 wire_length_um=5.1412e+05 power_mw=64.771 period_ns=0.8138 setup_slack_ns=0.024781 hold_slack_ns=0.006713 timed_endpoints=67032 exceptions=6 excepted_endpoints=4 max_delays_ns=5.8138
    SIGNOFF PASS aquarius_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals were ``power_mw`` 64.771 (at most 67.7),
``bench_dac_samples_per_cycle`` 1 and ``die_area_um2`` 36,476. Mutants
caught were 30 of 30 (2 others proved equivalent) and 19 of 20 in control
logic (1 proved equivalent, 1 set aside). Coverage was 99.84% of lines and
99.18% of branches. The static IR drop was 0.81% on VDD and 0.84% on VSS.

The power goal is new in this release: ``[[goal]] power_mw`` at most 67.7 in
``signoff/aquarius_duc.toml``. Mutant 99 survives (the reset value of the
capture arm countdown, mutant 96 of the earlier releases), and mutant 98
(the tap RAM's write data condition stuck at 1) was set aside by the
sign-off's rule for a RAM's idle pins. The DRC deck ran on 78 of 387
windows and left 49,292 markers of 14 stock rules unjudged, as in release
1.0.

Run f4, release 1.1
-------------------

f4 was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
f1251d7 in a folder with the lock beside it. It built release 1.0 from the
RTL, checked its routed DEF and netlist against ``runs/release_1_0.sha256``
(both equal), built the ECO of release 1.1 on that database, both sets of
views, and then ran the sign-off command on both configurations and the own
checks on both layouts. The ECO's routed DEF and netlist came out byte for
byte equal to those of run x1. Both configurations passed under the release
bars with nothing open and no pending row, and every own check passed. The
run took 85 minutes.

::

    signoff run signoff/aquarius_duc.toml --out build/signoff/aquarius_duc --release
    PASS  gatesim      24 of 24 items passed, 745 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aquarius_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/aquarius_duc_eco.toml --out build/signoff/aquarius_duc_eco --release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 571 s
    PASS  frozen       6 of 6 items passed, 1002 s
    PASS  gatesim      24 of 24 items passed, 1106 s
    PASS  slack        36 of 36 items passed, 1275 s
    PASS  equiv        6 of 6 items passed, 1443 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_dac_samples_per_cycle=1 synth_cells=73584 die_area_um2=36476 core_area_um2=35382 cell_area_um2=13071 wire_length_um=5.2964e+05 power_mw=79.692 period_ns=0.8138 setup_slack_ns=0.025777 hold_slack_ns=0.006483 timed_endpoints=66988 exceptions=6 excepted_endpoints=4 max_delays_ns=5.8138
    SIGNOFF PASS aquarius_duc_eco: 31 passed; not applicable: antenna, levels, faults

The ECO configuration's ``frozen`` check kept ports, pins, pin order, outline
and placement, with the 310 removed cells of the old cones as its listed
exceptions, and ``goals`` found 676 cells added, 310 removed, none resized or
moved and 1,713 nets rerouted. Mutants caught were 30 of 30 and 19 of 20 in
control logic in both configurations; mutant 96 survives in both. Release
1.0's figures equal those of s3 and f3. The notes of f3 below hold for both
configurations.

Runs s4 to s6, the ECO on its way to release
--------------------------------------------

s4 was ``make signoff SIGNOFF_ARGS=--record`` in the working tree after the
ECO stage first ran. Release 1.0's configuration passed every check but
``gatesim``: a bench check added for answer words taken during a reset
(``reset_answer``) also judged the run's first reset, where a netlist started
from a random or all-ones state still holds its power-up contents::

    FAIL  gatesim      0 of 24 items passed, 507 s
            fail synth/test=workload: fails from seed2, ones: BENCH FAIL seg 0 (workload seg 0) reset cycle 0: extra response 1e6deb93 of seg -1 at edge 0 of the assertion ...

The bench now leaves the run's first reset alone (commit 2477910). The ECO
configuration of s4 and of s5 failed ``parasitics`` on 49 nets of the new
flops, named as bus bits, and s5 also ``slack`` on one of them (hold at FF,
-2.7 ps). s6 ran the ECO configuration with ``--record`` on the checks that
give the recorded figures, after the fix of the names (commit ce85039). All
passed but ``clocks``::

    FAIL  clocks       8 of 10 items passed, 1753 s
            fail slew/func/TT: 85.091 ps (at most 60), u_config.clip_transport[0]$_SDFF_PP0_/CLK; 2 of 16390 pins over

which commit f1251d7 fixed (runs/eco_clip_count.rst). s6's figures are the
ECO rows of ``runs/signoff.csv``, and f4 compared the final layout to them.

Run f3, the release
-------------------

f3 was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
c527114 in a folder with the lock beside it. It built every stage from the
RTL, and the routed DEF came out byte for byte equal to g6's, so the layout
of s3 is the layout of the release. The release bars allow nothing open, and
the project has no pending row. The run took 39 minutes from the clone to
the end of the own checks, which all passed.

::

    signoff run signoff/aquarius_duc.toml --out build/signoff/aquarius_duc --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 94 s
    PASS  mutants      2 of 2 items passed, 321 s
    PASS  gatesim      24 of 24 items passed, 620 s
    PASS  slack        36 of 36 items passed, 891 s
    PASS  drc          3 of 3 items passed, 1386 s
    PASS  ir           2 of 2 items passed, 1948 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_dac_samples_per_cycle=1 synth_cells=73559 die_area_um2=36476 core_area_um2=35382 cell_area_um2=13021 wire_length_um=5.2043e+05 power_mw=79.593 period_ns=0.8138 setup_slack_ns=0.025759 hold_slack_ns=0.006483 timed_endpoints=66908 exceptions=6 excepted_endpoints=4 max_delays_ns=5.8138
    SIGNOFF PASS aquarius_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of s3 in the table below. The command's notes leave
these unjudged: DRC ran on 78 of the die's 387 windows, and 49,101 markers of
13 rules that stock blocks also break were not judged; LVS traced the GDS's
metal and vias to the cells' pins with no device extraction, and took the
SRAMs as black boxes on their LEF pins; paths, power and IR drop that touch
the SRAMs are estimates on typical-only views; IR drop was fed over the 60
M9 pin shapes of each supply, not the chip's bumps; the ``rtl`` comparison
rests on 20,000 random cycles for 1,801 of 51,003 compare points; ``equiv``
and ``rtl`` compared with ``scan_en`` low and without the ``scan_out``
ports; the ``shift`` mode was not searched for crossings; power activity
came from a run without cell delays, so glitch power is left out; one set
of RC rules serves the slow and the fast corner.

Run s3, after the RTL change of c29b28b
---------------------------------------

The RTL change for R20 and R24 (commit c29b28b) moved the layout, so the
figures of ``runs/signoff.csv`` no longer held. s3 was ``make signoff
SIGNOFF_ARGS=--record`` on the working tree's build of g6, with the bench of
commit 53c7098 (nineteen vector sets in twelve runs, the clock-gate check in
the cell model) and the lock beside it. Every check passed, and its figures
are the ones now recorded.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 98 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 342 s
    PASS  gatesim      24 of 24 items passed, 757 s
    PASS  slack        36 of 36 items passed, 926 s
    PASS  drc          3 of 3 items passed, 1653 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.025759 hold_slack_ns=0.006483 ...
    SIGNOFF PASS aquarius_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 30 of 30 mutants and 19 of 20 in control logic.
Mutant 23 (a clock gate's test enable held on) now fails every run through
the clock-gate check, and mutant 96 (the reset value of the capture arm
countdown) survives, as no port can show it (README, open items). The
``goals`` check holds the die to the frozen outline (36,476 um2, at most
36,476). The own checks passed on the same build.

================================  ===========================================
Figure (s3)                       Value
================================  ===========================================
setup slack, SS ``func``          +25.8 ps (TT +157.8, FF +209.4)
setup slack, SS ``shift``         +2,617.0 ps
hold slack, FF (both modes)       +6.5 ps (TT +11.8, SS +21.2)
clock latency, SS / TT / FF       291.2 / 225.0 / 186.2 ps
clock skew                        22.9 ps
register-to-port skew             9.6 ps
clock pin slew                    24.2 ps
static IR drop                    1.22% (8.55 mV)
power, workload run               79.6 mW (SRAMs 21.9 mW, clock 10.6 mW)
router violations                 0
DRC violations                    0 judged; 49,101 stock-rule markers
utilization, final                55.1%
cells placed / synthesized        82,678 / 73,559
coverage, lines / branches        99.83% / 99.52%
mutants, all / control            30 of 30 / 19 of 20
================================  ===========================================

Runs s2, f1 and f2
------------------

s2 ran the sign-off command on the working tree's build of g5. Every check
passed except ``record``, because the figures of ``runs/signoff.csv`` were
those of g4:

::

    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 13219, recorded as 12872 (within 257)
            fail power_mw: 81.401, recorded as 79.322 (within 1.59)
            fail wire_length_um: 5.6073e+05, recorded as 5.3072e+05 (within 1.06e+04)
    SIGNOFF FAIL aquarius_duc (not signed off): 28 passed; failed: record

It also left three control mutants alive, against two before (17 of 20).
Mutant 109 (a write mask that let other writes into channel 9's ``FCW``) and
mutant 103 (a parser word count that followed the tap read acknowledgements)
got new bench stimulus in the ``config`` and ``packet_cut`` runs, and each was
seen to fail them.

f1 was ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
6e4e85b. The layout came out identical to g5's (84,179 cells, routed setup
+30.4 ps and hold +7.6 ps in the flow's own timing), which shows that the
pinned thread count makes the flow repeat. The clone's folder had no lock to
compare, so ``lock`` was not applicable there.

::

    PASS  mutants      2 of 2 items passed, 347 s
    PASS  slack        36 of 36 items passed, 1176 s
    PASS  drc          3 of 3 items passed, 1613 s
    figures: ... setup_slack_ns=0.021287 hold_slack_ns=0.007465 ...
    SIGNOFF PASS aquarius_duc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are the ones recorded in ``runs/signoff.csv`` (commit 56ae1c0).
f2 is ``make signoff`` without ``--record`` on a fresh clone of 56ae1c0, with
the lock beside it, which holds the figures to that record.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 319 s
    PASS  slack        36 of 36 items passed, 853 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.021287 hold_slack_ns=0.007465 ...
    SIGNOFF PASS aquarius_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

f2 took 39 minutes from the clone to the end of the own checks, and its
figures and own-check results equal f1's. Its mutant check caught 29 of 30
mutants and 19 of 20 in control logic, because mutant 103 now fails the
``packet_cut`` run (commit 74f5ac6); in f1 it had survived.

================================  ===========================================
Figure (f1)                       Value
================================  ===========================================
setup slack, SS ``func``          +21.3 ps (TT +121.0, FF +178.3)
setup slack, SS ``shift``         +2,577.5 ps
hold slack, FF (both modes)       +7.5 ps (TT +12.1, SS +17.3)
clock latency, SS / TT / FF       353.0 / 271.2 / 223.6 ps
clock skew                        26.2 ps
register-to-port skew             11.2 ps
clock pin slew                    23.6 ps
static IR drop                    1.24% (8.65 mV)
power, workload run               81.4 mW (SRAMs 21.9 mW, clock 10.8 mW)
router violations                 0
DRC violations                    0 judged; 49,221 stock-rule markers
utilization, final                55.7%
cells placed / synthesized        84,179 / 73,447
coverage, lines / branches        99.83% / 99.52%
mutants, all / control            29 of 30 / 18 of 20 (f2: 19 of 20)
================================  ===========================================

The own checks passed on the same layout: floorplan and scan targets
(starting utilization 52.4% of the frozen core, 12 chains of 1,364 to 1,365
flops), SLVT share 15.75%, predistorter depth 12 stages, scan shift through
all twelve chains with all 16,372 scan flops on a chain, reset outputs known
and as specified from edge 3 in the synthesized netlist and the RTL, and the
clock tree with every SRAM clock pin within 23.3 ps of the mean register
arrival at SS (register skew 27.4 ps).

What the pass leaves out, from the command's own notes:

- DRC ran on 78 of the die's 387 windows, and 49,221 markers in 14 rules
  that stock blocks also break were not judged.
- LVS traced metal and vias to the cells' pins, with no device extraction,
  and the SRAMs are black boxes taken as their LEF pins.
- Timing through the SRAMs rests on typical-only views, so those paths,
  power and IR drop are estimates.
- The IR drop is fed over the M9 pin shapes of each supply, not over the
  chip's real bumps, which are not known to the block.
- ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave out
  ``scan_out``; the registers listed under ``[[retimed]]`` rest on the
  equivalence checker's proofs.
- Mutants 23 (a clock gate's test enable forced on, which only keeps a clock
  running) and 96 (the reset value of the capture arm countdown, which every
  arm overwrites) survive; neither changes an output.

Run on g4 (before the RTL change)
---------------------------------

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
