Routing and GDS (g1 to g3, n7 to n9, s1)
========================================

The routing stage (``make route``, ``flow/route.tcl``) reads the clock tree
database and writes ``build/pnr/final.odb``, ``final.def`` and the routed
netlist ``final.v``. Signals are routed on M2 to M7 and clocks on M4 to M7,
with 25% of each layer held back in the global route. M8 and M9 carry only
the supply grid. The steps are a global route, repair of setup and hold on its
wires with incremental rerouting, the antenna check, the detailed route,
filler cells, and the checks of the finished layout. The stage stops if the
router leaves a violation or a net without wire, or if its violation report
is missing or cannot be read. The database and the DEF are written before any
extraction.

``make gds`` streams the DEF with KLayout (``flow/gds.py``), and ``make
final_timing`` extracts the routed layout and times it (``flow/final_timing.tcl``).
Run g3, on the tree of k2, is the current layout. Runs g1 and g2 were made on
the tree of k1.

Global route
------------

No gcell edge of g3 needs more tracks than it has. 10 edges after the first
pass, and 9 after repair, exceed the capacity less the 25% held back, by one
track each (26 and 25 in g2). The tightest area is at (116.3, 31.9) um in the
SC-QAM engine, at 95% of what detailed routing can fill, where placement also
had its tightest area. Detailed routing was therefore started at once.

Repair on the global-route wires met hold at FF (from -1.7 to +7.7 ps) with
1,219 hold buffers, since it also pads endpoints that meet hold by less than
the 5 ps margin, and swapped 4,453 cells to another threshold voltage. Setup
stayed at -15.9 ps on the reset path described in Clock tree, section Run k2.

The technology LEF of ASAP7 holds no antenna rules, so the antenna check
cannot find anything, and it reported 0 nets on the global route and on the
final layout. Antennas are therefore unchecked on this kit, and no diode cell
is used.

Detailed route and fill
-----------------------

The detailed route of g3 took 14 s on 8 threads. Its violation count fell
from 6,508 after the first pass to 0 after the sixth, and stayed at 0.

Run g1 stopped at the filler step, because the rows of SLVT cells need the
SLVT fillers and only the LVT ones were given. Runs g2 and g3 give both.

::

    route: 0 router violations, 0 nets without wire, 0 antenna violations
    route: 81749 cells, 15.5% SLVT
    Design area 19442 um^2 55% utilization.

On g2, a second run of the stage after a change to the reading of the
violation report, and a third run of the clone, clock and routing stages
after the scene set-up was moved into ``flow/scenes.tcl``, each wrote the
same DEF, byte for byte. On g3, a run of the clock and routing stages in a
folder of its own, after the SRAM leaves came to be chosen before any SRAM
buffer is added, wrote the same DEF and netlist, byte for byte, and so did a
last run of ``make final`` from the floorplan on, with the scripts as they
stand (6 min 56 s).

Timing after routing
--------------------

Parasitics are extracted with the kit's rules and written to
``build/pnr/final.spef``. The SDC of each mode is read with the tree built, so
clocks are propagated. The slack is the worst of each scene, and the total
sums the negative slacks of all endpoints.

=====  ======  =====  =========  =========  ===============  ========
Mode   Corner  Check  g2 ps      g3 ps      Total negative   Failing
=====  ======  =====  =========  =========  ===============  ========
func   SS      setup  +30.3      +19.3      0                0
shift  SS      setup  +2,586.5   +2,575.5   0                0
func   FF      hold   +8.2       +7.8       0                0
shift  FF      hold   +8.2       +7.8       0                0
func   SS      hold   +20.6      +23.1      0                0
shift  SS      hold   +20.6      +23.1      0                0
func   FF      setup  +195.6     +189.2     0                0
shift  FF      setup  +2,751.8   +2,745.4   0                0
=====  ======  =====  =========  =========  ===============  ========

The totals and counts are those of g3. The worst setup path of g3 at SS in
``func`` is the reset input path at +19.3 ps, with 18.6 ps in its new input
buffer, then a register of the SC-QAM equalizer at +58.9 ps. From run k2 the
reset path gained 37.8 ps, mostly because the clock arrival at its reference
register fell from 421.0 ps on the estimated clock wires to 385.5 ps on the
extracted ones. The extraction left 207 cell outputs without parasitics,
and a script found that none of them drives a load. The limit report lists no
slew, capacitance or fanout violator. The clock arrival and slew figures are
in Clock tree, section Clock arrival.

=========================  ======  ======  ======
Stage (run)                Cells   SLVT    Area um2
=========================  ======  ======  ======
placement (p2)             78,404  9.7%    18,901
clone (c2)                 77,074  10.5%   18,919
clock tree (k2)            80,526  10.8%   19,289
routed (g3)                81,749  15.5%   19,442
=========================  ======  ======  ======

Cells exclude taps, fillers and the SRAMs, and include the port and SRAM
clock buffers. The clone stage removed more buffers in its repair than it
added registers.

GDS
---

``flow/gds.py`` reads the DEF with the technology, cell and SRAM LEFs named
in full, since the LEF paths of the kit's technology file count from the
DEF's folder. It clears the LEF abstracts of the cells and merges the LVT and
SLVT cell GDS of the kit. fakeram has no layout in the kit, so its two
masters stay empty and the SRAMs are black boxes in the GDS. Pins keep the
layer map of the kit (datatype 251, labels on datatype 2), and no copy to
another datatype was made, as nothing in the kit or the sign-off notes asks
for one on ASAP7. The script fails if a used cell other than fakeram has no
layout, or if any of the router's vias from M1 to M7 is missing.

::

    gds: build/pnr/final.gds, top aquarius_duc, 176 masters, empty: fakeram7_128x64 fakeram_256x128
    gds: vias VIA12 270792, VIA23 338798, VIA34 95315, VIA45 42480, VIA56 15466, VIA67 7393

Each check failing once
-----------------------

====  ================================================  ===============================================
Run   Broken input                                      Result
====  ================================================  ===============================================
n7    kit copy whose SLVT cell GDS holds no cells       ``gds: no layout for 80 cells, first
                                                        AND2x2_ASAP7_75t_SL``, exit 1
n8    kit copy whose technology LEF lacks the router's  ``gds: router vias missing: VIA12 VIA23 VIA34
      vias                                              VIA45 VIA56 VIA67``, exit 1
n9    routed database of g2 with one register moved     30 violations read from the report, ``route:
      by two sites, checked by the router               the routed layout is not clean``, exit 1
====  ================================================  ===============================================

Run n9 applied the same reading of the report and the same gate as the
routing stage to a check of the router on the changed database, in a session
of its own.

Equivalence
-----------

The routed netlist of g3 is proved equal to the netlist with the copies of the
clone stage, gate level on both sides with ``scan_en`` free (``make
equivalence-final``, run e11, 8 s), as that of g2 was (run e10). Held to the
RTL directly, the checker gave no answer on g2 (run e3). Register clones,
section Equivalence, has all equivalence runs and the way the copies are
covered.

Sign-off items
--------------

A whole sign-off run on the layout of g2 failed the clock-pin slew at TT and
the port buffers, as told in Clock tree, section Clock slew and port buffers.
Its routing, drc, lvs, ir, power, parasitics and slack items passed, and its
equivalence item proved the routed netlist of g2, copies included, equal to
the synthesized netlist (16,467 of 16,467 registers' next states). Its other
failures concern the sign-off set-up (rows of the pending list that no longer
fail, the reset crossing entry, the record) and its RTL check of the
synthesized netlist, where 1,118 registers differ, the first named in the
composite interpolator's multipliers. None of these is in the layout.

Run s1 ran ``signoff run signoff/aquarius_duc.toml --only
clocks,electrical,slack`` on g3, into ``build/pnr/signoff_partial``, in 20
minutes on 8 cores. Every item of the three checks passed but the pending
rows, which fail because nothing under them fails any more.

::

    slew/func/TT pass 23.925 ps (at most 60), u_mixer.g_lane[1].u_lane.scaled_q_for_cos[12]$_DFF_P_/CLK; 0 of 16221 pins over
    port_skew/func/SS/clk pass 0.0096632 ns (at most 0.04069), u_pd.fb_sample[2]$_DFF_P_/CLK at 0.3478, mean 0.3575; 0 of 603 port registers over
    figures: period_ns=0.8138 setup_slack_ns=0.01762 hold_slack_ns=0.007612
    SIGNOFF FAIL aquarius_duc (not signed off): 0 passed; failed: slack, clocks, electrical; not run: ...

Sign-off reads +17.6 ps of setup and +7.6 ps of hold where the flow reads
+19.3 and +7.8 ps. The port buffer item passed. The pending rows of
clocks, electrical and slack, and those of the checks that passed in the run
on g2, no longer hold and can be taken off the pending list.

Times
-----

Stage times of g3 on 8 threads, with one other run beside them.

=================  ==========
Stage              Wall clock
=================  ==========
clone (c2)         13 s
clock tree         1 min 51 s
routing            1 min 26 s
GDS                22 s
routed timing      23 s
routed picture     16 s
=================  ==========

Not checked
-----------

* The routed timing is from one extraction read by all four scenes in one
  session. Sign-off times each mode and corner in a session of its own.
* The reset input path meets after routing only because the tree's latency
  falls from the estimate. Its ``set_max_delay`` of 813.8 ps less the input
  delay of 370 ps leaves 443.8 ps, and the clock arrival at the reference
  register (385 to 427 ps in these runs) takes most of it, before an input
  buffer of 19 ps and 20 ps of setup. This is a question for the
  constraints, which this flow does not change.
* ASAP7 has no antenna rules, so antennas are not checked.
* Pins were not copied to another datatype in the GDS.
* ``doc/layout.png`` is the routed picture of g3 (``make doc-picture``), with
  signal wires on M5 to M7.
