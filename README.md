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

**Status: signed off.** `make signoff` on a fresh clone of commit 56ae1c0
rebuilt every stage from the RTL to GDS and the hand-off views, the sign-off
command gave SIGNOFF PASS (29 passed, record and lock included), and the
project's own checks passed on the same layout (`runs/signoff.rst`, run f2).
The RTL was frozen at commit 66788dc and changed once after freeze, at b43a39c, for four cases of a second design review
(`doc/design_review.rst`, R16 to R19). The outline stayed frozen: a die of
422.172 x 86.400 um and a core of 420.012 x 84.240 um.

## Targets and results

Figures come from the runs named, at the commit given. Runs are recorded in
`runs/`. "sign-off" is run f2 of `runs/signoff.rst`: `make signoff` on a
fresh clone of commit 56ae1c0, whose layout, netlist and GDS the Makefile
built from the RTL. Its figures equal those recorded in `runs/signoff.csv`
by run f1 of commit 6e4e85b, which built the same layout.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| DAC output bit-exact against the model | every cycle | 12 of 12 bench runs bit-exact, RTL and gate level | sign-off bench and gatesim, 56ae1c0 |
| Workload throughput (`dac_samples_per_cycle`) | 1.0 | 1.0 | sign-off, 56ae1c0 |
| SC-QAM latency, due cycle to DAC | equal to the model (138) | 138 at 5.12, 2.56 and 1.28 Msym/s, and after a start with lost words | bench `latency` and `early_start`, 56ae1c0 |
| OFDMA latency, due cycle to DAC | equal to the model (59) | 59 on both channels, and after starts with lost or early words and after an overflow and restart | bench `latency`, `early_start` and `overflow`, 56ae1c0 |
| Predistorter, input register to DAC port register | at most 12 cycles | 12 | `checks/pd_latency.py`, f2 |
| Setup at SS, `func`, 813.8 ps | met | +21.3 ps | sign-off, 56ae1c0 |
| Setup at SS, `shift`, 5 ns | met | +2,577.5 ps | sign-off, 56ae1c0 |
| Hold at FF, both modes | met | +7.5 ps | sign-off, 56ae1c0 |
| Port budgets and register-to-port skew | sign-off bars | met, port skew 11.2 ps | sign-off, 56ae1c0 |
| Clock skew and insertion, SRAM pins included | SRAM pins within 5% of the period | skew 27.4 ps, insertion 373.9 ps mean at SS, SRAM pins +4.0 to +23.3 ps | `checks/clock_tree.tcl`, f2 |
| SLVT share | at most 28% | 15.75% | `checks/vt_share.py`, f2 |
| Static IR drop | at most 3% per rail | 1.24% | sign-off, 56ae1c0 |
| Signal layers | M1 to M7, M8 and M9 supply | signals on M2 to M7 | floorplan check, f2 |
| Outline | 5:1, long edges east-west | 420.0 x 84.2 um core (4.99:1), frozen | floorplan check, f2 |
| Starting utilization | 52% | 52.4% of the frozen core | floorplan check, f2 |
| Scan | 12 chains within 5%, all flops | 12 chains of 1,364 to 1,365, every scan flop on a chain, shift simulated | `checks/scan_shift.sh`, f2 |
| Reset outputs | known from edge 3 | known and as specified | `checks/reset_xprop.sh`, f2 |
| Clone record | complete | 5 groups, 160 registers, 191 copies, each group's fanout and slack before and after | `runs/clones.rst`, f2 |
| Router and DRC violations | none | 0 and 0 | sign-off, 56ae1c0 |
| Equivalence of the netlists | proved | placed = RTL; routed = synthesized (sign-off `equiv`) and = netlist with copies; copies checked cell by cell | CI `equivalence-ci`; sign-off; f2 |
| Line and branch coverage | 90% | 99.83% and 99.52% | sign-off, 56ae1c0 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | sign-off, 56ae1c0 |
| Cells | about 50,000 (estimate) | 73,447 synthesized, 84,179 placed | sign-off, 56ae1c0 |

## Open items and limits

- The cell count is 47% above the requirements' estimate of 50,000. Two
  SC-QAM channels is the count nearest the estimate (`runs/scqam_channels.rst`).
  The locked planned size is 100,000 cells, which `signoff/pending` lists as
  differing from the estimate.
- The pass leaves some things unjudged, as the sign-off command notes: DRC ran
  on 78 of 387 windows and does not judge 49,221 markers of 14 stock rules;
  LVS traces metal only and takes the SRAMs as black boxes; SRAM timing,
  power and IR drop rest on typical-only views; IR drop is fed over the M9
  pins, not the chip's bumps.
- The `rtl` comparison rests on the equivalence checker's proofs for the
  mixer, composite interpolator and predistorter registers, which synthesis
  folds (`signoff/aquarius_duc.toml`, `[[retimed]]`).
- Two mutants survive and change no output: a clock gate's test enable
  forced on, and the reset value of the capture arm countdown.
- Bench gaps known from the review-case work: no run covers a header that
  cuts a write and is itself dropped (the model refuses that stimulus), an
  overflow between a restart's execution and its start slot, or the new
  start, overflow and late-word rules on an SC-QAM channel; those rules are
  run on the OFDMA channels, and on SC-QAM channel 0 only for a start with a
  lost word.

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
checks. It took 601 s on a fresh clone of commit 4a615d5 with an empty HOME (6 passed, 0 failed).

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
