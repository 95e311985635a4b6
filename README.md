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

**Status: signed off.** The sign-off command gave SIGNOFF PASS on the routed
layout built from commit 513b053, and the project's own checks pass on it
(`runs/signoff.rst`). The RTL is frozen at commit 66788dc, with a die of
422.172 x 86.400 um and a core of 420.012 x 84.240 um.

## Targets and results

Figures come from the runs named, at the commit given. Runs are recorded in
`runs/`. "sign-off" is the sign-off command's run of `runs/signoff.rst`
(commit 513b053, routed layout g4).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| DAC output bit-exact against the model | every cycle | 9 of 9 bench runs bit-exact, RTL and gate level | sign-off bench and gatesim, 513b053 |
| Workload throughput (`dac_samples_per_cycle`) | 1.0 | 1.0 | sign-off, 513b053 |
| SC-QAM latency, due cycle to DAC | equal to the model (138) | 138 at 5.12, 2.56 and 1.28 Msym/s | bench `latency`, 4156b6e |
| OFDMA latency, due cycle to DAC | equal to the model (59) | 59 on both channels | bench `latency`, 4156b6e |
| Predistorter, input register to DAC port register | at most 12 cycles | 12 | `checks/pd_latency.py`, g4 |
| Setup at SS, `func`, 813.8 ps | met | +19.1 ps | sign-off, 513b053 |
| Setup at SS, `shift`, 5 ns | met | +2,587.9 ps | sign-off, 513b053 |
| Hold at FF, both modes | met | +8.1 ps | sign-off, 513b053 |
| Port budgets and register-to-port skew | sign-off bars | met, port skew 7.6 ps | sign-off, 513b053 |
| Clock skew and insertion, SRAM pins included | SRAM pins within 5% of the period | skew 25.5 ps, insertion 362.9 ps mean at SS, SRAM pins +9.4 to +17.4 ps | `checks/clock_tree.tcl`, g4 |
| SLVT share | at most 28% | 9.66% | `checks/vt_share.py`, g4 |
| Static IR drop | at most 3% per rail | 1.21% | sign-off, 513b053 |
| Signal layers | M1 to M7, M8 and M9 supply | signals on M2 to M7 | floorplan check, g4 |
| Outline | 5:1, long edges east-west | 420.0 x 84.2 um core (4.99:1) | runs p2, g4 |
| Starting utilization | 52% | 52.1% | runs p2 |
| Scan | 12 chains within 5%, all flops | 12 chains of 1,351 to 1,352, every scan flop on a chain, shift simulated | `checks/scan_shift.sh`, g4 |
| Reset outputs | known from edge 3 | known and as specified | `checks/reset_xprop.sh`, 513b053 |
| Clone record | complete | 5 groups, 154 registers, 183 copies | `runs/clones.rst` |
| Router and DRC violations | none | 0 and 0 | sign-off, 513b053 |
| Equivalence of the netlists | proved | placed = RTL; routed = synthesized (sign-off `equiv`) and = netlist with copies; copies checked cell by cell | CI `eqcheck-ci`; sign-off; g4 |
| Line and branch coverage | 90% | 99.83% and 99.51% | sign-off, 513b053 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | sign-off, 513b053 |
| Cells | about 50,000 (estimate) | 72,672 synthesized, 81,767 placed | sign-off, 513b053 |

## Open items and limits

- The cell count is 45% above the requirements' estimate of 50,000. Two
  SC-QAM channels is the count nearest the estimate (`runs/scqam_channels.rst`).
  The locked planned size is 100,000 cells, which `signoff/pending` lists as
  differing from the estimate.
- The pass leaves some things unjudged, as the sign-off command notes: DRC ran
  on 78 of 387 windows and does not judge 48,870 markers of 13 stock rules;
  LVS traces metal only and takes the SRAMs as black boxes; SRAM timing,
  power and IR drop rest on typical-only views; IR drop is fed over the M9
  pins, not the chip's bumps.
- The `rtl` comparison rests on the equivalence checker's proofs for the
  mixer, composite interpolator and predistorter registers, which synthesis
  folds (`signoff/aquarius_duc.toml`, `[[retimed]]`).
- The two surviving mutants change no output: a clock gate's test enable
  forced on, and the reset value of the capture arm countdown.
- The passing sign-off ran on the working tree's build of commit 513b053.
  `make signoff` from a fresh clone was not run end to end in this state; CI
  from a fresh clone passed (6 passed, 0 failed, 611 s).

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
checks. It took 611 s on a fresh clone on this machine.

`make signoff` builds every stage from the RTL to GDS and the hand-off views
(`make views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC in
`build/views`), then runs the sign-off command and the own checks. Other
targets: `make synth`, `make place`, `make final`, `make own-checks`. The
reference model regenerates the test vectors with
`python3 model/scenarios.py`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact, cycle-timed reference model and the scenario builder |
| `tb/` | self-checking testbench and simulation models of the macros |
| `tests/cases/` | test vectors and the own checks' bad-input cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clone, clock tree, routing, GDS and view scripts |
| `checks/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | runs table and run records |
| `tools/` | tool-specific make include, synthesis script, versions |
