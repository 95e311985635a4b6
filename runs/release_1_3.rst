Release 1.3: spare cells in the base layout
===========================================

Release 1.3 is release 1.2's RTL rebuilt with 80 groups of spare cells, so
that a later fix can be made in the metal layers alone (specification,
Floorplan, Spare cells). The RTL, constraints and function are release
1.2's, and the outline and pins stay: ``make views`` found the LEF abstract
equal to release 1.1's pin table. Three flow changes came with it, from the
review of release 1.2: the 128x64 SRAM gates are tapped by arrival, a dry
run writes no stage stamp, and the records give the worst paths and where
the hold buffers sit.

Spare step
----------

``flow/spares.tcl`` runs after global placement and the transport
placement, before the scan stitch. It takes a 20 x 4 grid over the core,
moves a point that falls inside a macro or its halo to the nearest free
point at least 5 um from the groups placed before it, and creates 17 cells
there, all inputs on the group's low tie and outputs open. Gates, ties and
tie nets are marked do-not-touch at once, spare registers after the clock
tree. The spare registers take ``clk`` and ``scan_en`` and are stitched with
the other scan flops; none may end a chain. From run q6::

    spares: 80 groups, 1360 cells, 175.0 um2, 22 groups moved off macros by at most 17.5 um
    PASS spare cells: 80 groups of 17 cells on the 20 x 4 grid, inputs tied in their own group and
    outputs open, 160 flops on the chains; 16393 registers at most 21.1 um from a spare group
    (u_scqam.u_equalizer.access_busy$_SDFFE_PP0P_, group 04), mean 10.0 um, reach 30.0 um; widest
    group 54, a cell 4.8 um from its centre

The floorplan check counts the groups, kinds and masters, follows every
tie, the clock and ``scan_en`` of each spare register and its place on a
chain, and measures every register's distance to its nearest group. Its
cases in ``tests/cases/floorplan_check`` fail on a missing group, a group
without a kind, an open or foreign tie, registers out of reach, a spare in
use, a spare register off the clock, ``scan_en`` or its chain, a tie cell off
its net, a spare of another master and an unplaced spare.

Cost
----

Release 1.2 is the release run f5, release 1.3 the sign-off run q7 on the
layout of run q6. The release run f6 rebuilt that layout byte for byte
(routed DEF and netlist), and its record run s8 gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (f5)
     - 1.3 (q7)
   * - placed cells
     - 83,194
     - 85,074
   * - spare cells, area
     - --
     - 1,360, 175.0 um2 (1.3% of the cell area)
   * - standard-cell area
     - 13,087.6 um2
     - 13,305.0 um2
   * - hold buffers
     - 5,148
     - 5,664
   * - scan chains
     - 12 of 1,366
     - 12 of 1,379 to 1,380
   * - power, workload at TT
     - 64.77 mW
     - 65.40 mW (goal 67.7)
   * - clock tree power
     - 7.28 mW
     - 7.75 mW
   * - setup at SS, ``func``
     - +24.8 ps
     - +23.0 ps
   * - hold at FF
     - +6.7 ps
     - +6.2 ps
   * - port skew
     - 8.4 ps
     - 11.3 ps
   * - SLVT share
     - 10.81%
     - 9.16%
   * - static IR drop
     - 0.84%
     - 1.05%
   * - wire length
     - 514,122 um
     - 519,812 um

The spares cost 0.63 mW on the workload (``flow/power_breakdown.py``
against f5): 0.44 mW in clock buffers, whose tree now reaches 160 more
sinks, and 0.25 mW in the spare cells themselves, almost all of it the
spare registers' clock pins. The specification's estimate was 0.3 mW; the
rest of the difference is the spread of a rebuilt layout (repair buffers
+0.20 mW, logic -0.13 mW).

SRAM clock gates
----------------

The clock stage fed each 128x64 SRAM's gate from the net above the nearest
leaf buffer, which left the arrival anywhere within the clock-tree check's
40.7 ps (-36.4 ps in run a2). It now measures the SRAM pin's arrival for
the five nets of the tree within 60 um whose arrival, with the gate's own
delay, is guessed nearest the mean register arrival, and keeps the best.
The first version (run q4) kept the best guess unmeasured and read +17.0
and +9.1 ps. From run q6's clock stage and the clock-tree check on its
routed layout::

    cts: u_scqam.u_hist_ram.u_macro clock tap clknet_leaf_14_clk, +1.1 ps from the mean register arrival 391.1 ps, +21.1 ps before
    cts: u_scqam.u_tap_ram.u_macro clock tap clknet_leaf_114_clk, +4.2 ps from the mean register arrival 391.1 ps, +19.3 ps before
    PASS clock tree ss: u_scqam.u_tap_ram.u_macro/clk at 366.9 ps, +9.0 ps from the mean register arrival, within 40.7 ps (5% of the period)
    PASS clock tree ss: u_scqam.u_hist_ram.u_macro/clk at 363.3 ps, +5.4 ps from the mean register arrival, within 40.7 ps (5% of the period)

The margin to the bar is thus 31.7 ps at SS on the routed layout (40.7 less
9.0), against 18.0 ps in release 1.2. At FF the two pins read +1.9 and
+0.7 ps.

Dry run
-------

The synthesis stage's command holds ``$(MAKE)``, so ``make -n`` executed its
recipe line, the inner make printed its commands, and the line wrote the
stamp. Before the fix, in a scratch build with a stale netlist::

    $ make -n synth BUILD_DIR=/tmp/dry/build
    ...
    synth: done in 0 s, log /tmp/dry/build/pnr/logs/synth.log
    $ ls /tmp/dry/build/stamps/
    synth.sha256
    $ make synth BUILD_DIR=/tmp/dry/build
    synth: inputs unchanged, kept

After it, the line checks for ``-n`` and writes no stamp::

    $ make -n synth BUILD_DIR=/tmp/dry/build
    synth: dry run, the stage would run and its stamp is left as it was
    $ ls /tmp/dry/build/stamps/
    $ make -n synth BUILD_DIR=/tmp/dry/build
    synth: dry run, the stage would run and its stamp is left as it was

Hold buffers
------------

``flow/hold_buffers.tcl`` follows each hold buffer to the endpoints that
it feeds. A buffer that feeds two classes counts in the first of transport
chains, scan shift, SRAM inputs and other.

.. list-table::
   :header-rows: 1

   * - Class of endpoint
     - 1.2 (f5)
     - 1.3 (q6)
   * - transport chains
     - 0
     - 176
   * - scan shift (``SI``)
     - 3,184
     - 3,459
   * - SRAM inputs
     - 1,304
     - 1,131
   * - other registers
     - 660
     - 898
   * - total, area
     - 5,148, 422.5 um2
     - 5,664, 458.4 um2

Scan shift takes most of them, as in release 1.2: the chains are stitched
by location across gated and free branches, and a spare register adds a
link to each chain it joins. The 176 buffers at the transport chains are
new in release 1.3 and were not traced further; their chains' steps stay
within the 100 um of the specification (87.4, 85.5 and 64.6 um). Hold
buffers were not a target of this release.

Worst paths
-----------

From the sign-off's own timing reports of run q7 (``flow/worst_paths.py``);
the limiting term is the largest that takes slack away.

.. list-table::
   :header-rows: 1

   * - Check
     - Start, end
     - Slack ps
     - Limited by
   * - setup ``func`` SS
     - ``u_ofdma.g_channel[0].u_halfband.weight_q[2]`` to ``u_mult_q.low_product[21]``
     - 23.0
     - full adder ``_121512_/SN``, 101.2 ps of 733.0 ps in 19 stages
   * - setup ``func`` SS
     - ``u_mixer.g_lane[0].u_lane.input_gain_i[11]`` to ``u_gain_mult_i.high_product[21]``
     - 25.6
     - clock-to-output of the start register, 78.3 ps
   * - setup ``func`` SS
     - ``u_mixer.g_lane[1].u_lane.sin_for_q[10]`` to ``u_mult_is.high_product[22]``
     - 25.7
     - full adder ``_103309_/SN``, 76.8 ps
   * - hold ``func`` FF
     - ``u_pd.coef_active[0][3]`` to ``u_pd.coef_active[0][4]`` (``SI``)
     - 6.2
     - uncertainty 8.0 ps against 31.4 ps of skew
   * - setup ``shift`` SS
     - ``rst_n`` to ``u_reset_sync.rst_meta_n``
     - 2,596.5
     - the 2.0 ns input delay

The setup paths are the multipliers' partial-product trees, as in release
1.2, and the worst hold paths are scan links.

What failed on the way
----------------------

- Run q1 stopped at the spare step: a tie net marked do-not-touch refuses
  new connections (``ODB-0373``), so nets are marked after the group is
  connected.
- Run q2 stopped at ``check_setup``: 160 unclocked spare registers, since
  the step connected only pins of signal type and a register's clock pin is
  of clock type.
- Run q4's clock stage kept the best-guessed tap without measuring it
  (+17.0 ps); run q5 measures five.
- The reading of the plan (design review R48 to R57) found the floorplan
  check without spare code, pairs of groups on one spot of the capture pin
  channels, a spare register that a later stitch could remove, and power
  and reach estimates that left terms out. Run q6 carries the fixes.

Not checked
-----------

- The hold buffers at the transport chains were counted, not traced to a
  cause.
- The warnings of repair about the 80 spare tie cells are not counted, so a
  warning about a tie of the design's own logic would not stand out.
- Spares sit where the grid puts them; no group was placed by the density
  of the logic around it.
