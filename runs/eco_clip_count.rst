ECO of release 1.1: the clip count
===================================

Release 1.1 adds ``CLIP_COUNT`` (Aquarius-DUC interface, Clip count) as a
functional ECO on the routed database of release 1.0. The change is kept in
``eco/`` as two patches that the build applies to a copy of the release's
files in ``build/eco/src``: the RTL (a clip flag in ``u_pd``, registered in
the cycle of the DAC port register, three transport stages and the
saturating count in ``u_config``, and the register's place in the read
multiplexer and the address decode) and the model and bench (the count in
the model, a closing ``CLIP_COUNT`` read in every vector set and four new
sets). Release 1.0's RTL, constraints and flow scripts are unchanged. Its
routed DEF and netlist rebuild to the checksums in ``runs/release_1_0.sha256``
(``make release-check``; seen to fail on a changed sum). Run f3, the release
run of 1.0 on a fresh clone, built the same DEF and netlist.

How the stage works
-------------------

Synthesis of the patched copy does not give a netlist that can be set beside
the released one gate by gate: the synthesis tool restructures logic far from
a change (``tools/README.rst``, Known tool behaviour). Registers keep their
names, though, so the change is bounded by registers. ``eco/changed_registers.txt``
names the 17 release registers whose next state the patch changes
(``rsp_stage_data[15:0]`` and ``flags[5]`` of ``u_config``), and
``flow/eco_netlist.py`` finds the 20 registers that the patch adds. Their
fan-in cones, 513 gates in the patched netlist, are copied whole into
release 1.0's database, cut at register outputs, clock gates, macros and
ports, which the database has under the same names. The old cones are swept
once nothing reads them. The ECO netlist is proved equal to the patched RTL by
the sign-off's ``equiv`` and ``rtl`` checks, so a register missing from the
list would fail there.

``flow/eco.tcl`` then places the new registers first: each at the middle of
the release cells that feed it, and a transport stage evenly between the head
of its chain and the registers it feeds. The clip flag sits beside the DAC
port register at x = 404.9 um, the stages at 318.8, 232.7 and 146.6 um, and
the count at about 60 um among the register file, so each stage covers
86 um. Gates follow by rounds of averaging between their placed neighbours.
Every release cell is locked, so the legalizer moves only new cells, and
every release cell and untouched net is marked do-not-touch, so repair sizes
and buffers only the new logic. New flops become scan flops, each inserted
in the chain of the nearest scan flop, and take the clock leaf of the nearest
register of their clock. The touched nets are routed again incrementally.

.. image:: eco_clip_count.png
   :width: 100%

The picture shows the region where the middle 80% of the new cells west of
the predistorter lie (green), around the register file and the count.

Run x1
------

Run x1 is the stage in the working tree at commit f1251d7 (``make eco-final
eco-views``, eight threads). Run s6 was the sign-off command with ``--record`` on the layout
before the last fix, and run f4 the release run of both configurations on a
fresh clone (``runs/signoff.rst``).

=====================================  ========
Step                                   Time
=====================================  ========
patched copy and its 26 vector sets    80 s
synthesis of the patched copy          22 s
cone extraction                        6 s
ECO stage (placement, repair, global   41 s
and detailed route; detailed route
alone 5 s)
GDS                                    18 s
extraction and timing                  23 s
=====================================  ========

.. list-table:: What changed against release 1.0 (sign-off ``frozen`` and ``goals`` of run f4)
   :header-rows: 1

   * - Figure
     - Goal
     - Run x1
   * - cells added
     - at most 800
     - 676 (513 cone gates, 20 flops, 143 repair and hold cells)
   * - cells removed
     - at most 500
     - 310
   * - release cells resized
     - 0
     - 0
   * - release cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 3,900
     - 1,713
   * - scan chains
     - 12 within 5%
     - 1,364 to 1,384
   * - router violations
     - 0
     - 0

The release run f4 signed off both layouts from a fresh clone of f1251d7.
Its ECO database came out byte for byte equal to x1's (DEF sha256
``89d749c3...``, netlist ``722c211d...``), and release 1.0's to the recorded
checksums.

=============================  ================  ================
Sign-off figure, run f4        Release 1.0       Release 1.1
=============================  ================  ================
setup slack, SS ``func``       +25.8 ps          +25.8 ps
setup slack, SS ``shift``      +2,617.0 ps       +2,616.7 ps
hold slack, FF, both modes     +6.5 ps           +6.5 ps
power, workload run at TT      79.6 mW           79.7 mW
static IR drop                 1.22%             1.22%
clock skew                     22.9 ps           23.0 ps
register-to-port skew          9.6 ps            10.0 ps
SLVT share (own check)         9.53%             10.01%
cells placed / synthesized     82,678 / 73,559   83,044 / 73,584
wire length                    520,432 um        529,644 um
=============================  ================  ================

The worst setup path of both layouts is the predistorter's coefficient
product, which the ECO leaves alone. The ECO adds 0.1 mW, mostly in the
clip flag's transport and the count.

Paths that the change touches
-----------------------------

``flow/eco_paths.tcl`` times every path into and out of the 37 new and
changed registers on the extracted ECO layout
(``build/eco/pnr/reports/eco_paths.txt``). The worst are 49.6 ps of setup
into ``u_pd.clip`` at SS and 15.3 ps of hold at FF on a path out of a
changed register.
The clip flag's path runs from ``u_pd.error[0]`` through the 17-bit sum of
``x`` and ``e`` and the compare with its two ends::

    Startpoint: u_pd.error[0]$_DFF_P_
    Endpoint: u_pd.clip$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
      77.33  374.87 v u_pd.error[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...
      26.58 1001.42 ^ eco_104797/Y (AND2x2_ASAP7_75t_L)
             1051.34   data required time
              49.59   slack (MET)

The transport stages have 325 to 405 ps of setup slack, the count 156 to
189 ps and the read multiplexer into ``rsp_stage_data`` 115 to 162 ps. The
release paths keep their slack: the worst setup path at SS is still the
predistorter's coefficient product (``u_pd.coef_active[2][11]`` copy 1).

Bench and mutants
-----------------

Every vector set of release 1.0 runs on the patched RTL with a closing
``CLIP_COUNT`` read that the model answers. Four sets are new:
``clip_workload`` (clipping on both channel types, through ``GAIN`` and
through predistorter coefficients, at both ends and exactly at 32765 and
32766), ``clip_meet`` (the clear meeting a clipped sample, reads near clips,
waiting and multi-word reads, the release probe), ``clip_saturate`` (65,535
clipped samples and more) and ``clip_reset`` (resets in mid-traffic, of 1 to
8 cycles at three release phases, and reads from count 0 on). Fourteen hand
mutants of the new logic (both ends of the clip condition, the reset and
settle gating of the flag, a window one stage short and long, the clear
against a clip, saturation, the increment, the address decode, the reset
value, a late clear, a stop at ``0xFFFE``, a clear by a neighbouring write)
were each run through all twelve bench runs, and all 14 fail at least one.
The flag without its reset gating was caught only after ``clip_reset`` got
resets of one cycle: it lets a flag captured at reset edge 3 through, which a
longer reset clears in the transport stages. The sign-off's own mutants of
the patched design are in run f4.

What failed on the way
----------------------

- The first placements put every new cell at the mean of its neighbours in
  one pass of rounds. The shared reset inverter and the count's own nets drew
  the three transport stages together beside the count, 117 um from the clip
  flag, against the specification's one stage per 100 um. Placing registers
  first, and transport chains evenly, fixed it.
- Scan links of release 1.0 run through repair buffers and inverter pairs,
  which the first insertion of new flops did not follow; the stage now walks
  back through them and checks the parity.
- ``make eco-views`` first called the release's ``views`` target with the ECO's
  folder, which rebuilt release 1.0 from the floorplan into the ECO folder.
  The ECO run was made again from a clean folder, and the views now have a
  recipe without the stage chain. Release 1.0's database was not touched
  (``make release-check`` passed).
- Run s4 failed the gate-level runs of both configurations: a check added to
  the bench for answer words taken in a reset also judged the run's first
  reset, where the netlist still holds its power-up state. The bench now
  leaves that reset alone (commit 2477910).
- Run s4 also found 49 nets of the ECO layout with partial parasitics. The
  stage was first changed to take out the wires of every touched net (587)
  before the incremental route, so that each is laid again whole (commit
  0a7b021, 40 more hold buffers, 703 cells added instead of 663). Run s5
  found the same 49 nets. They were the nets on the pins of the new flops,
  whose names the stage had made with bare brackets (``clip_count[0]``)
  where release 1.0 escapes them, so the DEF named their pins as bus bits and
  the parasitics did not reach them. s5 also showed a hold miss of 2.7 ps on
  one such net. The new flops now get escaped names (commit 41d7bfb).
- Run s6 found 85 ps of clock slew at two transport stages, against a bar of
  60 ps. Each new flop had taken the clock leaf of the nearest flop of its
  own unit, and the register file lies 170 to 260 um west of those stages.
  A new flop now takes the leaf of the nearest flop of any unit on its clock,
  never a clock gate's input (commit f1251d7). The new flops' clock pins see
  28 to 46 ps, and 676 cells are added instead of 703. s6 had passed every
  other check it ran and recorded the ECO's figures, which f4 held the final
  layout to.

Not checked
-----------

- The difference of the ECO netlist from release 1.0's was not proved to lie
  in the listed registers alone; the proofs are of the ECO netlist against
  the patched RTL (sign-off) and of the routed netlist against the netlist of
  the edit (``make eco-equivalence``).
- The scan chains were checked by the scan shift simulation of the ECO
  netlist, not by an ATPG run.
