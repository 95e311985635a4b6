# Aquarius-DUC

Aquarius-DUC is the upstream transmit datapath of a DOCSIS 3.1 cable modem
chip: an SC-QAM and OFDMA channelizer with a memory-polynomial digital
predistorter. It takes symbols, samples and configuration packets on one
valid/ready stream and delivers one 14-bit sample per clock to the DAC at
1228.8 MS/s, covering the 5 to 204 MHz high-split band. A capture buffer
records the transmitted and the feedback samples for firmware to fit the
predistorter. The block is one flat level, `aquarius_duc`, in ASAP7, with two
SC-QAM channels, two OFDMA channels and six SRAM macros.

![Placed layout](doc/layout.png)

The picture shows the placed strip (420 x 84 um core), with the two 128x64
SRAMs of the SC-QAM engine at left and the four upright 256x128 capture SRAMs
at right.

**Status: not signed off.** The design is placed and meets its placement
targets. Clock tree, routing, GDS and the full sign-off run are open (see
Open items).

## Targets and results

Figures come from the runs named, at the commit given. Runs are recorded in
`runs/`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| DAC output bit-exact against the model | every cycle | 9 of 9 bench runs bit-exact | bench, 4156b6e |
| Workload throughput (`dac_samples_per_cycle`) | 1.0 | 1.000000 | bench `workload`, 4156b6e |
| SC-QAM latency, due cycle to DAC | equal to the model (138) | 138 at 5.12, 2.56 and 1.28 Msym/s | bench `latency`, 4156b6e |
| OFDMA latency, due cycle to DAC | equal to the model (59) | 59 on both channels | bench `latency`, 4156b6e |
| Predistorter, input register to DAC port register | at most 12 cycles | 12 | `checks/pd_latency.py` on p2 |
| Placed WNS at SS, `func`, 813.8 ps | no worse than -41 ps | +6.8 ps, TNS 0 | runs p2, 4156b6e |
| SLVT share | at most 28% | 9.7% | runs p2, `checks/vt_share.py` |
| Outline | 5:1, long edges east-west | 420.0 x 84.2 um core (4.99:1), die 422.2 x 86.4 um | runs p2 |
| Starting utilization | 52% | 52.1% | runs p2 |
| Scan | 12 chains within 5% | 12 chains of 1,336 to 1,337 flops | runs p2 |
| Pin access of a capture SRAM | clean trial route | 0 router violations | runs p2 |
| Equivalence, placed netlist against RTL | proved | proved | runs p2 |
| Line and branch coverage | 90% | 99.83% and 99.51% | sign-off coverage, 4156b6e |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | sign-off mutants, 4156b6e |
| Cells after synthesis | about 50,000 (estimate) | 72,672 | runs p2 |
| Hold at FF, both modes | met | not measured: no clock tree | open |
| Setup at SS after routing, both modes | met | not measured | open |
| Static IR drop | at most 3% per rail | not measured | open |
| Clone record | complete | not written | open |

## Open items

- Clock tree, hold repair, routing, GDS and the hand-off views (LEF,
  Liberty, SPEF) are not built yet. Every sign-off check that needs them is
  listed in `signoff/pending`.
- The cell count is about 45% above the requirements' estimate of 50,000. Two
  SC-QAM channels is the count nearest the estimate (run record
  `runs/scqam_channels.rst`).
- The two mutants that survive change no output: a clock gate's test enable
  forced on, and the reset value of a capture countdown that every arm
  overwrites.
- The RTL is not frozen.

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
checks. It takes about 16 minutes on four cores.

Other targets: `make synth`, `make floorplan`, `make place`,
`make trial_route`, `make picture`, `make check-floorplan`. The reference
model regenerates the test vectors with `python3 model/scenarios.py`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact, cycle-timed reference model and the scenario builder |
| `tb/` | self-checking testbench and simulation models of the macros |
| `tests/cases/` | test vectors and the own checks' bad-input cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement and trial-route scripts |
| `checks/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | runs table and run records |
| `tools/` | tool-specific make include, synthesis script, versions |
