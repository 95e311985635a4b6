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

The picture shows the routed strip of release 1.1 (420 x 84 um core, wires
on M5 to M7),
with the two 128x64 SRAMs of the SC-QAM engine left of centre and the four
upright 256x128 capture SRAMs at right.

**Status: release 1.2 in progress; release 1.1 is the last signed off.**
Release 1.2 keeps release 1.1's function, outline and pins and is rebuilt
from the RTL for lower power (target: at most 67.7 mW on the workload run at
TT, against 79.7 mW for release 1.1). Its first step is done: release 1.1,
which was built as a functional ECO on release 1.0's routed database, is
folded into the source tree. Its RTL, model, scenario builder, model tests,
bench runs and the 26 vector sets are now the tree's own, `make ci` and
`make signoff` build and judge this one design, and the ECO stage stays in
`flow/` and the `Makefile` for the next ECO (`eco/README.rst`). Until the
release 1.2 layout is built and judged, the figures below are those of
releases 1.0 and 1.1.

## Releases

Tags do not come with the repository, so each release is named by commits.
A release is rebuilt by checking out the commit of its files and running
its command from the project's root.

| Release | Files (commit) | Record (commit) | Verdict | Rebuild |
|---|---|---|---|---|
| 1.0 | c527114 | 90b18f8 | SIGNOFF PASS, 29 passed, under the release bars (run f3; again in run f4) | `git checkout c527114 && make signoff SIGNOFF_ARGS=--release` |
| 1.1 | f1251d7 | a30ddad | SIGNOFF PASS, 31 passed, under the release bars, configuration `aquarius_duc_eco` (run f4) | `git checkout f1251d7 && make signoff SIGNOFF_ARGS=--release` (release 1.1 is built in `build/eco`, beside release 1.0 in `build/pnr`) |
| 1.2 | -- | -- | not yet built | -- |

Release 1.0's RTL was frozen at commit 66788dc and changed twice after
freeze, keeping the outline, at b43a39c and c29b28b
(`doc/design_review.rst`). The die is 422.172 x 86.400 um and the core
420.012 x 84.240 um in every release.

## Targets and results

Figures come from the runs named, recorded in `runs/`. "1.0" is release 1.0's
layout, signed off in run f3 (commit c527114) and again, unchanged, in the
release run f4. "1.1" is the ECO layout, from the release run f4:
`make signoff SIGNOFF_ARGS=--release` on a fresh clone of commit
f1251d7, which built both layouts from the RTL and ran the sign-off
command on both configurations (`runs/signoff.rst`).

| Target | Required | 1.0 | 1.1 | Run |
|---|---|---|---|---|
| DAC output and answers bit-exact against the model | every cycle | 12 of 12 bench runs (22 vector sets) on the RTL, the synthesized and the routed netlist | 12 of 12 bench runs (26 vector sets, every set closing with a `CLIP_COUNT` read) on the patched RTL, its synthesized netlist and the ECO netlist | f4: bench and gatesim |
| Workload throughput (`dac_samples_per_cycle`) | 1.0 | 1.0 | 1.0 | f4 |
| SC-QAM latency, due cycle to DAC | equal to the model (138) | 138 in all 45 windows | 138 in all 45 windows | f4 bench (`latency`, `early_start`, `scqam_rules`, `restart_fed`) |
| OFDMA latency, due cycle to DAC | equal to the model (59) | 59 in all 16 windows | 59 in all 16 windows | f4 bench |
| Predistorter, input register to DAC port register | at most 12 cycles | 12 | 12 | `checks/pd_latency.py`, f4 |
| Setup at SS, `func`, 813.8 ps | met | +25.8 ps | +25.8 ps | f4 |
| Setup at SS, `shift`, 5 ns | met | +2,617.0 ps | +2,616.7 ps | f4 |
| Hold at FF, both modes | met | +6.5 ps | +6.5 ps | f4 |
| Port budgets and register-to-port skew | sign-off bars | met, port skew 9.6 ps | met, port skew 10.0 ps | f4 |
| Clock skew and insertion, SRAM pins included | SRAM pins within 5% of the period | skew 23.2 ps, SRAM pins +13.2 to +17.8 ps | skew 23.3 ps, SRAM pins +12.9 to +17.5 ps; the new flops' clock pins 28 to 46 ps slew | `checks/clock_tree.tcl`, f4 |
| SLVT share | at most 28% | 9.53% | 10.01% | `checks/vt_share.py`, f4 |
| Static IR drop | at most 3% per rail | 1.22% | 1.22% | f4 |
| Power, workload run at TT | estimate | 79.6 mW | 79.7 mW | f4 |
| Signal layers | M1 to M7, M8 and M9 supply | signals on M2 to M7 | signals on M2 to M7 | floorplan check, f4 |
| Outline | 5:1, frozen; die at most 36,476 um2 | 420.0 x 84.2 um core, die 36,476 um2 | the same, kept by the ECO | floorplan check, `goals` and `frozen`, f4 |
| Scan | 12 chains within 5%, all flops | 1,364 to 1,365 | 1,364 to 1,384, every scan flop on a chain, shift simulated | `checks/scan_shift.sh`, f4 |
| Reset outputs | known from edge 3 | known and as specified | known and as specified | `checks/reset_xprop.sh`, f4 |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | f4 |
| Equivalence of the netlists | proved | routed = synthesized (`equiv`) and = RTL (`rtl`) | ECO netlist = patched RTL resynthesized (`equiv`) and = patched RTL (`rtl`); routed ECO netlist = netlist of the edit | f4, `make eco-equivalence` |
| Line and branch coverage | 90% | 99.83% and 99.52% | 99.83% and 99.53% of the patched RTL | f4 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20, and 14 of 14 hand mutants of the new logic | f4 |
| ECO: release cells moved or resized | 0 (ECO goal) | -- | 0 and 0 | `frozen`, `goals`, f4 |
| ECO: cells added, removed; nets rerouted | at most 800, 500; 3,900 (ECO goals) | -- | 676 and 310; 1,713 | `frozen`, `goals`, f4 |
| ECO: the predistorter's 12 stages and every latency kept | unchanged | -- | kept: the clip flag is registered beside the DAC port register and crosses in three transport stages, 86 um apart | f4, `runs/eco_clip_count.rst` |
| Cells | about 50,000 (first estimate, not a target) | 73,559 synthesized, 82,678 placed | 73,584 synthesized from the patched RTL; 83,044 placed in the ECO layout | f4 |

The planned size is the size measured at two SC-QAM channels. It is 47%
above the first estimate of about 50,000 cells, which was low: every channel
count from 2 to 6 synthesized above it (`runs/scqam_channels.rst`). The
locked bound on the planned cell count is 100,000.

## Hand-off views

`make views` builds the hand-off views of the tree's routed database into
`build/views`; it is part of `make signoff`. Release 1.1's views were built
from its ECO database at commit f1251d7 (`make eco-views`). The views are:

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
named register clock pin (`-reference_pin`), whose arrival lies within a few
picoseconds of the mean of all registers. Each build of the views ends by timing
each file alone at SS and FF from the views and the kit's Liberty, without
any warning and within 1 ps of the routed slacks. The integration notes
(`doc/integration.rst`, Views) give the pin, its arrival and the slacks.

## Open items and limits

Nothing is open under the release bars. These limits stand:

- The sign-off leaves some things unjudged, as its notes say: DRC ran on 78
  of 387 windows and does not judge 49,101 markers of 13 stock rules; LVS
  traces metal and vias only and takes the SRAMs as black boxes; SRAM timing,
  power and IR drop rest on typical-only views and are estimates; IR drop is
  fed over the M9 pins, not the chip's bumps; the `rtl` comparison rests on
  20,000 random cycles for 1,801 of 51,003 compare points; activity for
  power comes from a run without cell delays.
- The `rtl` comparison also rests on the equivalence checker's proofs for
  the mixer, composite interpolator and predistorter registers, which
  synthesis folds (`signoff/aquarius_duc.toml`, `[[retimed]]`).
- The ECO's own equivalence run proves the routed ECO netlist equal to the
  netlist of the edit; that the edit changes only the listed registers rests
  on the sign-off's `equiv` and `rtl` checks of the ECO netlist against the
  patched RTL, not on a proof against release 1.0's netlist.
- The clip count's new logic was checked by 14 hand mutants, all caught
  (`runs/eco_clip_count.rst`); the sign-off's own draw of mutants is over the
  whole design.
- Mutant 96 survives in both releases: the reset value of the capture arm
  countdown. No port
  can show it. The countdown only decides when `armed` is cleared, which
  changes nothing while `armed` is 0, and `armed` is 0 from reset until an
  arm executes, at the same edge that loads the countdown. Every bench run
  passes with the value set to 1, 8 and 15, including an arm at count 10
  after a reset (`runs/config_cases.rst`).
- The clock-gate check (every gate must close in a run and never pass an
  edge with its enable and `scan_en` low) runs in the RTL bench only. The
  sign-off's gate-level runs simulate the gate cell from Liberty and carry no
  such check. It is judged over a whole run, not per vector set.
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
- The three cases that release 1.0 had not run now run on its RTL and pass
  (`runs/missing_cases.rst`): a cutting read header cannot meet a full
  configuration FIFO, because a kept write always leaves room, so the set
  `cut_full` covers the nearest cases; `release_hold` holds a word over the
  release of the reset; `reset_answer` takes answer words at the edges of
  a reset, and the word offered at edge 3 is taken, as the documents now
  state. None needed an RTL fix.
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
early sign-off on the placed DEF, and the project's SLVT and predistorter
checks.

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
