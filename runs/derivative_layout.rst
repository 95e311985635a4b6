Four-channel derivative: outline and layout
===========================================

The derivative ``aquarius_duc4`` is laid out from the flat netlist of
``aquarius_duc`` synthesized at four SC-QAM channels, under the derivative's
name, in ``build/aquarius_duc4`` (``make final TOP=aquarius_duc4``). Its
outline is derived in the specification (Floorplan, Four-channel
derivative): 312 rows of 8,464 sites, a core of 457.056 x 84.240 um and a
die of 459.216 x 86.400 um (39,676.3 um2), with every pin at release 1.0's
height and the east pins 37.044 um further east. Runs d1 to d8 built it, and
run b2 rebuilt the two-channel block from the same source with the same
Makefile. Run d8 is the record run, on the committed flow, and it gave run
d6's placed and routed DEF and routed netlist byte for byte.

SC-QAM SRAMs and the trial route
--------------------------------

Run d1 placed the two 128x64 SRAMs at the base's share of the SC-QAM
engine's band, 151.3 um from the core's west edge. Placement met timing
with ideal clocks, but the trial global route at placement overflowed by
815 tracks on 802 gcell edges, four times the base's 206. All of it lay on
the horizontal layers: 136 tracks on M2, 390 on M4 and 285 on M6, whose
usage rose to 37.8% and 44.5% (base 33.6% and 40.6%). The tightest area,
at (153.9, 27.4) um, needed 105% of what detailed routing can fill (the
router's lines are in Tools, Log excerpts).

Of the 683 congested gcell edges in its report, 377 lie between 140 and
160 um and 198 between 120 and 140 um, that is against the SRAMs' west
face. The SRAMs block M1 to M4, so between them only the gap in the middle
and M6 over them carry east-west wires. In the placed picture the CIC lanes
(``u_scqam.g_lane[*].u_cic``, mean x 110 and 130 um) and the half-band
filters (122 um) lay west of the SRAMs, and the engine's 908 um2 of growth
went there with them. The cure is to move the pair east, towards the end of
the engine where the comb and the mixer's settings sit, so that the engine's
logic has room on both sides of them. The same netlist was placed with the
pair at 163.0, 170.0 and 178.0 um and, as a control, at 151.3 um with the
placement density lowered from 0.65 to 0.60:

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs' west edge
     - Overflow, trial route at placement
     - Setup, ideal clocks
     - SLVT
   * - d1
     - 151.3 um
     - 815
     - +9.1 ps
     - 10.1%
   * - d5
     - 151.3 um, density 0.60
     - 693
     - +14.6 ps
     - 8.9%
   * - d2
     - 163.0 um
     - 130
     - +14.3 ps
     - 9.8%
   * - d3
     - 170.0 um
     - 107
     - +11.4 ps
     - 9.1%
   * - d4
     - 178.0 um
     - 86
     - +8.7 ps
     - 9.0%

A lower density spread the cells but left the wires where they were. The
flow takes 170.0 um, which halves the base's overflow and keeps more setup
slack than 178.0 um. The route stage's own global route of run d6 then
reported 29 tracks of overflow (the base's run b2: 68), and the detailed
router left no violation.

Reset input at the clock tree
-----------------------------

``rst_n`` is held by ``set_max_delay 813.8 -ignore_clock_latency``, while
its input delay of 370 ps counts from the mean register arrival. Its slack
therefore falls one for one with the tree's insertion delay. The derivative
has 19,096 register clock pins against 16,569, over a strip 37 um longer,
and its tree came out with one more level. At the first clock tree of the
derivative (run d1, on estimated clock wires) the path failed::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_reset_sync.rst_meta_n$_DFF_P_
                            370.00  817.18 ^ input external delay
         1    2.38    9.26   15.82  833.00 ^ input21368/Y (BUFx6f_ASAP7_75t_SL)
                      9.39    0.57  833.57 ^ u_reset_sync.rst_meta_n$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
                            813.80  813.80   max_delay
                            -22.01  791.79   library setup time
                                    -41.78   slack (VIOLATED)

The reference arrival was 447.2 ps. With the SRAMs at 170.0 um (run d6)
the tree gave 424.8 ps and -15.1 ps, and the worst setup on global-route
wires was -20.7 ps.
On extracted wires the arrival falls to 380.4 ps and the path meets with
+30.0 ps, which is then the worst setup path of the layout (base b2:
+44.3 ps at 366.1 ps). The figure at the clock tree is thus no guide to
the routed one, and the margin rests on the extracted tree.

Run d7 built the tree on run d3's placement from BUFx12, BUFx16f and
BUFx24 cells in place of BUFx4, BUFx8 and BUFx12. The mean register arrival
at the clock tree fell from 421.6 to 370.7 ps and ``rst_n`` met there with
+27.4 ps, and after routing with +69.1 ps, but the layout's worst setup fell
to +14.3 ps and the register spread at the tree rose from 15.5 to 26.2 ps.
It was not taken, since the base's tree already meets after routing.

Routed layout
-------------

Run d8 (``make own-checks TOP=aquarius_duc4`` and ``make views
TOP=aquarius_duc4``), against the two-channel rebuild b2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Two channels (b2)
     - Four channels (d8)
   * - core
     - 420.012 x 84.240 um
     - 457.056 x 84.240 um
   * - synthesized cells, registers
     - 73,310, 16,206
     - 81,691, 18,742
   * - placed cells
     - 80,128
     - 90,470
   * - routed cells
     - 84,714
     - 95,270
   * - design area
     - 19,755 um2
     - 21,452 um2 (55.7% of the core)
   * - setup at SS, ``func``
     - +17.8 ps
     - +30.0 ps
   * - setup at SS, ``shift``
     - +2,600.5 ps
     - +2,586.2 ps
   * - hold at FF, both modes
     - +6.6 ps
     - +6.8 ps
   * - ``rst_n`` bound, routed
     - +44.3 ps
     - +30.0 ps
   * - mean register clock arrival at SS, spread
     - 335.5 ps, 27.0 ps
     - 362.3 ps, 26.8 ps
   * - overflow, route stage's global route
     - 68
     - 29
   * - router violations
     - 0
     - 0
   * - global-route wire length
     - 723,716 um
     - 843,602 um
   * - SLVT share
     - 10.00%
     - 14.34%
   * - scan chains
     - 12 of 1,380 to 1,381
     - 12 of 1,591 to 1,592
   * - spare groups, farthest register
     - 80, 20.8 um
     - 88, 21.4 um
   * - longest transport steps
     - 88.9, 87.2, 84.3 um
     - 96.1, 79.1, 68.9 um

From d8's own checks::

    PASS outline: core 457.06 x 84.24 um in 312 rows (frozen at 312), 5.43:1 with the long edges east-west, target 5.43:1 east-west, or less at the least height for the capture srams
    PASS pin places: 98 west and 27 east pins at the heights and on the layers of release_1_1_abstract.txt, on their edges
    PASS slvt share: 14.34% (13666 SLVT, 81604 LVT, 0 RVT), at most 28%
    PASS latency: 12 register stages from u_pd.x_input to the port register on the shortest path, at most 12
    PASS transport spacing: u_pd.clip, 1 bits, 3 stages over 367.0 um, longest step 96.1 um (u_config.clip_transport[0] to u_config.clip_transport[1]), limit 100 um, longest with y added 102.9 um
    PASS clock tree ss: u_scqam.u_tap_ram.u_macro/clk at 399.6 ps, +12.1 ps from the mean register arrival, within 40.7 ps (5% of the period)
    PASS abstract: SIZE 459.216 86.400, 127 pins with the same direction, use, layers and shapes as the reference, the east edge 37.044 um further east

The clone record gave 147 registers, 178 copies and 0 faults. The
project's equivalence recipes proved the routed netlist equal to the
netlist with the copies (``equivalence-final``), and the synthesized and
the placed netlists equal to the RTL of ``aquarius_duc`` at four channels
(``equivalence-recipe`` and ``equivalence-ci`` with
``TOP=aquarius_duc4``), each with exit 0. The hand-off views in
``build/aquarius_duc4/views`` all name ``aquarius_duc4`` (GDS top cell, LEF
macro, Liberty libraries and cell, netlist module, SPEF design, constraints),
and their constraints time within 0.05 ps of the routed session. The early
sign-off on d8's placed DEF (``signoff run signoff/aquarius_duc4.toml
--early``) passed its placement, exceptions, constrained and sdc checks,
and ``--only lock,design`` passed the design check's 14 items.

The two-channel block
---------------------

Run b2 rebuilt the two-channel block with ``make final`` after the
configurations were added. It meets setup at SS with +17.8 ps and hold at
FF with +6.6 ps, with no router violation. Release 1.3 gave +23.0 and
+6.2 ps on its own RTL. The source now folds release 1.4's ``CLIP`` flag
and the revision fields of ``BUILD``, and synthesizes to 73,310 cells
against 73,450, so the placement and repair differ from release 1.3's.

The flow of commit 5c3f63a, before the configurations were added, was run
with ``make final`` on the same source in a scratch copy. Its synthesized
netlist, placed and routed DEF, routed netlist and timing report equal
b2's byte for byte. Its GDS differs only in the date fields of the library
and structure headers: of 14,850,884 records, none other differs.

What failed or was not checked
------------------------------

The items below are those of runs d1 to d8. Release 2.0's record (run
record ``release_2_0``) gives what came after: the benches of the scan
shift and reset checks reach both configurations by the top's name, the
derivative's first sign-off (s10) failed on ``rst_n`` and on the slew of
the ``scan_en`` tree, and the fixed layout passed (s13, f10).

- The scan shift and reset checks of ``make own-checks TOP=aquarius_duc4``
  fail, because their benches instantiate ``aquarius_duc`` by name and the
  simulator finds no such module in the derivative's netlist (Tools, Log
  excerpts)::

      FAIL scan shift: simulator exit 1, 0 of 12 chains passed, log build/aquarius_duc4/checks/scan_shift/sim.log
      FAIL reset xprop: aquarius_duc4.v, simulator exit 1, 0 of 4 outputs passed, log build/aquarius_duc4/checks/reset_xprop/sim.log

  On copies of d8's routed and synthesized netlists with the module named
  ``aquarius_duc`` again, the same scripts passed all 12 chains and all 4
  outputs. The failure stays listed until the benches reach both
  configurations. The RTL half of the reset check ran the RTL at its
  default of two channels, so it says nothing of four.
- ``make check-floorplan``, and with it ``make ci-flow``, fails its scan
  chain item once a build has gone past placement, in both configurations
  and at commit 5c3f63a alike: the clone stage rewrites ``scan_chains.txt``
  with the register copies, while the check reads the placed DEF
  (``16569 flops listed, 16569 distinct, 16366 scan flops in the layout``
  in b2). CI builds only to placement and does not meet it, and
  ``make own-checks`` reads the routed DEF, on which the item passes. It
  was left as it is.
- Static IR drop was not measured. The flow has no drop analysis, and the
  sign-off's ``ir`` check has not been run on the derivative.
- The route stage's global route ended with 29 tracks of overflow, and
  detailed routing ran on it. The base's flow does the same (68 in b2).
- The clip transport chain's longest step is 96.1 um, 3.9 um under the
  limit of one stage per 100 um. Its stage count is fixed by the RTL.
- The derivative's 5.43:1 core departs from the requirements' 5:1
  (specification, Floorplan, Four-channel derivative).
- The sign-off's checks after ``design`` (bench, gate-level runs,
  equivalence, layout, timing and the rest) have not been run on the
  derivative. The lock check had nothing to compare from this worktree.
