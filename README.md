# Aquarius-DUC

Aquarius-DUC is the upstream transmit datapath of a DOCSIS 3.1 cable modem
chip: an SC-QAM and OFDMA channelizer with a memory-polynomial digital
predistorter. It takes symbols, samples and configuration packets on one
valid/ready stream and delivers one 14-bit sample per clock to the DAC at
1228.8 MS/s, covering the 5 to 204 MHz high-split band. A capture buffer
records the transmitted and the feedback samples for firmware to fit the
predistorter. One source builds two flat configurations in ASAP7, each with
two OFDMA channels and six SRAM macros: `aquarius_duc` with two SC-QAM
channels, and the derivative `aquarius_duc4` with four, in a longer strip
with the same two edges.

![Routed layout](doc/layout.png)

The picture shows the routed strip of release 2.1's `aquarius_duc` (420 x 84
um core, wires on M5 to M7), with the two 128x64 SRAMs of the SC-QAM engine
left of centre and the four upright 256x128 capture SRAMs at right. The
derivative's strip is in `runs/release_2_1_duc4.png`.

**Status: Release 2.1, both configurations signed off.** The release run
f17, `make signoff SIGNOFF_ARGS=--release` on a fresh clone of commit
3c785d6, built both configurations from the RTL to GDS and their views, one
after the other, and judged them one at a time in 68 minutes: `SIGNOFF PASS
aquarius_duc: 29 passed` (the power goal at 62.31 mW and the record
included) and `SIGNOFF PASS aquarius_duc4: 29 passed` (the die-area goal and
the record included). The derivative with SC-QAM channels 2 and 3 idle took
63.48 mW on the two-channel workload, +1.88% over the two-channel block where
at most 3% is allowed, and the fold proof passed. Two of the run's own steps
failed and were mended without touching the design: the floorplan check
followed a scan link through 8 buffers where the shift mode's hold repair
had put up to 10 (df2e06e), and two hand mutants of `BUILD` had become
equivalent at the new revision (70f020a). On f17's layouts at 70f020a the
own checks then passed on both configurations and all 31 hand mutants were
caught (run f17b). The record is that of run s18 (commit 4129db8), and both
records passed 16 of 16.

Release 2.1 mends two faults of release 2.0. A `CTRL` enable executed before
the end slot of an earlier stop lost the new run's first words, because the
end slot emptied the FIFO again (38962e0, with the CIC's rate at a restart
that changes it); the vector set `stop_enable` fails on release 2.0's RTL and
passes now. `scan_en` was held by case analysis in both modes and timed in
neither; the shift mode now leaves it free, so its path from the port to
every SE pin is timed at 5 ns (3cd6a16), and the integration notes give its
figures (`runs/release_2_1.rst`). As a release that makes every mask again,
it raises the all-layer revision in `BUILD` to 2 (3c785d6). Release 2.0 folded release 1.4's `CLIP`
flag and metal revision into the source, and `BUILD` reads the channel
count, an all-layer revision (2 from release 2.1, 1 in release 2.0) and the
metal revision (0). The derivative
keeps the base's 312 rows and grows to 457.1 um of core at 52% starting
utilization, with release 1.0's pins on the same two edges
(`runs/release_2_0.rst`, `runs/derivative_layout.rst`). Idle channels cost
little because the engine computes nothing for a channel outside a run and
the settings copies are clocked only while a setting changes
(`runs/idle_power.rst`).

## Releases

Tags do not come with the repository, so each release is named by commits.
A release is rebuilt by checking out the commit of its files and running
its command from the project's root.

| Release | Files (commit) | Record (commit) | Verdict | Rebuild |
|---|---|---|---|---|
| 1.0 | c527114 | 90b18f8 | SIGNOFF PASS, 29 passed, under the release bars (run f3; again in run f4) | `git checkout c527114 && make signoff SIGNOFF_ARGS=--release` |
| 1.1 | f1251d7 | a30ddad | SIGNOFF PASS, 31 passed, under the release bars, configuration `aquarius_duc_eco` (run f4) | `git checkout f1251d7 && make signoff SIGNOFF_ARGS=--release` (release 1.1 is built in `build/eco`, beside release 1.0 in `build/pnr`) |
| 1.2 | 22ed37e | e6868ae | SIGNOFF PASS, 29 passed with the power goal and the record, under the release bars (run f5) | `git checkout 22ed37e && make signoff SIGNOFF_ARGS=--release` |
| 1.3 | 185d0a3 (design as b611cb1) | 5672396 | SIGNOFF PASS, 29 passed with the power goal and the record, under the release bars (run f9; before in f7) | `git checkout 185d0a3 && make signoff SIGNOFF_ARGS=--release` (release 1.3 in `build/pnr`) |
| 1.4 | 185d0a3 (design as b611cb1) | 5672396 | SIGNOFF PASS, 30 passed with the power goal, the record and the `[frozen]` table, under the release bars, configuration `aquarius_duc_eco` (run f9) | the same command (release 1.4 in `build/eco`) |
| 2.0 `aquarius_duc` | 8e3771f (design as 223b672) | 8e3771f | SIGNOFF PASS, 29 passed with the power goal and the record, under the release bars (run f15) | `git checkout 8e3771f && make signoff SIGNOFF_ARGS=--release` (in `build/`) |
| 2.0 `aquarius_duc4` | 8e3771f (design as 223b672) | 8e3771f | SIGNOFF PASS, 29 passed with the die-area goal and the record, under the release bars, and the idle-channel power within its bound (run f15) | the same command (in `build/aquarius_duc4`) |
| 2.1 `aquarius_duc` | 70f020a (design as 3c785d6) | 4129db8 | SIGNOFF PASS, 29 passed with the power goal and the record, under the release bars (run f17; own checks and hand mutants in f17b) | `git checkout 70f020a && make signoff SIGNOFF_ARGS=--release` (in `build/`) |
| 2.1 `aquarius_duc4` | 70f020a (design as 3c785d6) | 4129db8 | SIGNOFF PASS, 29 passed with the die-area goal and the record, under the release bars, and the idle-channel power within its bound (run f17) | the same command (in `build/aquarius_duc4`) |

An older release is judged against the limits of its own commit. The
project's locked limits now also hold the derivative's
(`signoff/aquarius_duc4.limits.toml`), which the commits of releases 1.0 to
1.4 lack, so their lock check fails as they stand. Before the rebuild
command, copy that one file from a release 2.0 checkout into the older
checkout's `signoff/`, unchanged: the older configurations do not include
it, and it only completes the set of locked files. On a checkout of commit
185d0a3 the lock check failed without the file (1 of 2 locked files
missing) and passed with it (design review D3).

Release 1.0's RTL was frozen at commit 66788dc and changed twice after
freeze, keeping the outline, at b43a39c and c29b28b
(`doc/design_review.rst`). Release 1.2 changes it for power at b4c2d5a
(the clock gates, each with its reason from the power breakdown in
`runs/power_recovery.rst`) and 6dcd83f (plain registers for two gated
arrays). Release 1.3 keeps release 1.2's RTL, and release 1.4's RTL change
was a patch applied to a copy. Release 2.0 folds it into the source
(beff1a0, proved equal to release 1.4's patched RTL at release 1.4's
revisions, `runs/fold_2_0.rst`), adds the revision fields of `BUILD` and
the derivative's top, stops the SC-QAM RAM accesses of channels that are
not running (0d60e45), clocks the settings copies only while a setting
changes and lets the SC-QAM engine and the mixer compute nothing for a
channel outside a run (2f38432, d573dd8, b106c27). Release 2.1 mends the
channel input and the CIC for an enable that meets a pending stop (38962e0)
and raises the all-layer revision (3c785d6).
The die of `aquarius_duc` is 422.172 x 86.400
um and its core 420.012 x 84.240 um in every release, and the LEF abstracts
of all its releases have the same size, pins and pin shapes. The
derivative's die is 459.216 x 86.400 um, with the same pins and the east
ones 37.044 um further east.

## Targets and results

Figures come from the runs named, recorded in `runs/`. "1.4" is release
1.4's layout, from its record run s9 and the release run f9 (commit
185d0a3). "2.1" gives both configurations of release 2.1 from the release
run f17 (commit 3c785d6) and, for the own checks and hand mutants, f17b
(70f020a, on f17's layouts). Its record is that of run s18 (commit
4129db8), whose layouts came before the revision change and lie within the
record's 2% of f17's. Release 2.0's figures are in `runs/release_2_0.rst`.

| Target | Required | 1.4 | 2.1 `aquarius_duc` | 2.1 `aquarius_duc4` | Run |
|---|---|---|---|---|---|
| DAC output and answers bit-exact against the model | every cycle | 12 of 12 bench runs (27 vector sets) on the patched RTL, its synthesized netlist and the ECO netlist | 12 of 12 bench runs (28 vector sets, `stop_enable` among them) on the RTL, the synthesized and the routed netlist | 12 of 12 bench runs (29 vector sets made at four channels, `idle_channels` and `stop_enable` among them) on the same three | f17: bench and gatesim |
| Workload throughput (`dac_samples_per_cycle`) | 1.0 | 1.0 | 1.0 | 1.0, all six channels at their top rates, 0.350 words per cycle | f17 |
| SC-QAM latency, due cycle to DAC | equal to the model (138) | 138 | 138 | 138 on each of the four channels | bench |
| OFDMA latency, due cycle to DAC | equal to the model (59) | 59 | 59 | 59 on both | bench |
| Predistorter, input register to DAC port register | at most 12 cycles | 12 | 12 | 12 | `checks/pd_latency.py`, f17b |
| Power, workload run at TT | at most 67.7 mW for `aquarius_duc` (goal of release 1.2); reported for the derivative | 65.4 mW | 62.31 mW | 70.34 mW on its own workload | f17 (`goals`) |
| Power with SC-QAM channels 2 and 3 idle, two-channel workload at TT | at most 3% over `aquarius_duc` on the same traffic | -- | -- | 63.48 mW against 62.31 mW, +1.88% (+9.0% before release 2.0's first change, run t3) | `make idle-power`, f17 |
| Setup at SS, `func`, 813.8 ps | met | +23.0 ps | +23.5 ps | +30.2 ps | f17 |
| Setup at SS, `shift`, 5 ns, `scan_en` timed from its port | met | +2,596.6 ps (`scan_en` held) | +1,922.4 ps, from `scan_en` | +1,925.5 ps, from `scan_en` | f17 |
| Hold at FF, both modes | met | +6.2 ps | +6.9 ps | +5.6 ps | f17 |
| Port budgets and register-to-port skew | sign-off bars | met, 11.3 ps | met, 10.0 ps | met, 10.1 ps | f17 |
| Clock skew and insertion, SRAM pins included | SRAM pins within 5% of the period (40.7 ps) | SRAM pins +5.4 to +9.0 ps at SS | register skew 36.5 ps; SRAM pins +1.0 to +13.4 ps at SS | register skew 35.8 ps; SRAM pins -0.5 to +10.3 ps at SS | `checks/clock_tree.tcl`, f17b |
| Transport stages of crossing chains | a stage per 100 um along the strip | 87.4, 85.5, 64.6 um | 89.3, 86.3, 68.8 um | 95.4, 84.9, 67.7 um | `checks/transport_spacing.py`, f17b |
| Spare cells | groups of the specification's kinds within about 30 um of every register, 1 to 2% of the cell area | 80 groups; 10 spares in use | 80 groups, 1,360 cells; every register within 21.2 um | 88 groups on a 22 x 4 grid, 1,496 cells; every register within 21.5 um | floorplan check, f17b |
| SLVT share | at most 28% | 9.16% | 9.31% | 9.45% | `checks/vt_share.py`, f17b |
| Static IR drop | at most 3% per rail | 1.05% | 0.80% | 0.91% | f17 |
| Signal layers | M1 to M7, M8 and M9 supply | signals on M2 to M7 | the same | the same | floorplan check, f17b |
| Outline and abstract | `aquarius_duc`: 5:1, die at most 36,476 um2, release 1.0's pins; `aquarius_duc4`: 312 rows at 52%, die at most 40,000 um2 (locked) and 39,676.26 um2 (goal), release 1.0's pins with the east ones moved | 420.0 x 84.2 um core, abstract equal to release 1.1's | the same | 457.1 x 84.2 um core (5.43:1, specification, Floorplan), abstract equal to release 1.1's with the east edge 37.044 um further east | floorplan check, `goals`, `make check-abstract`, f17 and f17b |
| Scan | 12 chains within 5%, all flops | 1,379 to 1,380, shift simulated | 1,380 to 1,381, shift simulated | 1,592 to 1,593, shift simulated | `checks/scan_shift.sh`, f17b |
| Reset outputs | known from edge 3 | known and as specified | the same | the same, RTL at four channels included | `checks/reset_xprop.sh`, f17b |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 | f17 |
| Equivalence of the netlists | proved | ECO netlist = patched RTL resynthesized (`equiv`) and = patched RTL (`rtl`) | routed = synthesized (`equiv`) and = RTL (`rtl`) | the same, against the four-channel RTL | f17 |
| Line and branch coverage | 90% | 99.84% and 99.18% | 99.84% and 99.19% | 99.84% and 99.19% | f17 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20, and 13 of 13 hand mutants | 30 of 30 / 19 of 20, and 31 of 31 hand mutants of `CLIP`, `BUILD`, the idle-channel enables and the stop and enable mend (f17b) | 27 of 30 / 19 of 20 (survivors in `runs/bench_duc4.rst` and `runs/mutants_2_0.rst`) | f17, f17b |
| Cells | about 50,000 (first estimate, not a target) | 73,615 synthesized; 85,074 placed | 73,175 synthesized; 84,439 placed | 81,434 synthesized; 95,200 placed | f17 |

Power by group (mW) on each configuration's workload run at TT, from the
sign-off's power step (`flow/power_breakdown.py`).

| Group | 1.4 (s9) | 2.1 `aquarius_duc` (f17) | 2.1 `aquarius_duc4` (f17) |
|---|---|---|---|
| total (`power_mw`) | 65.40 | 62.31 | 70.34 |
| clock tree | 7.75 | 7.37 | 8.12 |
| registers | 23.81 | 22.18 | 24.79 |
| logic | 17.20 | 16.14 | 19.54 |
| SRAMs (with the fixed 14.40 of the specification) | 16.65 | 16.62 | 17.89 |
| internal / switching / leakage | 32.24 / 17.80 / 0.96 | 30.20 / 16.74 / 0.96 | 35.14 / 19.81 / 0.98 |

The planned size is the size measured at two SC-QAM channels. It is 47%
above the first estimate of about 50,000 cells, which was low: every channel
count from 2 to 6 synthesized above it (`runs/scqam_channels.rst`). The
locked bound on the planned cell count is 100,000 for `aquarius_duc` and
160,000 for `aquarius_duc4`.

## Hand-off views

`make views` builds the hand-off views of `aquarius_duc` into
`build/views`, and `make views TOP=aquarius_duc4` those of the derivative
into `build/aquarius_duc4/views`; both are part of `make signoff`, and each
fails if its LEF abstract differs from release 1.1's pin table in size,
pins or pin shapes (for the derivative, with its longer outline and the
east pins moved with the east edge). Every file of the derivative carries
its own name, so both configurations can sit in one library:

| View | Files |
|---|---|
| layout | `TOP.gds` |
| abstract | `TOP.lef` |
| timing models, one session a corner | `TOP_ss.lib`, `TOP_tt.lib`, `TOP_ff.lib` |
| routed netlist | `TOP.v` |
| parasitics | `TOP.spef` |
| constraints per mode | `TOP.func.sdc`, `TOP.shift.sdc` |

`TOP` is `aquarius_duc` or `aquarius_duc4`. The constraints are written
from the routed session with every reference resolved, as plain SDC. Their
port delays count from the clock arrival at a named clock pin
(`-reference_pin`) whose arrival lies within a few picoseconds of the mean
of all registers; the asynchronous `rst_n` counts from the clock source.
Each build of the views ends by timing each file alone at SS and FF from the
views and the kit's Liberty, without any warning and within 1 ps of the
routed slacks. The integration notes (`doc/integration.rst`, Views) say
what the chip sees of each configuration: the same two edges, the
derivative's length and power, and what firmware reads in `BUILD`.

## Open items and limits

Nothing is open. The idle-channel power bound of the derivative was missed
after the first change (+6.4%, release run f10) and the second (+3.26%,
run i1) and met after the third (`runs/idle_power.rst`).

These limits stand:

- The derivative's mutant draw leaves four survivors (27 of 30 and 19 of
  20 caught), which change only state that never reaches a port: one of
  them (a rounding comparison) was checked on all 2^20 values, the other
  three rest on reading the RTL and on bench runs with controls that fail
  (`runs/bench_duc4.rst`, `runs/mutants_2_0.rst`).
- The fold's proof fails on a bad input (all-layer revision 1) only by
  giving no answer, not a counterexample: the two designs differ in a
  register read that lies more than 260 cycles after reset
  (`runs/fold_2_0.rst`). The bench shows the difference.
- Release 1.3's 176 hold buffers on the coefficient chain were traced to
  the clock tree: the spare registers, as extra sinks, split its upper
  levels so that two neighbouring stages share only its top (design review
  R65). Release 2.0's layouts have none there, but the tree still leaves
  the skew between neighbouring stage gates to chance. Tapping those gates
  by arrival, as the SRAM gates are, was not tried.
- The derivative's clip chain has a longest step of 95.4 um (release run
  f17; 93.0 um in release 2.0), under the rule of 100 um only because the transport placement moves
  the chain's head toward its sink when an even step would exceed 93 um;
  its stage count is fixed by the interface, so a longer west end must keep
  it under the rule.
- `rst_n` is timed as an asynchronous input, its input delay counted from
  the clock source (design review W1). Counted from the tree's mean
  arrival, as port budgets are, its bound failed on the derivative's
  longer tree (record run s10).
- The route-stage repair frees `scan_en` in the functional mode and keeps
  20% of each slew limit in hand, because the `scan_en` tree, which case
  analysis hid from the flow's checks in both modes before release 2.1,
  broke the slew limit at 29 pins of the derivative in run s10 and at 71
  pins of the two-channel block in run s14. The shift mode times it from
  release 2.1 on.
- Release 2.1's release run f17 passed both sign-offs, and its floorplan
  check and two hand mutants failed for causes outside the design (a search
  depth of the check, and two mutants that the revision change had made
  equivalent). After the mends, those steps passed on f17's layouts in run
  f17b; the whole `make signoff` was not run again from a fresh clone of
  the final commit.
- The interface's event timing table was measured in short simulations of
  the RTL outside the bench, on the two-channel build, and one of its rows
  was read from the RTL alone; the model refuses several of the cases that
  the interface now states (a word in a stop's end slot, two `CTRL` writes
  before one boundary other than a stop and an enable, `PD_APPLY` writes
  that meet), so no vector set covers them (`runs/release_2_1.rst`).
- The route repair takes clock inverters for some data nets, one of them on
  a scan link of the derivative; the floorplan check follows them since
  run s15.
- The tie check reads only the one example name that each of the router's
  warnings gives; the stages' database check covers the rest, but an own
  tie with one load and a long wire is caught only if it pushes a
  warning's count over the spare ties.
- The ECO stage is parameterized for either configuration, but with no
  ECO in `eco/` only its guards were run.
- Scan patterns are made for each configuration; the derivative's chains
  are longer.
- 5.24 mW of release 1.2's saving rests on the 128x64 SRAM's Liberty, which
  charges the clock pin on every edge whatever the chip enable does
  (`runs/power_recovery.rst`).
- The configuration parser's registers and the equalizer's tap request
  data stay on the free clock. Of the idle-channel power, the derivative's
  greater length still costs about 0.2 mW of repair buffers on the input
  word's lines (`runs/idle_power.rst`).
- The idle-channel changes were shown to keep the function by the benches
  and the hand mutants, not by a proof of the RTL before against the RTL
  after, since the held registers differ from the old ones in cycles that
  no output uses.
- The sign-off leaves some things unjudged, as its notes say: DRC ran on a
  sample of windows and does not judge the markers of 14 stock rules; LVS
  traces metal and vias only and takes the SRAMs as black boxes; SRAM timing,
  power and IR drop rest on typical-only views and are estimates; IR drop is
  fed over the M9 pins, not the chip's bumps; the `rtl` comparison rests on
  random cycles for part of its compare points and on the equivalence
  checker's proofs for the registers that synthesis folds (`[[retimed]]`);
  activity for power comes from a run without cell delays, so glitch power
  is left out.
- Mutant 99 of `aquarius_duc` (the reset value of the capture arm
  countdown) survives: no port can show it (`runs/config_cases.rst`,
  `runs/mutants_2_0.rst`).
- The clock-gate check (every gate must close in a run and never pass an
  edge with its enable and `scan_en` low) runs in the RTL bench only.
- Only the chains listed in the flow's settings (the clip flag, the
  coefficient words and their load strobe) are placed and checked for the
  transport spacing.
- In a gate-level run only the first vector set of each run starts from the
  sign-off's random or all-ones state; the sets after it start from a full
  reset after the set before.
- The configuration credit rule of the interface is safe rather than exact,
  and was run on the `read_credit` sequence, not proved for every sequence.
- The clip count's reads are exact only where a read's cycle is fixed: the
  model refuses a vector set whose count could differ across the window of
  a read that waits or follows a tap or capture word.

## Building and testing

The project needs the `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, together with Verilator, OpenROAD, KLayout, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, for each configuration side by side, the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through placement with
its own failure checks and the floorplan check (spares, rows and pin places
included), the equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF, and the project's SLVT, predistorter and
transport spacing checks; then the bad-input cases of those checks, of the
floorplan, abstract and tie checks, and the dry-run check of every make
target. Through `.ci/run` on a fresh clone of commit ac4d43c (release 2.1's
documents, its design at all-layer revision 2 and its record) with an empty
HOME and a bare PATH (so that the system's Python 3.13 ran the checks) it
passed 12 of 12 steps in 541 s of `make ci` (542 s in all) with nothing else
on the machine (run ci6). Before the revision change it passed on f17c2fd
in 477 s (ci5) and on a14be52 in 523 s beside the record run s18 (ci4).

`make signoff` builds both configurations from the RTL to GDS and their
hand-off views, one after the other, runs the sign-off command on
`signoff/aquarius_duc.toml` and then on `signoff/aquarius_duc4.toml` (two
runs side by side ran out of memory in run f7), the own checks on both
layouts and on their bad inputs, the hand mutants of `CLIP` and `BUILD`
of the idle-channel enables and of the stop and enable mend (`tests/mutants`), the derivative's
idle-channel power (`make idle-power`)
and the proof of release 1.4's fold (`make fold-proof`, which takes release
1.4's sources from commit 185d0a3 of the repository's history). `make
signoff SIGNOFF_ARGS=--release` applies the release bars. `make <target>`
builds `aquarius_duc` in `build/`, and `make <target> TOP=aquarius_duc4`
the derivative in `build/aquarius_duc4`. Other targets: `make synth`, `make
place`, `make final`, `make views`, `make own-checks`, `make
hand-mutants`, `make idle-power`, `make fold-proof`. A dry run (`make -n`)
of any target starts nothing. The reference model regenerates the vector
sets with `python3 model/scenarios.py` (two channels, `tests/cases`) and
`python3 model/scenarios.py --channels 4 --out tests/cases/duc4`.
`eco/README.rst` says how the next metal-only ECO is written and built on
either configuration.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `aquarius_duc4.sv` is the derivative's top |
| `model/` | bit-exact, cycle-timed reference model and the scenario builder |
| `tb/` | self-checking testbench of both configurations and simulation models of the macros and the clock gate |
| `tests/cases/` | test vectors (`duc4/` for the derivative) and the own checks' bad-input cases |
| `tests/mutants/` | hand mutants of `CLIP`, `BUILD` and the idle-channel enables |
| `designs/` | the derivative's design description |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, spares, scan, placement, clone, clock tree, routing, GDS, view, size-table, ECO and record scripts, and the derivative's settings |
| `checks/` | the project's own checks and the CI script |
| `eco/` | how the next metal-only ECO is written |
| `signoff/` | sign-off configurations of both configurations and locked limits |
| `runs/` | runs table and run records |
| `tools/` | tool-specific make include, synthesis scripts, log checks, versions |
