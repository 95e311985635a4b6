Power recovery for release 1.2
==============================

Release 1.1 was signed off at 79.7 mW on the workload run at TT (run f4).
Release 1.2 keeps its function, outline, pins and every limit, and aims at
67.7 mW or less on the same workload run, mode and corner, as a rebuild
from the RTL.

1. Where the power goes in release 1.1
--------------------------------------

Source: the sign-off command's power step of run f4 (configuration of
release 1.1, commit f1251d7): its figures in ``report.json``, each instance
in ``power/instances.tsv`` and the workload's activity in
``activity/activity.tcl``. The tables are printed by
``flow/power_breakdown.py`` from that run's folder. The workload run is the
bench run ``+test=workload`` on the final netlist, 27.7 us at 1228.5 MHz,
with two SC-QAM channels running, in mode ``func`` at TT.

The power step's items and figures in f4's report::

    PASS  power        3 of 3 items passed, 1528 s
      annotated   100 % (at least 95), of 337131 pins
      total       79.69 mW on the run test=workload,case_dir=cases, mode func, corner TT
      period/clk  the workload test=workload,case_dir=cases runs clk at 0.814 ns, and the mode
                  func signs it off at 0.8138 ns

Sign-off figures, mW:

===================================  ======
``power_mw``                         79.69
``clock_power_mw``                   10.58
``sequential_power_mw``              30.24
``combinational_power_mw``           16.99
``macro_power_mw``                   21.89
``internal_power_mw``                44.94
``switching_power_mw``               19.40
``leakage_power_mw``                 0.96
fixed macro figure (by difference)   14.40
===================================  ======

By cell kind, summed from ``instances.tsv`` (65.29 mW without the fixed
macro figure): registers 30.24, logic 14.38, clock buffers 10.47, macros
(Liberty) 7.49, repair buffers 2.12, hold buffers 0.53, clock gates 0.07.

By unit (registers, clock gates and macros; logic and buffers are flat and
carry no unit), mW, with the registers whose output toggles in fewer than 1%
of cycles while their clock pin has an edge in every cycle:

===========  =========  ===========  =================  ==================  ===========
Unit         registers  clock gates  macros (Liberty)   holding registers   their power
===========  =========  ===========  =================  ==================  ===========
u_scqam      5.87       0.01         6.87               1,423               2.13
u_mixer      5.98       0.02         0.00               601                 0.92
u_comp       5.87       0.00         0.00               60                  0.10
u_pd         4.07       0.00         0.00               1,031               1.64
u_config     3.66       0.00         0.00               2,358               3.64
u_ofdma      2.51       0.04         0.00               21                  0.03
u_input      1.90       0.00         0.00               901                 1.39
u_capture    0.36       0.00         0.62               219                 0.34
===========  =========  ===========  =================  ==================  ===========

The largest registers that hold on an open clock (bits, mW, share of cycles
in which the output toggles, share of cycles with a clock edge):

- ``u_config.u_config_fifo.entries``: 1,056, 1.63, 0.000, 1.00
- ``u_scqam.u_shaper.line``: 512, 0.84, 0.033, 1.00
- ``u_input.g_ofdma[].u_channel.u_fifo.entries``: 512, 0.81, 0.010, 1.00
- ``u_config.u_response_fifo.entries``: 512, 0.79, 0.000, 1.00
- ``u_pd.coef_transport``: 432, 0.66, 0.000, 1.00
- ``u_scqam.g_lane[].u_cic.g_slot[].g_channel.buffer``: 304, 0.43, 0.001, 1.00
- ``u_pd.coef_active``: 217, 0.38, 0.000, 1.00
- ``u_input.g_scqam[].u_channel.u_fifo.entries``: 224, 0.35, 0.000, 1.00
- ``u_mixer.u_settings.transport``: 192, 0.30, 0.000, 1.00
- ``u_config.ch_fcw``, ``ch_gain``, ``coef_staged``, ``pd_coef``: 408, 0.63,
  0.000, 1.00
- ``u_pd.coef_next``: 108, 0.17, 0.000, 1.00

Macros (Liberty power without the fixed figure, mW; clock edges and chip
enable as shares of cycles):

- ``u_scqam.u_tap_ram`` and ``u_scqam.u_hist_ram`` (128x64): 3.30 and 3.31
  internal, 0.13 leakage each; a clock edge in every cycle; chip enable high
  in 20.3% and 21.1% of cycles.
- ``u_capture.u_cap_ram0`` to ``3`` (256x128): 0.03 internal, 0.13 leakage
  each; behind the capture clock gate, an edge in 1% of cycles.

The facts the plan starts from, as checked in this run:

- 21.89 mW of the total is in the SRAMs; 14.40 mW of it is the
  specification's fixed figure (4 x 3.0 + 2 x 1.2 mW) and cannot move.
  True.
- Most of the rest (6.61 of 7.49 mW) is the clock-pin energy of the two
  128x64 macros. Their Liberty gives the clock pin 1.345 of internal energy
  on each rising and each falling edge with no condition on the chip
  enable, and both sit on the ungated register tree. True.
- The equalizer uses them in a minority of cycles: chip enable is high in
  20.3% (tap RAM) and 21.1% (history RAM) of the workload. True.
- The clock group is 10.58 mW. True.
- The register count is 16,390 in release 1.1 (16,370 in release 1.0 and
  the 20 flops of the ECO). 7,950 registers (10.19 mW) hold on an open
  clock; 1,322 more hold behind the existing gates and take 0.31 mW, which
  puts the clock-pin cost of a holding register at about 1.54 uW on an
  open clock against 0.23 uW behind a closed gate.

2. The plan
-----------

Each item gives its cause in the tables above, the fix, the saving
expected on the workload and its cost. The saving of a register is
1.31 uW (the difference above) for each cycle share in which its gate is
closed, plus its share of the clock tree's leaves, about 0.6 uW (10.47 mW
of clock buffers over about 16,400 sinks). Every gate is a ``clock_gate``
with ``scan_en`` as its test enable; its enable includes the reset wherever
a register behind it has a reset value.

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix
     - Expected saving
     - Cost
   * - P1
     - the 128x64 macros' clock pins charged on every edge
     - a gate in ``sram_128x64`` opened by ``ce`` (a register of the
       equalizer), and a second gate for the read-data register opened by
       the pending read
     - 5.2 mW on the macros, 0.2 mW on the read-data registers
     - the macros' clock passes a gate: their clock arrival and the hold
       of their inputs move, the clock-tree check's SRAM pin bar applies;
       the saving rests on the macro's Liberty, which charges its clock pin
       whatever the chip enable does, where a compiled SRAM gates itself
       on chip enable
   * - P2
     - FIFO storage (config 1,056 bits, response 512, input 736) clocked in
       every cycle
     - one gate for each ``duc_fifo``'s storage, opened by push, pop and,
       where the entries have a reset value, the reset
     - 3.8 mW
     - the pop of an input channel is combinational (read or discard) and
       now reaches a gate's enable, with less time than a register's D
   * - P3
     - staged settings (``ctrl``, FCW, GAIN, staged and applied
       coefficients, 408 bits) clocked in every cycle
     - one gate in ``u_config`` opened by the reset and the write strobe;
       the one-cycle restart pulses move to the free clock
     - 0.75 mW
     - the write strobe reaches a gate's enable
   * - P4
     - coefficient banks of the predistorter (``coef_next``,
       ``coef_active``) loaded once in 120 cycles at most
     - one gate opened by the local reset and the two schedule slots that
       load them
     - 0.4 mW
     - none expected; the schedule count is a register
   * - P5
     - the predistorter's coefficient transport (four stages, 432 bits)
       copies the same words in every cycle
     - a load strobe beside the coefficients from ``u_config`` (high in the
       cycle after the applied set changes, and through the reset), carried
       in its own transport stages; each stage has a gate opened by the
       strobe at the stage before it
     - 0.8 mW
     - four flops and four gates; a new internal interface and a transport
       chain that must keep one stage per 100 um
   * - P6
     - the shaper's symbol lines (512 bits) turn only while a symbol's 32
       products run
     - a gate per channel line, opened by the reset, a load of that channel
       and a running product job of that channel
     - 0.8 mW
     - none expected
   * - P7
     - the CIC's symbol buffers (304 bits) loaded once a symbol
     - a gate per channel slot opened by the reset and a load of that slot
     - 0.5 mW
     - none expected
   * - P8
     - the equalizer's RAM port data registers (tap and history write data,
       tap request data, tap read data, partner words, about 300 bits)
       loaded only on accesses
     - one gate opened by the reset, the sweep, a tap request, a tap
       access, the read return and a symbol
     - 0.4 mW
     - none expected

Expected in all: about 12.6 mW, 67.1 mW on the workload, 0.6 mW under
the target. Items examined and not taken in this attempt:

- the mixer's settings transport (192 bits) and its frame delay line (576
  bits, already behind a gate open one cycle in three): 0.4 mW; they need a
  change strobe from ``u_config`` as in P5;
- the configuration parser's registers (pair data, tap write data, answer
  staging, about 200 bits): 0.3 mW;
- hold buffers (0.53 mW) and repair buffers (2.12 mW): they follow the
  constraints and the placement; the rebuild's counts are compared, not
  targeted;
- the Vt mix: leakage is 0.96 mW at TT in all, so no Vt swap can give more
  than a fraction of a milliwatt;
- multiplier operands that change while their product is unused: the
  composite interpolator, mixer and predistorter multipliers work on live
  samples in every cycle of the workload, and the tables show no idle
  multiplier register.

Costs in common: each gate adds an ICG cell and a gated branch of the
clock tree, which the tree builder balances coarsely; the enable must meet
the gate's setup at the gate's own clock pin, earlier than the leaf
registers'; scan shift passes every gate through ``scan_en``; the bench's
clock-gate check requires each gate to close at least once in every bench
run and never pass an edge with its enable and ``scan_en`` low.

The reading of the plan before the RTL (Aquarius-DUC design review, R34 to
R42) changed the items as follows. In P3 only the staged and applied settings went
behind the gate, and ``apply_countdown`` and the restart pulses stayed on
the free clock. In P8 ``request_wdata`` stayed on the free clock, since its
exact enable would be ``tap_req`` at the equalizer's input. The enables take
each unit's own reset copy. The coefficient banks of P4 stayed behind their
gate because the routed timing met (R39).

3. The fixes and what they gave
-------------------------------

Runs, all from the same flow with eight threads. Power comes from the
sign-off command's power step on the routed layout (same workload run, mode
``func``, TT), from ``signoff run --only power`` up to a2 and from the full
run after that.

- b1: release 1.1's RTL folded into the tree (adc30ba) and rebuilt by the
  flow, 79.39 mW. This is the reference for the changes, since release 1.1
  itself was an ECO layout (79.69 mW).
- a1: the RTL with the 21 gates (b4c2d5a) and the flow that places the
  transport chains, 64.72 mW. The clock-tree check failed: the tap RAM's
  clock arrived 50.2 ps after the mean register arrival at SS, against
  40.7 ps, because the RTL's ``ICGx2`` drove the macro's clock pin with
  160 ps of slew.
- a2: the SRAM gates sized to ``ICGx5`` in the clock stage (395e022). The
  clock-tree check passed. Its views failed the new abstract check, because
  the pin placer had moved 87 signal pins by up to 1.5 um.
- s7: pins fixed where release 1.0 has them (f8fe4d9) and the transport
  stages and symbol lines made plain registers (6dcd83f), with the full
  sign-off run and ``--record``: SIGNOFF PASS, 28 passed, 64.77 mW.
- f5: the release run, ``make signoff SIGNOFF_ARGS=--release`` on a fresh
  clone of 22ed37e. It rebuilt s7's routed DEF and netlist byte for byte and
  gave SIGNOFF PASS, 29 passed with the power goal and the record, and every
  own check passed.

By group, b1 to s7 (``flow/power_breakdown.py --compare``), mW:

===========================  ======  ======  ======
Group                        b1      s7      change
===========================  ======  ======  ======
``power_mw``                 79.39   64.77   -14.62
``clock_power_mw``           10.06   7.28    -2.78
``sequential_power_mw``      30.18   23.79   -6.39
``combinational_power_mw``   17.27   17.06   -0.21
``macro_power_mw``           21.89   16.65   -5.24
``internal_power_mw``        44.61   31.81   -12.80
``switching_power_mw``       19.43   17.58   -1.85
``leakage_power_mw``         0.95    0.97    +0.02
===========================  ======  ======  ======

By unit (registers, gates and macros), b1 to s7, mW: u_scqam 12.75 to 5.94,
u_pd 4.08 to 2.91, u_config 3.67 to 0.63, u_input 1.92 to 1.07; u_mixer,
u_comp, u_ofdma and u_capture within 0.2. Registers that hold on an open
clock fell from 6,614 (10.23 mW) to 2,545 (3.94 mW). By cell kind: clock
buffers 9.93 to 7.15, repair buffers 2.20 to 2.07, hold buffers 0.62 to
0.57, clock gates 0.08 to 0.12.

Each item's saving is the change of its registers and macros from b1 to
s7, read from the two runs' ``power/instances.tsv``. The clock tree's saving
(2.78 mW of clock buffers, less 0.04 mW in the new gate cells) belongs to
all items together, in proportion to the registers that they take off the
free clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Expected (mW)
     - Saved (mW)
     - Cost
   * - P1, SRAM clocks and read data
     - 5.4
     - 5.37 (macros 5.24, read-data registers 0.13)
     - 4 gates; the two SRAM gates sized to ``ICGx5`` by the clock stage;
       SRAM clock arrival +22.6 and +17.8 ps from the registers' mean at
       SS, +8.8 and +7.8 ps at FF (40.7 ps allowed)
   * - P2, FIFO storage
     - 3.8
     - 3.29 (configuration 1.63, response 0.79, OFDMA input 0.53, SC-QAM
       input 0.34)
     - 6 gates; the OFDMA input FIFOs are open in a third of the workload's
       cycles
   * - P3, staged settings
     - 0.75
     - 0.63
     - 1 gate
   * - P4, coefficient banks
     - 0.4
     - 0.55
     - 1 gate; their copies from the clone stage sit behind it too
   * - P5, coefficient transport
     - 0.8
     - 0.65 (0.66 on the stages, less 0.01 for the strobe and its gates)
     - 4 gates and 4 strobe registers, a new internal interface
   * - P6, shaper lines
     - 0.8
     - 0.62
     - 2 gates
   * - P7, CIC symbol buffers
     - 0.5
     - 0.42
     - 2 gates
   * - P8, equalizer port data
     - 0.4
     - 0.39
     - 1 gate
   * - clock tree
     - in the items
     - 2.74
     - 21 gated branches

The gates saved 14.62 mW (18.4%) on the workload against b1, and release
1.2 reads 64.77 mW against release 1.1's 79.69 mW (18.7%), 2.9 mW under the
goal of 67.7 mW. 5.24 mW of the saving rests on the 128x64 macro's Liberty,
which charges the clock pin on every edge whatever the chip enable does. A
compiled SRAM gates its clock on chip enable inside. On such a model release
1.1 would have read about 74.2 mW and release 1.2 the same 64.8 mW, a saving
of 9.4 mW (12.7%), under the 15% asked. The goal is met on the kit's model,
which is the model that the sign-off judges.

4. Timing, hold and cells
-------------------------

======================================  ============  ================
Figure                                  b1            s7
======================================  ============  ================
setup at SS, ``func``, flow / sign-off  +6.2 ps / --  +21.1 / +24.8 ps
hold at FF, flow / sign-off             +6.6 ps / --  +7.1 / +6.7 ps
synthesized cells                       73,584        73,450
placed cells                            83,413        83,194
clock gates                             9             30
clock buffers                           757           710
hold buffers                            4,787         5,148
repair buffers                          4,640         4,182
SLVT share                              8.8%          10.8%
======================================  ============  ================

Release 1.1 itself (the ECO layout, run f4) had +25.8 ps of setup and
+6.5 ps of hold in the sign-off. The gated branches cost 361 more hold
buffers. The gates' enables all met, and the worst setup path no longer
starts in the coefficient bank (the ``pd_coef`` clone group's worst slack is
30.8 ps after routing, against 13.7 ps in release 1.0's layout). The clock
tree's skew among registers is 26.5 ps at SS in s7, within the 81.4 ps of
the own check.

5. What failed on the way
-------------------------

- The first build of the folded tree kept release 1.1's old netlist. A
  dry run (``make -n signoff``) runs the recursive synthesis recipe as a
  dry run too, and the stage then wrote its stamp. The stamps were deleted
  and the stages run again. The hazard stays: a dry run of a stage target
  can stamp it.
- The clock stage stopped on the first gated RTL, with no buffered leaf
  for the gated SRAM, as R34 of the review had said; it now puts the gate
  in the place of the SRAM's buffer.
- In a1 the tap RAM's clock arrived 50.2 ps late (the weak gate cell),
  fixed by sizing the gate in the clock stage.
- The transport spacing check failed on b1 (the clip flag's first step was
  342 um) and on releases 1.0 and 1.1 (the coefficient words' first step
  was 329 um), and passes since the flow places the chains (R43).
- The abstract check failed in the views of a2, with 87 pins moved; the
  floorplan now fixes every signal pin.
- The mutant step's prover could not map two unpacked arrays written under
  several gated clocks (the coefficient transport and the symbol lines), so
  survivors were not tried for equivalence. They are plain registers now,
  and s7's prover ran.

6. Not done or not checked
--------------------------

- Each item was judged on the routed layout with the others, not alone at
  placement or global route: the flow reaches GDS in about six minutes, and
  the per-item savings come from one pair of runs.
- The mixer's settings transport and frame delay line, the configuration
  parser's registers and ``request_wdata`` stay on the free clock
  (about 0.5 mW).
- The bench's clock-gate check runs on the RTL only. The gate-level runs of
  the sign-off use the cell from Liberty.
- The gate of each SRAM is fed from the net that feeds its nearest leaf
  buffer, which is not always the same depth of the tree. In a2 the hist
  RAM's clock came within 4.3 ps of the clock-tree check's bar at SS
  (-36.4 ps against 40.7 ps); in s7 it is +17.8 ps. Nothing in the clock
  stage aims at the mean arrival.
