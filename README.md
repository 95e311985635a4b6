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

The picture shows the routed strip (420 x 84 um core, wires on M5 to M7),
with the two 128x64 SRAMs of the SC-QAM engine left of centre and the four
upright 256x128 capture SRAMs at right.

**Status: Release 1.0, signed off.** `make signoff SIGNOFF_ARGS=--release`
on a fresh clone of commit c527114 rebuilt every stage from the RTL to GDS and
the hand-off views, the sign-off command gave SIGNOFF PASS under the release
bars with nothing open (29 passed, lock, record and the die-area goal
included), and the project's own checks passed on the same layout
(`runs/signoff.rst`, run f3). The design files of the release are those of
commit c527114; the commits after it change only documents and run records,
and the tag `v1.0` marks the last of them. The RTL was
frozen at commit 66788dc and changed twice after freeze, keeping the
outline: at b43a39c for the review cases R16 to R19, and at c29b28b for R20
and R24 (`doc/design_review.rst`). The die is 422.172 x 86.400 um and the
core 420.012 x 84.240 um.

## Targets and results

Figures come from the runs named. Runs are recorded in `runs/`. "release" is
run f3 of `runs/signoff.rst`: `make signoff SIGNOFF_ARGS=--release` on a
fresh clone of commit c527114, whose layout, netlist and GDS the Makefile
built from the RTL. Its figures equal those recorded in `runs/signoff.csv` by
run s3, which signed off the same layout (g6) in the working tree.

| Target | Required | Measured | Run |
|---|---|---|---|
| DAC output bit-exact against the model | every cycle | 12 of 12 bench runs (19 vector sets) bit-exact on the RTL, the synthesized and the routed netlist | release: bench and gatesim |
| Workload throughput (`dac_samples_per_cycle`) | 1.0 | 1.0 | release |
| SC-QAM latency, due cycle to DAC | equal to the model (138) | 138 in all 45 windows: every rate, both channels, after starts with lost or early words, overflows, late words and restarts fed through | release bench (`latency`, `early_start`, `scqam_rules`, `restart_fed`) |
| OFDMA latency, due cycle to DAC | equal to the model (59) | 59 in all 16 windows, both channels, after lost, early and late words, overflows and restarts fed through | release bench (`latency`, `early_start`, `overflow`, `restart_fed`) |
| Predistorter, input register to DAC port register | at most 12 cycles | 12 | `checks/pd_latency.py`, release |
| Setup at SS, `func`, 813.8 ps | met | +25.8 ps | release |
| Setup at SS, `shift`, 5 ns | met | +2,617.0 ps | release |
| Hold at FF, both modes | met | +6.5 ps | release |
| Port budgets and register-to-port skew | sign-off bars | met, port skew 9.6 ps | release |
| Clock skew and insertion, SRAM pins included | SRAM pins within 5% of the period | skew 23.2 ps, insertion 303.8 ps mean at SS, SRAM pins +13.2 to +17.8 ps | `checks/clock_tree.tcl`, release |
| SLVT share | at most 28% | 9.53% | `checks/vt_share.py`, release |
| Static IR drop | at most 3% per rail | 1.22% | release |
| Signal layers | M1 to M7, M8 and M9 supply | signals on M2 to M7 | floorplan check, release |
| Outline | 5:1, long edges east-west | 420.0 x 84.2 um core (4.99:1), frozen; die 36,476 um2 against the goal of at most 36,476 | floorplan check and sign-off `goals`, release |
| Starting utilization | 52% | 52.4% of the frozen core | floorplan check, release |
| Scan | 12 chains within 5%, all flops | 12 chains of 1,364 to 1,365, every scan flop on a chain, shift simulated | `checks/scan_shift.sh`, release |
| Reset outputs | known from edge 3 | known and as specified | `checks/reset_xprop.sh`, release |
| Clone record | complete | 5 groups, 158 registers, 189 copies, each group's fanout and slack before and after | `runs/clones.rst`, g6 |
| Router and DRC violations | none | 0 and 0 | release |
| Equivalence of the netlists | proved | placed = RTL; routed = synthesized (sign-off `equiv`) and = netlist with copies; copies checked cell by cell | CI `equivalence-ci`; release |
| Line and branch coverage | 90% | 99.83% and 99.52% | release |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | release |
| Cells | about 50,000 (first estimate, not a target) | 73,559 synthesized, 82,678 placed | release; by unit in the specification (Units, Size by unit) |

Power on the workload run is 79.6 mW at TT, 21.9 mW of it in the SRAMs and
10.6 mW in the clock tree (an estimate, because the SRAM views are
typical-only).

The planned size is the size measured at two SC-QAM channels. It is 47%
above the first estimate of about 50,000 cells, which was low: every channel
count from 2 to 6 synthesized above it (`runs/scqam_channels.rst`). The
locked bound on the planned cell count is 100,000.

## Hand-off views

`make views` (part of `make signoff`) builds into `build/views`:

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
picoseconds of the mean of all registers. `make views` ends by timing each
file alone at SS and FF from the views and the kit's Liberty, without any
warning and within 1 ps of the routed slacks. The integration notes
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
- Mutant 96 survives: the reset value of the capture arm countdown. No port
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
- Cases not run on the bench: a cutting read header that meets a full
  configuration FIFO, a word offered while the reset is released, and an
  answer word taken exactly at the edge at which the internal reset acts.

## Building and testing

The project needs the `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, together with Verilator, OpenROAD, KLayout, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with its own failure checks and the
floorplan check, the equivalence of the placed netlist with the RTL, the
early sign-off on the placed DEF, and the project's SLVT and predistorter
checks. It took 613 s on a fresh clone of commit 90b18f8 with an empty HOME (6 passed, 0 failed).

`make signoff` builds every stage from the RTL to GDS and the hand-off views,
then runs the sign-off command and the own checks;
`make signoff SIGNOFF_ARGS=--release` applies the release bars. Other
targets: `make synth`, `make place`, `make final`, `make views`,
`make own-checks`. The reference model regenerates the test vectors with
`python3 model/scenarios.py`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact, cycle-timed reference model and the scenario builder |
| `tb/` | self-checking testbench and simulation models of the macros and the clock gate |
| `tests/cases/` | test vectors and the own checks' bad-input cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clone, clock tree, routing, GDS, view and size-table scripts |
| `checks/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | runs table and run records |
| `tools/` | tool-specific make include, synthesis scripts, versions |
