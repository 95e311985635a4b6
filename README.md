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

The picture shows the routed strip of release 1.4, which is release 1.3's
layout with its metal-only ECO (420 x 84 um core, wires on M5 to M7), with
the two 128x64 SRAMs of the SC-QAM engine left of centre and the four
upright 256x128 capture SRAMs at right.

**Status: Releases 1.3 and 1.4, signed off.** Release 1.3 is release 1.2's
RTL rebuilt with 80 groups of spare cells designed into the floorplan
(specification, Floorplan, Spare cells): 1,360 cells, 1.3% of the cell area,
every register within 21.1 um of a group. Release 1.4 is a metal-only ECO
on release 1.3's routed database that adds `CLIP` in bit 6 of `FLAGS` and
the metal revision 1 in `BUILD[11:8]` with 10 spares: no cell is added,
removed, moved or resized, fill included, and only M1 to M7 and V1 to V6
change (`runs/release_1_3.rst`, `runs/release_1_4.rst`).
The release run f9, `make signoff SIGNOFF_ARGS=--release` on a fresh clone
of commit 185d0a3, built release 1.3 from the RTL and release 1.4 by its ECO
stage and judged the two configurations one after the other, in 58 minutes
with nothing else on the machine: SIGNOFF PASS for release 1.3 (29 passed,
the power goal and the record included) and for release 1.4 (30 passed, the
power goal, the record, the `[frozen]` table and the ECO's cell and net
goals included). The own checks passed on both layouts and all 13 hand
mutants of the new logic were caught. The figures were recorded by runs s8
and s9 (`runs/signoff.rst`). The earlier release runs f7 (release 1.3
passed; release 1.4's run killed for memory beside it) and f8 (release 1.4
alone, cut off by the machine's shutdown) are in the runs table. The design
files of both releases are those of commit b611cb1; 221196c adds the record,
and 185d0a3 makes `make signoff` run the two configurations one after the
other. The commits after it change documents only.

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

Release 1.0's RTL was frozen at commit 66788dc and changed twice after
freeze, keeping the outline, at b43a39c and c29b28b
(`doc/design_review.rst`). Release 1.2 changes it for power at b4c2d5a
(the clock gates, each with its reason from the power breakdown in
`runs/power_recovery.rst`) and 6dcd83f (plain registers for two gated
arrays). Release 1.3 keeps release 1.2's RTL, and release 1.4's RTL change
is a patch in `eco/` applied to a copy. The die is 422.172 x 86.400 um and
the core 420.012 x 84.240 um in every release, and the LEF abstracts of all
five releases have the same size, pins and pin shapes.

## Targets and results

Figures come from the runs named, recorded in `runs/`. "1.2" is release
1.2's layout from the release run f5 (commit 22ed37e). "1.3" and "1.4" are
the layouts of the release runs f6 and f7 (commits b611cb1 and 221196c),
which came out byte for byte equal, with the figures of their record runs s8
and s9, which the release run f9 (commit 185d0a3) gave again; release 1.3's routed DEF and netlist are those of run q6, on which
the ECO patch was written.

| Target | Required | 1.2 | 1.3 | 1.4 | Run |
|---|---|---|---|---|---|
| DAC output and answers bit-exact against the model | every cycle | 12 of 12 bench runs (26 vector sets) on the RTL, the synthesized and the routed netlist | the same | 12 of 12 bench runs (27 vector sets, `clip_flag` new) on the patched RTL, its synthesized netlist and the ECO netlist | s8, s9, f9: bench and gatesim (24 of 24) |
| Workload throughput (`dac_samples_per_cycle`) | 1.0 | 1.0 | 1.0 | 1.0 | s8, s9 |
| SC-QAM latency, due cycle to DAC | equal to the model (138) | 138 in all 45 windows | 138 | 138 | bench |
| OFDMA latency, due cycle to DAC | equal to the model (59) | 59 in all 16 windows | 59 | 59 | bench |
| Predistorter, input register to DAC port register | at most 12 cycles | 12 | 12 | 12 | `checks/pd_latency.py`, f6 |
| Power, workload run at TT | at most 67.7 mW (goal of release 1.2) | 64.8 mW | 65.4 mW | 65.4 mW | s8, s9 (`goals`) |
| Setup at SS, `func`, 813.8 ps | met | +24.8 ps | +23.0 ps | +23.0 ps | s8, s9 |
| Setup at SS, `shift`, 5 ns | met | +2,601.3 ps | +2,596.5 ps | +2,596.6 ps | s8, s9 |
| Hold at FF, both modes | met | +6.7 ps | +6.2 ps | +6.2 ps | s8, s9 |
| Port budgets and register-to-port skew | sign-off bars | met, port skew 8.4 ps | met, 11.3 ps | met, 11.3 ps | s8, s9 |
| Clock skew and insertion, SRAM pins included | SRAM pins within 5% of the period (40.7 ps) | SRAM pins +17.8 to +22.7 ps at SS | register skew 31.9 ps; SRAM pins +5.4 to +9.0 ps at SS, the 128x64 gates tapped by arrival | the same (no clock net touched) | `checks/clock_tree.tcl`, f6 |
| Transport stages of crossing chains | a stage per 100 um along the strip | 87.4, 82.0, 63.9 um | 87.4, 85.5, 64.6 um | the same | `checks/transport_spacing.py`, f6 |
| Spare cells | groups of the specification's kinds within about 30 um of every register, 1 to 2% of the cell area | none | 80 groups, 1,360 cells, 175 um2 (1.3%); every register within 21.1 um (Manhattan) | 10 spares of groups 22 to 24 in use | floorplan check, f6 |
| Metal-only ECO | no cell added, removed, moved or resized; base layers, fill, pins and M8, M9, V7, V8 unchanged | -- | -- | 0, 0, 0, 0; 25 nets rerouted (at most 48); M1 to M7 and V1 to V6 re-made | s9 (`frozen`, `goals`), `make eco-layers` |
| SLVT share | at most 28% | 10.81% | 9.16% | 9.16% | `checks/vt_share.py`, f6 |
| Static IR drop | at most 3% per rail | 0.84% | 1.05% | 1.05% | s8, s9 |
| Signal layers | M1 to M7, M8 and M9 supply | signals on M2 to M7 | the same | the same | floorplan check, f6 |
| Outline and abstract | 5:1, frozen; die at most 36,476 um2; release 1.0's pins | 420.0 x 84.2 um core, release 1.0's pins, abstract equal to release 1.1's | the same | the same | floorplan check, `goals`, `make check-abstract`, f6 |
| Scan | 12 chains within 5%, all flops | 1,366 each | 1,379 to 1,380, spare registers included, shift simulated | the same | `checks/scan_shift.sh`, f6 |
| Reset outputs | known from edge 3 | known and as specified | the same | the same | `checks/reset_xprop.sh`, f6 |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 | s8, s9 |
| Equivalence of the netlists | proved | routed = synthesized (`equiv`) and = RTL (`rtl`) | the same | ECO netlist = patched RTL resynthesized (`equiv`) and = patched RTL (`rtl`) | s8, s9 |
| Line and branch coverage | 90% | 99.84% and 99.18% | 99.84% and 99.18% | 99.84% and 99.18% | s8, s9 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20, and 13 of 13 hand mutants of the new logic | s8, s9, f6 |
| Cells | about 50,000 (first estimate, not a target) | 73,450 synthesized; 83,194 placed | 73,450; 85,074 placed | 73,615 (patched RTL); 85,074 placed | s8, s9 |

Power by group (mW) on the workload run at TT, from the sign-off's power
step (`flow/power_breakdown.py`).

| Group | 1.2 (f5) | 1.3 (s8) | 1.4 (s9) |
|---|---|---|---|
| total (`power_mw`) | 64.77 | 65.40 | 65.40 |
| clock tree | 7.28 | 7.75 | 7.75 |
| registers | 23.79 | 23.81 | 23.81 |
| logic | 17.06 | 17.20 | 17.20 |
| SRAMs (with the fixed 14.40 of the specification) | 16.65 | 16.65 | 16.65 |
| internal / switching / leakage | 31.81 / 17.58 / 0.97 | 32.24 / 17.80 / 0.96 | 32.24 / 17.80 / 0.96 |

Release 1.3's spares cost 0.63 mW: 0.44 mW in the clock tree, which reaches
160 more registers, and 0.25 mW in the spare cells, almost all of it the
clock pins of the spare registers (`runs/release_1_3.rst`, Cost).

The planned size is the size measured at two SC-QAM channels. It is 47%
above the first estimate of about 50,000 cells, which was low: every channel
count from 2 to 6 synthesized above it (`runs/scqam_channels.rst`). The
locked bound on the planned cell count is 100,000.

## Hand-off views

`make views` builds the hand-off views of release 1.3, the tree's routed
database, into `build/views`, and `make eco-views` those of release 1.4 into
`build/eco/views`; both are part of `make signoff`, and each fails if its
LEF abstract differs from release 1.1's in size, pins or pin shapes. The
views are:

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
notes (`doc/integration.rst`, Views) say what changes for the chip: release
1.3 is a new base (every mask, spares, about 0.6 mW more), and release 1.4
re-makes the masks of M1 to M7 and V1 to V6 only.

## Open items and limits

Nothing is open under the release bars. These limits stand:

- Run f9's routed DEFs and netlists were not compared byte for byte with
  those of f6 and f7, which were lost with their machine; f9's figures
  equal the record. f9's checksums are in `runs/signoff.rst` for the next
  run to compare.
- A dry run (`make -n`) of a target whose recipe calls make again, such as
  `signoff`, `views` or `own-checks`, still executes that recipe. The fix of
  release 1.3 covers the stage stamps only; a dry run of `make signoff`
  started a sign-off during f8's first start.

- Release 1.4's layout patch was written and tried once (run m1) before its
  reading by a reader with no part in it, not after; the reading found the
  patch's read of `BUILD` on a wrong net, which the sign-off's equivalence
  found too (design review R58, run m3). The patch itself has no mutants: a
  wrong net in it is caught by the sign-off's equivalence alone.
- The nets that the patch joins were found on random register values
  (`flow/net_signatures.py`), which can match a net that differs only in
  rare states, as in R58; only the equivalence proof settles a net.
- The spare registers are on the scan chains, so the chains are 13 or 14
  flops longer, and the spare that now holds `CLIP` captures real data in
  release 1.4: scan patterns of release 1.3 do not carry over.
- Release 1.3 has 5,664 hold buffers against release 1.2's 5,148. 176 of
  them now feed the transport chains, which had none; they were counted,
  not traced to a cause (`runs/release_1_3.rst`, Hold buffers).
- The spares cost 0.63 mW on the workload against the specification's
  estimate of 0.3 mW; the difference is the clock tree's growth and the
  spread of a rebuilt layout.
- Repair warns about the 80 spare tie cells in every stage, and the count of
  those warnings is not checked, so a warning about a tie of the design's
  own logic would not stand out.
- 5.24 mW of release 1.2's saving rests on the 128x64 SRAM's Liberty, which
  charges the clock pin on every edge whatever the chip enable does. A
  compiled SRAM gates its clock on chip enable inside; on such a model
  release 1.1 would read about 74.2 mW and release 1.2 the same 64.8 mW, a
  saving of 12.7%, under the 15% asked (`runs/power_recovery.rst`).
- The mixer's settings transport and frame delay line, the configuration
  parser's registers and the equalizer's tap request data stay on the free
  clock (about 0.5 mW).
- The sign-off leaves some things unjudged, as its notes say: DRC ran on 78
  of 387 windows and does not judge the markers of 14 stock rules; LVS
  traces metal and vias only and takes the SRAMs as black boxes; SRAM timing,
  power and IR drop rest on typical-only views and are estimates; IR drop is
  fed over the M9 pins, not the chip's bumps; the `rtl` comparison rests on
  20,000 random cycles for about 1,800 of 51,000 compare points; activity
  for power comes from a run without cell delays, so glitch power is left
  out.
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
- Only the chains listed in the flow's settings (the clip flag, the
  coefficient words and their load strobe) are placed and checked for the
  transport spacing. In releases 1.0 and 1.1 the coefficient words took
  their first step of 329 um in one cycle (design review R43).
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
  a read that waits or follows a tap or capture word. A `FLAGS` read cannot
  share a packet with a tap or capture read, so the `clip_flag` set queues it
  in the next packet.

## Building and testing

The project needs the `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, together with Verilator, OpenROAD, KLayout, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, makes release 1.4's patched copy and runs its bench, then the flow
through placement with its own failure checks and the floorplan check
(spares included), the equivalence of the placed netlist with the RTL, the
early sign-off on the placed DEF, and the project's SLVT, predistorter and
transport spacing checks, and the bad-input cases of those checks, of the
floorplan check and of the abstract check. Through `.ci/run` on a fresh
clone of commit b52f599 with an empty HOME it passed 7 of 7 steps in 528 s
of `make ci` (529 s in all) with nothing else on the machine; on a fresh
clone of b611cb1 it took 839 s of `make ci` (14.0 minutes in all) while the
release run f6 shared an earlier machine.

`make signoff` builds release 1.3 from the RTL to GDS and its hand-off
views, then release 1.4 by its ECO stage and its views, runs the sign-off
command on both configurations (`signoff/aquarius_duc.toml`,
`signoff/aquarius_duc_eco.toml`), the own checks on both layouts and the
hand mutants of release 1.4's logic; `make signoff
SIGNOFF_ARGS=--release` applies the release bars. Other targets: `make
synth`, `make place`, `make final`, `make views`, `make own-checks`, `make
eco-final`, `make eco-views`, `make eco-hand-mutants`. The reference model
regenerates the test vectors with `python3 model/scenarios.py`.
`eco/README.rst` says how the ECO is built and how the next one is written.

The flow has two configurations. `make <target>` builds the two-channel
block in `build/` as before. `make <target> TOP=aquarius_duc4` builds the
four-channel derivative in `build/aquarius_duc4`, from the core synthesized
at four SC-QAM channels under the derivative's name, with its own outline
(`flow/settings_aquarius_duc4.tcl`, specification, Floorplan, Four-channel
derivative) and its hand-off views in `build/aquarius_duc4/views`. Its
layout routes with no violation and meets setup at SS (+30.0 ps) and hold
at FF (+6.8 ps) in the flow's own timing (run d8,
`runs/derivative_layout.rst`). It has not been through the sign-off
command beyond its design and early checks, and its scan shift and reset
checks fail until their benches reach the derivative's module name.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact, cycle-timed reference model and the scenario builder |
| `tb/` | self-checking testbench and simulation models of the macros and the clock gate |
| `tests/cases/` | test vectors and the own checks' bad-input cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, spares, scan, placement, clone, clock tree, routing, GDS, view, size-table, ECO and record scripts |
| `checks/` | the project's own checks and the CI script |
| `eco/` | release 1.4's RTL and bench patches, its layout patch of spares and its hand mutants |
| `signoff/` | sign-off configurations (two channels, release 1.4's ECO, the four-channel derivative) and locked limits |
| `runs/` | runs table and run records |
| `tools/` | tool-specific make include, synthesis scripts, versions |
