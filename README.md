# Aquarius-DUC

Aquarius-DUC is the upstream transmit datapath of a DOCSIS 3.1 cable modem
chip: an SC-QAM and OFDMA channelizer with a memory-polynomial digital
predistorter. It takes symbols, samples and configuration packets on one
valid/ready stream and delivers one 14-bit sample per clock to the DAC at
1228.8 MS/s, covering the 5 to 204 MHz high-split band. A capture buffer
records the transmitted and the feedback samples for firmware to fit the
predistorter. The block is one flat level, `aquarius_duc`, in ASAP7, with two
SC-QAM channels, two OFDMA channels and six SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the routed strip of release 1.2 (420 x 84 um core, wires
on M5 to M7), with the two 128x64 SRAMs of the SC-QAM engine left of centre
and the four upright 256x128 capture SRAMs at right.

**Status: Release 1.2, signed off.** Release 1.2 keeps release 1.1's
function, outline and pins, and is rebuilt from the RTL for lower power: 21
clock gates stop the clocks of registers and SRAMs in the cycles in which
they hold (`runs/power_recovery.rst`, specification Clock, test and power).
On the workload run at TT it takes 64.8 mW against release 1.1's 79.7 mW,
18.7% less, under the goal of 67.7 mW. 5.2 mW of the saving rests on the
128x64 SRAM's Liberty, which charges the clock pin on every edge (see the
open items). `make signoff SIGNOFF_ARGS=--release` on a fresh clone of commit
22ed37e built the design from the RTL and gave SIGNOFF PASS under the release
bars with the power goal, and the project's own checks passed (run f5,
`runs/signoff.rst`). The design files of release 1.2 are those of commit
22ed37e. The commits after it change documents and the ECO stage's path
report, which `make signoff` does not run. Release 1.1, which
was built as a functional ECO on release 1.0's routed database, is folded
into the source tree, and the ECO stage stays in `flow/` for the next ECO
(`eco/README.rst`).

## Releases

Tags do not come with the repository, so each release is named by commits.
A release is rebuilt by checking out the commit of its files and running
its command from the project's root.

| Release | Files (commit) | Record (commit) | Verdict | Rebuild |
|---|---|---|---|---|
| 1.0 | c527114 | 90b18f8 | SIGNOFF PASS, 29 passed, under the release bars (run f3; again in run f4) | `git checkout c527114 && make signoff SIGNOFF_ARGS=--release` |
| 1.1 | f1251d7 | a30ddad | SIGNOFF PASS, 31 passed, under the release bars, configuration `aquarius_duc_eco` (run f4) | `git checkout f1251d7 && make signoff SIGNOFF_ARGS=--release` (release 1.1 is built in `build/eco`, beside release 1.0 in `build/pnr`) |
| 1.2 | 22ed37e | e6868ae | SIGNOFF PASS, 29 passed with the power goal and the record, under the release bars (run f5) | `git checkout 22ed37e && make signoff SIGNOFF_ARGS=--release` |

Release 1.0's RTL was frozen at commit 66788dc and changed twice after
freeze, keeping the outline, at b43a39c and c29b28b
(`doc/design_review.rst`). Release 1.2 changes it for power at b4c2d5a
(the clock gates, each with its reason from the power breakdown in
`runs/power_recovery.rst`) and 6dcd83f (plain registers for two gated
arrays). The die is 422.172 x 86.400 um and the core 420.012 x 84.240 um in
every release, and the LEF abstracts of releases 1.0, 1.1 and 1.2 have the
same size, pins and pin shapes.

## Targets and results

Figures come from the runs named, recorded in `runs/`. "1.1" is release
1.1's ECO layout from the release run f4 (commit f1251d7). "1.2" is release
1.2's layout from the release run f5 (a fresh clone of commit 22ed37e), which
is the layout of run s7 rebuilt; both runs gave the same figures.

| Target | Required | 1.1 | 1.2 | Run |
|---|---|---|---|---|
| DAC output and answers bit-exact against the model | every cycle | 12 of 12 bench runs (26 vector sets) on the patched RTL, its synthesized netlist and the ECO netlist | 12 of 12 bench runs (26 vector sets) on the RTL, the synthesized and the routed netlist | f5: bench and gatesim (24 of 24) |
| Workload throughput (`dac_samples_per_cycle`) | 1.0 | 1.0 | 1.0 | f5 |
| SC-QAM latency, due cycle to DAC | equal to the model (138) | 138 in all 45 windows | 138 in all 45 windows | f5 bench |
| OFDMA latency, due cycle to DAC | equal to the model (59) | 59 in all 16 windows | 59 in all 16 windows | f5 bench |
| Predistorter, input register to DAC port register | at most 12 cycles | 12 | 12 | `checks/pd_latency.py`, f5 |
| Power, workload run at TT | at most 67.7 mW (goal of release 1.2) | 79.7 mW | 64.8 mW | f5 (`goals`) |
| Setup at SS, `func`, 813.8 ps | met | +25.8 ps | +24.8 ps | f5 |
| Setup at SS, `shift`, 5 ns | met | +2,616.7 ps | +2,601.3 ps | f5 |
| Hold at FF, both modes | met | +6.5 ps | +6.7 ps | f5 |
| Port budgets and register-to-port skew | sign-off bars | met, port skew 10.0 ps | met, port skew 8.4 ps | f5 |
| Clock skew and insertion, SRAM pins included | SRAM pins within 5% of the period | skew 23.3 ps, SRAM pins +12.9 to +17.5 ps | skew 26.5 ps, SRAM pins +17.8 to +22.7 ps at SS (the two 128x64 behind their own gates) | `checks/clock_tree.tcl`, f5 |
| Transport stages of crossing chains | a stage per 100 um along the strip | clip flag 86.7 um; coefficient words 328.8 um (not met, R43) | clip flag 87.4 um, coefficient words 82.0 um, load strobe 63.9 um | `checks/transport_spacing.py`, f5 |
| SLVT share | at most 28% | 10.01% | 10.81% | `checks/vt_share.py`, f5 |
| Static IR drop | at most 3% per rail | 1.22% | 0.84% | f5 |
| Signal layers | M1 to M7, M8 and M9 supply | signals on M2 to M7 | signals on M2 to M7 | floorplan check, f5 |
| Outline and abstract | 5:1, frozen; die at most 36,476 um2; release 1.0's pins | 420.0 x 84.2 um core, die 36,476 um2, release 1.0's pins | the same; the LEF abstract's size, pins and pin shapes equal to release 1.1's | floorplan check, `goals`, `make check-abstract`, f5 |
| Scan | 12 chains within 5%, all flops | 1,364 to 1,384 | 1,366 each, every scan flop on a chain, shift simulated | `checks/scan_shift.sh`, f5 |
| Reset outputs | known from edge 3 | known and as specified | known and as specified | `checks/reset_xprop.sh`, f5 |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | f5 |
| Equivalence of the netlists | proved | ECO netlist = patched RTL resynthesized (`equiv`) and = patched RTL (`rtl`) | routed = synthesized (`equiv`) and = RTL (`rtl`) | f5 |
| Line and branch coverage | 90% | 99.83% and 99.53% | 99.84% and 99.18% | f5 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | f5 |
| Cells | about 50,000 (first estimate, not a target) | 73,584 synthesized; 83,044 placed | 73,450 synthesized; 83,194 placed, 30 clock gates | f5 |

Power by group (mW) on the workload run at TT, from the sign-off's power
step (`flow/power_breakdown.py`). "1.2 flow, before" is release 1.1's RTL
rebuilt by release 1.2's flow (run b1), against which each fix was measured.

| Group | 1.1 (f4) | 1.2 flow, before (b1) | 1.2 (f5) |
|---|---|---|---|
| total (`power_mw`) | 79.69 | 79.39 | 64.77 |
| clock tree | 10.58 | 10.06 | 7.28 |
| registers | 30.24 | 30.18 | 23.79 |
| logic | 16.99 | 17.27 | 17.06 |
| SRAMs (with the fixed 14.40 of the specification) | 21.89 | 21.89 | 16.65 |
| internal / switching / leakage | 44.94 / 19.40 / 0.96 | 44.61 / 19.43 / 0.95 | 31.81 / 17.58 / 0.97 |

The planned size is the size measured at two SC-QAM channels. It is 47%
above the first estimate of about 50,000 cells, which was low: every channel
count from 2 to 6 synthesized above it (`runs/scqam_channels.rst`). The
locked bound on the planned cell count is 100,000.

## Hand-off views

`make views` builds the hand-off views of the tree's routed database into
`build/views`; it is part of `make signoff`, and it fails if the LEF
abstract differs from release 1.1's in size, pins or pin shapes. The views
are:

| View | Files |
|---|---|
| layout | `aquarius_duc.gds` |
| abstract | `aquarius_duc.lef` |
| timing models, one session a corner | `aquarius_duc_ss.lib`, `aquarius_duc_tt.lib`, `aquarius_duc_ff.lib` |
| routed netlist | `aquarius_duc.v` |
| parasitics | `aquarius_duc.spef` |
| constraints per mode | `aquarius_duc.func.sdc`, `aquarius_duc.shift.sdc` |

The constraints are written from the routed session with every reference
resolved, as plain SDC. Their port delays count from the clock arrival at a
named clock pin (`-reference_pin`) whose arrival lies within a few
picoseconds of the mean of all registers. Each build of the views ends by
timing each file alone at SS and FF from the views and the kit's Liberty,
without any warning and within 1 ps of the routed slacks. The integration
notes (`doc/integration.rst`, Views) say what changed for the chip in
release 1.2: nothing at the pins, new timing models, less supply current.

## Open items and limits

Nothing is open under the release bars. These limits stand:

- 5.24 mW of release 1.2's saving rests on the 128x64 SRAM's Liberty, which
  charges the clock pin on every edge whatever the chip enable does. A
  compiled SRAM gates its clock on chip enable inside; on such a model
  release 1.1 would read about 74.2 mW and release 1.2 the same 64.8 mW, a
  saving of 12.7%, under the 15% asked (`runs/power_recovery.rst`).
- The fixes were judged together on the routed layout, not one by one at
  placement; each item's saving is read from the per-instance power of
  runs b1 and s7.
- The mixer's settings transport and frame delay line, the configuration
  parser's registers and the equalizer's tap request data stay on the free
  clock (about 0.5 mW).
- The sign-off leaves some things unjudged, as its notes say: DRC ran on 78
  of 387 windows and does not judge 49,292 markers of 14 stock rules; LVS
  traces metal and vias only and takes the SRAMs as black boxes; SRAM timing,
  power and IR drop rest on typical-only views and are estimates; IR drop is
  fed over the M9 pins, not the chip's bumps; the `rtl` comparison rests on
  20,000 random cycles for 1,804 of 51,065 compare points; activity for
  power comes from a run without cell delays, so glitch power is left out.
- The `rtl` comparison also rests on the equivalence checker's proofs for
  the mixer, composite interpolator and predistorter registers, which
  synthesis folds (`signoff/aquarius_duc.toml`, `[[retimed]]`).
- Mutant 99 (96 in releases 1.0 and 1.1) survives: the reset value of the
  capture arm countdown. No port can show it. The countdown only decides
  when `armed` is cleared, which changes nothing while `armed` is 0, and
  `armed` is 0 from reset until an arm executes, at the same edge that loads
  the countdown. Every bench run passes with the value set to 1, 8 and 15,
  including an arm at count 10 after a reset (`runs/config_cases.rst`).
  Mutant 98 (the condition of the tap RAM's write data stuck at 1) was set
  aside by the sign-off's rule, since it changes only a RAM's idle pins.
- The clock-gate check (every gate must close in a run and never pass an
  edge with its enable and `scan_en` low) runs in the RTL bench only. The
  sign-off's gate-level runs simulate the gate cell from Liberty and carry no
  such check, and the flow sizes the gate cells (`ICGx2` in the RTL) for
  the tree. It is judged over a whole run, not per vector set.
- The clock stage feeds each SRAM's gate from the net that feeds its nearest
  leaf buffer, which is not always the same depth of the tree, and nothing
  aims its arrival at the registers' mean (+17.8 and +22.6 ps at SS in f5,
  40.7 ps allowed; -36.4 ps in run a2).
- Only the chains listed in the flow's settings (the clip flag, the
  coefficient words and their load strobe) are placed and checked for the
  transport spacing. In releases 1.0 and 1.1 the coefficient words took
  their first step of 329 um in one cycle (design review R43).
- A dry run of a stage target (`make -n`) can stamp the stage without
  building it, since the stage's recipe calls make again.
- In a gate-level run only the first vector set of each run starts from the
  sign-off's random or all-ones state; the sets after it start from a full
  reset after the set before.
- The configuration credit rule of the interface is safe rather than exact,
  and was run on the `read_credit` sequence, not proved for every sequence.
- Known behaviours that the documents state and the bench covers: a channel
  started from disabled reads nothing before its start slot, so a word
  numbered for an earlier slot mutes the new run (`restart_edges`); a word
  accepted in the execution cycle of a restart that finds the FIFO full is
  dropped without a mute.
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

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, then the flow through placement with its own failure checks and the
floorplan check, the equivalence of the placed netlist with the RTL, the
early sign-off on the placed DEF, and the project's SLVT, predistorter and
transport spacing checks, and the bad-input cases of those checks and of the
abstract check.
Through `.ci/run` on a fresh clone with an empty HOME it passed 6 of 6
steps: on commit 22ed37e in 663 s of `make ci`, while the release run f5
shared the machine, and on commit a21f820 in 681 s (11.4 minutes in all).

`make signoff` builds the tree's design from the RTL to GDS and its hand-off
views, and runs the sign-off command (`signoff/aquarius_duc.toml`) and the
own checks on the layout; `make signoff SIGNOFF_ARGS=--release` applies the
release bars. Other targets: `make synth`, `make place`, `make final`,
`make views`, `make own-checks`. The reference model regenerates the test
vectors with `python3 model/scenarios.py`. The ECO targets (`make eco`,
`make eco-final` and the rest) build an ECO on the tree's routed database
from the patches in `eco/`, and are not part of the default targets.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact, cycle-timed reference model and the scenario builder |
| `tb/` | self-checking testbench and simulation models of the macros and the clock gate |
| `tests/cases/` | test vectors and the own checks' bad-input cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clone, clock tree, routing, GDS, view, size-table and ECO scripts |
| `checks/` | the project's own checks and the CI script |
| `eco/` | how to build the next ECO on the routed database (release 1.1's patches are folded into the tree) |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | runs table and run records |
| `tools/` | tool-specific make include, synthesis scripts, versions |
