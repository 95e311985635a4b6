Runs
====

Every run of the flow that decided something is listed here, failed ones
too. Slack is at SS in ``func``. Up to placement it is taken with ideal
clocks, at the clock tree with the propagated clock on estimated wires, and
after routing on extracted wires. Hold is at FF from the clock tree on, the
worse of ``func`` and ``shift``. Overflow counts tracks over the adjusted
capacity of the global route, that of placement or, for routing runs, that of
the routing stage. DRC counts router violations of the trial route of one
capture SRAM, or for routing runs of the whole layout. Area is the design
area, and cells are placed standard cells without taps and fillers
(synthesized cells where the run stopped earlier). The records beside this
table hold the report lines, the diagnosis and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 4 8 18 12 6 6 7 7 6 7 8 20

   * - Run
     - Date
     - Commit or state
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Cells
     - Note
   * - r1
     - 2026-12-19
     - aea681b with uncommitted RTL edits; flow before this change
     - trial route, failed
     - --
     - --
     - --
     - --
     - 534
     - --
     - 73,096 synth.
     - turned capture SRAMs (Trial route of a turned capture SRAM)
   * - r2
     - 2026-12-19
     - RTL as in r1; upright floorplan
     - placement, trial route
     - +9.6
     - 0
     - not printed
     - 15
     - 0
     - 18,917
     - 78,743
     - first placement at 2 channels (Placement at 2 channels)
   * - n1 to n5
     - 2026-12-19
     - netlist of r2, one input broken in each
     - floorplan or placement, stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - each check fails once (CI flow and its checks)
   * - t1
     - 2026-12-19
     - aea681b RTL; flow before this change
     - trial route, failed
     - --
     - --
     - --
     - --
     - 534
     - --
     - 74,111 synth.
     - turned capture SRAMs on the committed RTL
   * - p1
     - 2026-12-19
     - aea681b RTL; this flow
     - ci-flow, equivalence-ci, early sign-off
     - +24.1
     - 0
     - -7.8
     - 8
     - 0
     - 18,997
     - 79,818
     - equivalence proved, early sign-off PARTIAL with no failure, 9.9% SLVT
   * - n6
     - 2026-12-19
     - placed netlist of p1 with one gate inverted
     - equivalence, not proved
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - exit 2 after 15.5 minutes, so the recipe fails
   * - p2
     - 2026-12-20
     - 4156b6e (RTL of 66788dc); this flow
     - ci-flow, equivalence-ci, early sign-off
     - +6.8
     - 0
     - -7.0
     - 63
     - 0
     - 18,901
     - 78,404
     - current layout; equivalence proved, early sign-off PARTIAL with no
       failure, 9.7% SLVT; picture in doc/
   * - h1
     - 2026-12-20
     - netlist of p2, 56% utilization target
     - floorplan
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - core raised from 300 to 312 rows, 53.8% at the start
   * - c1
     - 2026-12-20
     - bd83f8e with this flow; placement of p2
     - clone
     - +16.2
     - 0
     - -7.0
     - --
     - --
     - 18,908
     - --
     - copies by fanout alone, 166 registers into 198 copies (Register
       clones)
   * - c2
     - 2026-12-20
     - as c1, with a slack bound on the coefficient words
     - clone
     - +18.4
     - 0
     - -7.0
     - --
     - --
     - 18,919
     - 77,074
     - 154 registers into 183 copies (Register clones)
   * - e1 to e7
     - 2026-12-20
     - netlists with copies, against the RTL or the placed netlist
     - equivalence, not proved
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - no answer (exit 2) or stopped, no counterexample (Register clones)
   * - e8 to e11
     - 2026-12-20
     - placed netlist against the RTL; c2, g2 and g3 against the copies of c2
     - equivalence, proved
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - with the clone check between them (Register clones)
   * - k0
     - 2026-12-20
     - database of c1
     - clock tree
     - +16.0
     - 0
     - +5.4
     - --
     - --
     - 19,286
     - --
     - first tree, before the arrival report (Clock tree)
   * - k1
     - 2026-12-20
     - database of c2
     - clock tree
     - -14.5
     - -14.5
     - +6.2
     - --
     - --
     - 19,312
     - 80,838
     - reset input path, see Clock tree; port registers within 4.6 ps of
       the mean
   * - g1
     - 2026-12-20
     - database of k1
     - routing, failed at fill
     - -12.0
     - -12.0
     - +7.3
     - 25
     - 0
     - --
     - --
     - slack on global-route wires; no SLVT fillers given (Routing and GDS)
   * - g2
     - 2026-12-20
     - database of k1
     - routing, GDS, routed timing
     - +30.3
     - 0
     - +8.2
     - 25
     - 0
     - 19,455
     - 82,161
     - 14.0% SLVT; clock slew at TT and port buffers failed at sign-off
       (Clock tree)
   * - k2
     - 2026-12-20
     - database of c2; own buffer for each SRAM clock pin, port buffers
     - clock tree
     - -18.5
     - -18.5
     - +5.7
     - --
     - --
     - 19,289
     - 80,526
     - reset input path; clock-pin slew 37.3 ps at SS (Clock tree)
   * - g3
     - 2026-12-20
     - database of k2
     - routing, GDS, routed timing
     - +19.3
     - 0
     - +7.8
     - 9
     - 0
     - 19,442
     - 81,749
     - current layout, 15.5% SLVT, no edge over its real capacity; picture
       in doc/
   * - s1
     - 2026-12-20
     - layout of g3
     - sign-off of clocks, electrical and slack
     - +17.6
     - 0
     - +7.6
     - --
     - --
     - --
     - --
     - see Routing and GDS, section Sign-off items
   * - g4
     - 2026-12-20
     - 513b053; chains stitched again after cloning
     - clone to routing, GDS, routed timing
     - +13.9
     - 0
     - +8.4
     - 0
     - 0
     - --
     - 81,767
     - 9.7% SLVT; every copy on a chain; final sign-off layout (Scan copies
       on the chains)
   * - n7 to n12
     - 2026-12-20
     - kit copies, databases of k1 and g2, netlists of c2 and g2, one input
       broken in each
     - GDS, routing, scan enable, clone or equivalence check, stopped
     - --
     - --
     - --
     - --
     - 30 (n9)
     - --
     - --
     - each check fails once (Routing and GDS; Clock tree; Register clones)
   * - v1 to v4
     - 2026-12-20
     - 66788dc RTL, probe scenarios of the model, not kept
     - bench on RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - review cases on the frozen design; v1, v3 and v4 broke latency or
       framing (Review cases on the frozen design)
   * - g5
     - 2026-12-20
     - b43a39c; period numbers, overflow mute, packet tags
     - synthesis to routing, GDS, routed timing
     - +30.4
     - 0
     - +7.6
     - 8
     - 0
     - 19,692
     - 84,179
     - 73,447 synthesized; 15.7% SLVT; 52.3% starting utilization in the
       frozen outline
   * - s2
     - 2026-12-20
     - layout of g5; bench vectors changed while it ran
     - full sign-off, failed
     - +21.3
     - 0
     - +7.5
     - --
     - 0
     - --
     - 84,179
     - only ``record`` failed (figures moved with the RTL change); control
       mutants 17 of 20 (Sign-off)
   * - f1
     - 2026-12-20
     - fresh clone of 6e4e85b, ``make signoff`` with ``--record``
     - synthesis to GDS, views, sign-off, own checks
     - +21.3
     - 0
     - +7.5
     - 8
     - 0
     - 19,692
     - 84,179
     - SIGNOFF PASS; layout identical to g5; figures recorded (Sign-off)
   * - f2
     - 2026-12-20
     - fresh clone of 56ae1c0, ``make signoff``
     - synthesis to GDS, views, sign-off, own checks
     - +21.3
     - 0
     - +7.5
     - 8
     - 0
     - 19,692
     - 84,179
     - SIGNOFF PASS with lock and record; control mutants 19 of 20; final
       sign-off (Sign-off)
   * - w1
     - 2026-12-20
     - 5412484 RTL, and the RTL change of c29b28b
     - bench on RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``restart_fed`` and ``restart_edges`` fail on 5412484 and pass with
       the change; ``early_window`` passes on both (Restart window and word
       timing)
   * - w2
     - 2026-12-20
     - 5412484 RTL, and the RTL change of c29b28b
     - bench on RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``reset_edge`` fails on 5412484 and passes with the change;
       ``cut_dropped`` and ``read_credit`` pass on both; mutant 96 not
       caught (Configuration packets, read answers and reset handshakes)
   * - w3
     - 2026-12-20
     - 5412484 RTL, and the RTL change of c29b28b
     - bench on RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``scqam_rules`` passes on both; 30 latencies after restarts at 138
       (SC-QAM rules on every channel and rate)
   * - g6
     - 2026-12-20
     - c29b28b; restart windows, ``in_ready`` ahead of reset
     - synthesis to routing, GDS, routed timing, views
     - +13.7
     - 0
     - +6.5
     - 2
     - 0
     - 19,495
     - 82,678
     - 73,559 synthesized; 158 registers copied (189 copies); hand-off
       constraints within 0.03 ps of the routed timing
   * - s3
     - 2026-12-20
     - layout of g6; bench of 53c7098, ``make signoff`` with ``--record``
     - views, sign-off, own checks
     - +25.8
     - 0
     - +6.5
     - 2
     - 0
     - 19,495
     - 82,678
     - SIGNOFF PASS with lock and the die-area goal; mutants 30 of 30 and
       19 of 20 in control; figures recorded (Sign-off)
   * - f3
     - 2026-12-20
     - fresh clone of c527114, ``make signoff SIGNOFF_ARGS=--release``
     - synthesis to GDS, views, sign-off, own checks
     - +25.8
     - 0
     - +6.5
     - 2
     - 0
     - 19,495
     - 82,678
     - release 1.0: SIGNOFF PASS under the release bars with lock, record
       and the die-area goal; routed DEF equal to g6's (Sign-off)
   * - s4
     - 2026-12-20
     - 2477910 less its bench fix; ``make signoff`` with ``--record``, both releases
     - sign-off of release 1.0, ECO sign-off stopped
     - +25.8
     - 0
     - +6.5
     - 2
     - 0
     - 19,495
     - 82,678
     - release 1.0 failed ``gatesim`` only, on a bench check that judged the
       power-up state; the ECO layout had 49 nets with partial parasitics
       (ECO of release 1.1)
   * - s5
     - 2026-12-20
     - 0a7b021, ECO layout with the touched nets' wires taken out
     - ECO sign-off, stopped after ``slack``
     - --
     - --
     - -2.7
     - --
     - --
     - --
     - 83,071
     - the same 49 nets, named as bus bits, and a hold miss of 2.7 ps on one
       (ECO of release 1.1)
   * - x1
     - 2026-12-20
     - f1251d7, ECO stage on release 1.0's routed database
     - ECO to GDS, routed timing, views
     - +13.7
     - 0
     - +6.5
     - --
     - 0
     - --
     - 83,044
     - 676 cells added, 310 removed, 0 moved or resized; transport stages
       86 um apart (ECO of release 1.1)
   * - s6
     - 2026-12-20
     - layout of ce85039's ECO stage; ECO configuration with ``--record``
     - ECO sign-off of the figures' checks
     - +25.0
     - 0
     - +6.5
     - --
     - 0
     - --
     - 83,071
     - every check run passed but ``clocks`` (85 ps slew at two transport
       stages); the ECO's figures recorded (ECO of release 1.1)
   * - f4
     - 2026-12-20
     - fresh clone of f1251d7, ``make signoff SIGNOFF_ARGS=--release``
     - both releases, synthesis to GDS, views, sign-off, own checks
     - +25.8
     - 0
     - +6.5
     - --
     - 0
     - --
     - 83,044
     - release 1.0: SIGNOFF PASS, 29 passed; release 1.1: SIGNOFF PASS, 31
       passed with frozen, goals and record; own checks passed on both;
       release 1.0's DEF and netlist equal to the recorded sums, 1.1's to
       x1's; 85 minutes (Sign-off, ECO of release 1.1)
   * - b1
     - 2026-12-20
     - adc30ba, release 1.1's RTL folded into the tree
     - synthesis to GDS, routed timing, sign-off power
     - +6.2
     - 0
     - +6.6
     - --
     - 0
     - 19,556
     - 83,413
     - 79.39 mW on the workload, the reference for release 1.2's fixes;
       transport spacing failed (clip flag 342 um, coefficient words
       329 um) (Power recovery)
   * - a1
     - 2026-12-20
     - b4c2d5a, 21 clock gates; transport chains placed
     - synthesis to GDS, routed timing, sign-off power
     - +8.9
     - 0
     - +7.4
     - --
     - 0
     - --
     - 83,585
     - 64.72 mW (-14.68). Saved by item: P1 SRAM clocks 5.37, P2 FIFOs
       3.28, P3 settings 0.63, P4 banks 0.55, P5 transport 0.66, P6 lines
       0.62, P7 CIC buffers 0.42, P8 equalizer data 0.39, clock tree 2.75,
       gates cost 0.05; clock-tree check failed, tap RAM +50.2 ps (Power
       recovery)
   * - a2
     - 2026-12-20
     - 395e022, SRAM gates sized to ICGx5
     - synthesis to GDS, views
     - +12.1
     - 0
     - +7.4
     - --
     - 0
     - --
     - --
     - clock-tree check passed; the abstract check failed, 87 pins moved
       by the pin placer (Power recovery)
   * - s7
     - 2026-12-20
     - 6dcd83f, pins fixed, transport and line registers plain; ``--record``
     - synthesis to GDS, views, sign-off, own checks
     - +21.1
     - 0
     - +7.1
     - --
     - 0
     - 19,561
     - 83,194
     - SIGNOFF PASS, 28 passed with the power goal; 64.77 mW; mutants 30 of
       30 and 19 of 20; figures recorded (Sign-off, Power recovery)
   * - f5
     - 2026-12-20
     - fresh clone of 22ed37e, ``make signoff SIGNOFF_ARGS=--release``
     - synthesis to GDS, views, sign-off, own checks
     - +21.1
     - 0
     - +7.1
     - --
     - 0
     - 19,561
     - 83,194
     - SIGNOFF PASS, 29 passed with the power goal and the record; own
       checks passed; DEF and netlist equal to s7's; 41 minutes (Sign-off,
       Power recovery of release 1.2)
   * - x2
     - 2026-12-20
     - fresh clone of 0a9c063 with a trial patch (``BUILD`` bit 8), not kept
     - ECO stage on release 1.2's routed database to GDS, timing, equivalence
     - +20.2
     - 0
     - +7.1
     - --
     - 0
     - --
     - --
     - 152 cells added, 16 removed, 0 moved or resized; the path report
       failed on an ECO that adds no register, fixed (ECO stage, eco/)
   * - q1
     - 2026-12-20
     - 516e292 with the spare step
     - placement, failed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - a tie net marked do-not-touch refuses connections (``ODB-0373``)
       (Release 1.3)
   * - q2
     - 2026-12-20
     - as q1, nets marked after connection
     - placement, failed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 160 spare registers unclocked: their clock pin is not of signal
       type (Release 1.3)
   * - q3
     - 2026-12-20
     - 2a9cdc3
     - placement
     - +14.4
     - 0
     - --
     - --
     - --
     - 19,176
     - 80,448
     - 80 groups, 1,360 spare cells, every register within 21.1 um of a
       group; read by the plan's reader (Release 1.3; "p1" in commit
       messages)
   * - q4
     - 2026-12-20
     - 2a9cdc3 with the SRAM gate tap by arrival, unmeasured
     - synthesis to GDS, equivalence
     - +20.2
     - 0
     - +7.2
     - --
     - 0
     - --
     - --
     - SRAM gates +17.0 and +9.1 ps from the mean (-44.0 ps from the
       nearest leaf's feed) (Release 1.3)
   * - q5
     - 2026-12-20
     - as q4, five taps measured
     - synthesis to GDS, equivalence
     - +22.5
     - 0
     - +6.8
     - --
     - 0
     - --
     - --
     - SRAM gates +2.6 and +5.4 ps (Release 1.3)
   * - q6
     - 2026-12-20
     - 14ab134 (groups 5 um apart, no spare ends a chain)
     - synthesis to GDS, equivalence
     - +14.7
     - 0
     - +6.5
     - --
     - 0
     - 19,778
     - 85,074
     - the trial layout on which release 1.4's patch was written; SRAM
       gates +1.1 and +4.2 ps (Release 1.3; "f13c" in commit messages)
   * - q7
     - 2026-12-20
     - q6's layout, sign-off
     - sign-off
     - +23.0
     - 0
     - +6.2
     - --
     - 0
     - --
     - 85,074
     - SIGNOFF PASS, 29 passed; 65.40 mW; first sign-off of a layout with
       spares (Release 1.3)
   * - m1
     - 2026-12-20
     - b3aa647, first spare patch on q6
     - ECO stage, GDS, timing
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - 8 spares, 0 cells changed; the read of ``BUILD`` on a wrong net
       (Release 1.4; "e1" in commit messages)
   * - m2
     - 2026-12-20
     - 455320a, patch fixed
     - ECO stage to GDS, timing, paths, equivalence with the edit
     - +14.6
     - 0
     - +6.5
     - --
     - 0
     - --
     - --
     - 10 spares, 24 nets touched, 0 cells changed, 0 router violations
       (Release 1.4)
   * - m3
     - 2026-12-20
     - m1's layout, sign-off of frozen, equiv, rtl
     - sign-off, partial
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - frozen passed; equiv failed on ``rsp_stage_data[8]`` (Release 1.4;
       "so14_eq" in commit messages)
   * - m4
     - 2026-12-20
     - m2's layout, sign-off of frozen, equiv, rtl, goals
     - sign-off, partial
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - frozen, equiv and rtl passed; 25 nets rerouted (Release 1.4)
   * - f6
     - 2026-12-20
     - fresh clone of b611cb1, ``make signoff SIGNOFF_ARGS="--release --record"``
     - synthesis to GDS, ECO, views, own checks, hand mutants; sign-off refused
     - +23.0
     - 0
     - +6.2
     - --
     - 0
     - 19,778
     - 85,074
     - both sign-off runs stopped: a release run does not record; own checks
       on both layouts passed, 13 of 13 hand mutants caught; release 1.3's
       DEF and netlist equal to q6's, the ECO's to m2's (Sign-off, Release
       1.3, Release 1.4)
   * - s8
     - 2026-12-20
     - f6's build, clone of b611cb1, ``signoff run signoff/aquarius_duc.toml --record``
     - sign-off of release 1.3
     - +23.0
     - 0
     - +6.2
     - --
     - 0
     - --
     - 85,074
     - SIGNOFF PASS, 28 passed; 65.40 mW; figures recorded (Sign-off)
   * - s9
     - 2026-12-21
     - f6's build, a second clone of b611cb1, ``signoff run signoff/aquarius_duc_eco.toml --record``
     - sign-off of release 1.4
     - +23.0
     - 0
     - +6.2
     - --
     - 0
     - --
     - 85,074
     - SIGNOFF PASS, 29 passed; 0 cells changed, 25 nets rerouted; figures
       recorded; its first start beside s8 and the hand mutants was killed
       when memory ran out (Sign-off)
   * - f7
     - 2026-12-21
     - fresh clone of 221196c, ``make signoff SIGNOFF_ARGS=--release``
     - synthesis to GDS, ECO, views, sign-off, own checks, hand mutants
     - +23.0
     - 0
     - +6.2
     - --
     - 0
     - 19,778
     - 85,074
     - release 1.3: SIGNOFF PASS, 29 passed with the power goal and the
       record; release 1.4's run killed for memory beside it; own checks
       passed, 13 of 13 hand mutants caught; DEFs and netlists equal to f6's
       (Sign-off)
   * - f8
     - 2026-12-21
     - f7's build, ``signoff run signoff/aquarius_duc_eco.toml --release``
     - sign-off of release 1.4
     - +23.0
     - 0
     - +6.2
     - --
     - 0
     - --
     - 85,074
     - cut off by the machine's shutdown, no verdict, build lost; its
       first start was killed for memory beside a sign-off that a dry run
       of ``make signoff`` had started (Sign-off)
   * - f9
     - 2026-12-21
     - fresh clone of 185d0a3, ``make signoff SIGNOFF_ARGS=--release``
     - synthesis to GDS, ECO, views, both sign-off configurations one after
       the other, own checks, hand mutants (58 min)
     - +23.0
     - 0
     - +6.2
     - --
     - 0
     - 19,778
     - 85,074
     - release 1.3: SIGNOFF PASS, 29 passed; release 1.4: SIGNOFF PASS, 30
       passed, with the power goal, the record, ``[frozen]`` and the ECO's
       goals; own checks passed, 13 of 13 hand mutants caught (Sign-off)
   * - y1
     - 2026-12-21
     - 1a42add, ``make route``
     - synthesis to routing (5.4 min)
     - --
     - --
     - --
     - --
     - 0
     - 19,755
     - 84,714
     - the stages' tie check and the check of their tie warnings passed
       in all four stages: 160 spare ties, 80 driving pins, no own tie
       shared; timing after routing not run (Tie warnings)
   * - d1
     - 2026-12-21
     - 5c3f63a with the configurations uncommitted; four channels, SC-QAM SRAMs
       at 151.3 um
     - synthesis to clock tree
     - -41.8
     - -41.8
     - +5.2
     - 815
     - --
     - 21,369
     - 90,893
     - trial route crowded west of the SC-QAM SRAMs; rst_n at the first clock
       tree -41.8 ps (Four-channel derivative)
   * - d2
     - 2026-12-21
     - netlist of d1, SRAMs at 163.0 um
     - placement
     - +14.3
     - 0
     - --
     - 130
     - --
     - 20,823
     - 90,175
     - SRAM place trial
   * - d3
     - 2026-12-21
     - netlist of d1, SRAMs at 170.0 um
     - placement
     - +11.4
     - 0
     - --
     - 107
     - --
     - 20,811
     - 90,470
     - SRAM place taken
   * - d4
     - 2026-12-21
     - netlist of d1, SRAMs at 178.0 um
     - placement
     - +8.7
     - 0
     - --
     - 86
     - --
     - 20,804
     - 90,306
     - SRAM place trial
   * - d5
     - 2026-12-21
     - netlist of d1, SRAMs at 151.3 um, placement density 0.60
     - placement
     - +14.6
     - 0
     - --
     - 693
     - --
     - 20,832
     - 90,398
     - density alone leaves the crowding
   * - d6
     - 2026-12-21
     - flow of e1490b9 (a comment apart), SRAMs at 170.0 um
     - synthesis to GDS, equivalence
     - +30.0
     - 0
     - +6.8
     - 29
     - 0
     - 21,452
     - 95,270
     - rst_n -15.1 ps at the clock tree, +30.0 ps routed
   * - d7
     - 2026-12-21
     - placement of d3, clock tree of BUFx12, BUFx16f and BUFx24
     - routing
     - +14.3
     - 0
     - +6.2
     - 27
     - 0
     - 21,403
     - 95,350
     - mean register arrival 370.7 ps at the tree against 421.6; not taken
   * - d8
     - 2026-12-21
     - c36f0c2, ``make own-checks`` and ``make views`` with
       ``TOP=aquarius_duc4``
     - synthesis to views, own checks
     - +30.0
     - 0
     - +6.8
     - 29
     - 0
     - 21,452
     - 95,270
     - d6 byte for byte; abstract passed with the east edge 37.044 um further
       east; scan shift and reset checks fail on the bench's module name
   * - b2
     - 2026-12-21
     - two channels, flow of e1490b9 uncommitted, ``make final``
     - synthesis to GDS, equivalence
     - +17.8
     - 0
     - +6.6
     - 68
     - 0
     - 19,755
     - 84,714
     - the two-channel block from the folded source; rst_n +44.3 ps
   * - u1
     - 2026-12-21
     - fresh clone of c41d400, ``make fold-proof``
     - synthesis at release 1.4's revisions, equivalence
     - --
     - --
     - --
     - --
     - --
     - --
     - 73,615 synth.
     - proved equal to release 1.4's patched RTL at every output, ``scan_en``
       free, 25.2 s (Fold of release 1.4 into release 2.0)
   * - u2
     - 2026-12-21
     - release 1.4's patched RTL (185d0a3 and its patches), synthesized
     - synthesis, equivalence
     - --
     - --
     - --
     - --
     - --
     - --
     - 73,615 synth.
     - proved equal to the folded RTL at revisions 0 and 1, 38.3 s
   * - u3
     - 2026-12-21
     - both RTLs as references
     - equivalence, refused
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - the checker refuses a reference as the candidate (exit 3)
   * - u4
     - 2026-12-21
     - u1's netlist and reference, registers paired
     - equivalence, no answer
     - --
     - --
     - --
     - --
     - --
     - --
     - 73,615 synth.
     - no answer, 32,066 registers without a partner
   * - u5
     - 2026-12-21
     - folded RTL at revisions 1 and 1 (``BUILD`` ``0x112``)
     - equivalence, failed
     - --
     - --
     - --
     - --
     - --
     - --
     - 73,103 synth.
     - bad input: no answer after 1,073.5 s, no trace; the target fails
   * - u6
     - 2026-12-21
     - u5 with the reset named
     - equivalence, failed
     - --
     - --
     - --
     - --
     - --
     - --
     - 73,103 synth.
     - no answer, search budget used up at 1,247 s
   * - u7
     - 2026-12-21
     - files of 9b44ca7 before their commit, ``make hand-mutants``
     - bench of 20 mutant copies
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 20 of 20 hand mutants caught, unpatched copy passed
   * - u8
     - 2026-12-21
     - ``make hand-mutants`` on two patches that are not mutants
     - bench, failed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - both reported as not caught (comment, syntax error)
   * - u9
     - 2026-12-21
     - beff1a0's RTL at four channels, five vector sets of four channels
     - RTL bench in the simulator
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - BENCH PASS on all five, ``BUILD`` ``0x014``; two sets not made by
       the model
   * - u10
     - 2026-12-21
     - fresh clone of 09d5107, ``make fold-proof`` at revisions 1 and 1
     - synthesis, equivalence, failed
     - --
     - --
     - --
     - --
     - --
     - --
     - 73,103 synth.
     - bad input through the target: no answer after 819 s, make exit 2
   * - t2
     - 2026-12-21
     - phys branch (d8's layout), sign-off without the bench groups
     - sign-off of the routed derivative, 21 of 34 checks
     - +30.0
     - 0
     - +6.8
     - --
     - 0
     - 21,452
     - 95,270
     - 20 passed; ``rtl`` passed with the RTL's names under ``u_core``;
       ``ir`` could not run (no four-channel vector sets in that checkout)
   * - t3
     - 2026-12-21
     - the same, ``--only power`` on ``idle_channels``
     - power of the derivative, channels 2 and 3 idle
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 71.31 mW against release 1.3's 65.40 mW on the same traffic
       (+9.0%); the SC-QAM RAMs 1.35 mW of the excess (Idle channels)
   * - s10
     - 2026-12-21
     - be6ad3c, ``make signoff SIGNOFF_ARGS=--record``, stopped after the two
       sign-off runs
     - sign-off of both configurations
     - +17.4 / -0.3
     - 0 / -0.3
     - +6.5 / +4.1
     - 15 / 156
     - 0 / 0
     - 19,738 / 21,614
     - 84,626 / 96,921
     - ``aquarius_duc`` SIGNOFF PASS (28 passed); ``aquarius_duc4``
       SIGNOFF FAIL: ``slack`` (``rst_n``, -0.3 ps) and ``electrical``
       (29 ``SE`` pins at 375 ps of slew against 320 ps) (Release 2.0)
   * - s11
     - 2026-12-21
     - 6649f76's flow in a separate build (``rst_n`` from the clock source,
       route margin 20%), ``--record``
     - sign-off of the derivative
     - +23.1
     - 0
     - +4.9
     - 127
     - 0
     - 21,506
     - 96,507
     - SIGNOFF FAIL: ``electrical`` (103 ``SE`` pins up to 453 ps); 73.48
       mW (Release 2.0)
   * - t4
     - 2026-12-21
     - as s11 with the first synchronizer stage placed at the ``rst_n`` pin
     - flow to routing
     - -2.0
     - -2.0
     - +7.1
     - --
     - 0
     - --
     - --
     - the wire of ``rst_n`` shrank to 14.5 ps, but the tree came out 16 ps
       slower at the reference pin (412 ps); not kept (Release 2.0)
   * - s13
     - 2026-12-21
     - 13e5fc4, the derivative, ``--record``
     - sign-off of the derivative
     - +23.8
     - 0
     - +4.9
     - 127
     - 0
     - 21,557
     - 96,907
     - SIGNOFF PASS, 27 passed; 73.57 mW (Release 2.0)
   * - f10
     - 2026-12-21
     - fresh clone of 6909ef3, ``make signoff SIGNOFF_ARGS=--release``
     - both configurations from the RTL to GDS, views and sign-off (84 min)
     - +19.2 / +23.8
     - 0 / 0
     - +6.5 / +4.9
     - 17 / 127
     - 0 / 0
     - 19,739 / 21,557
     - 84,613 / 96,907
     - SIGNOFF PASS for both (29 passed each, records 16 of 16); own checks
       and 20 hand mutants passed; idle-channel power +6.4% (at most 3%) and
       the fold proof on the tree's RTL failed (Release 2.0)
   * - u11
     - 2026-12-21
     - 8a76be8, ``make fold-proof`` with the folded RTL of beff1a0
     - synthesis, equivalence
     - --
     - --
     - --
     - --
     - --
     - --
     - 73,615 synth.
     - equivalent to release 1.4's patched RTL (33 s) (Release 2.0)
   * - i1
     - 2026-12-21
     - 2f38432, ``make route gds`` for both (seven threads), ``--only power``
       on ``workload`` and on the derivative's ``idle_channels``
     - routed, power
     - +21.7 / +8.8 (global route)
     - 0 / 0
     - +6.8 / +7.1 (global route)
     - --
     - 0 / 0
     - --
     - 83,597 / 94,506
     - 64.11 mW and 66.20 mW idle: +3.26%, at most 3% (Idle-channel power)
   * - i2
     - 2026-12-21
     - d573dd8, the same with four threads
     - routed, power
     - +15.4 / +11.1 (global route)
     - 0 / 0
     - +7.4 / +7.1 (global route)
     - --
     - 0 / 0
     - --
     - 86,380 / 95,750
     - 63.26 mW and 63.90 mW idle: +1.02% (Idle-channel power)
   * - h2
     - 2026-12-21
     - d573dd8 with eight new hand mutants, ``make hand-mutants``
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 26 of 28 caught; a frame delay line stopped early survived (set
       ``channels`` extended) and one mutant was equivalent (replaced)
       (Idle-channel power)
   * - s14
     - 2026-12-21
     - fresh clone of d573dd8, ``make signoff SIGNOFF_ARGS=--record``
     - both configurations to views; sign-off of ``aquarius_duc``, stopped
     - --
     - --
     - --
     - --
     - 0 / 0
     - --
     - --
     - ``rtl`` could not read the RTL (the comb history had become a memory
       with a write port on each channel's clock) and ``electrical`` failed
       on 71 ``scan_en`` pins over the slew limit; the run was stopped and
       both were fixed (b106c27, e36dce7)
   * - s15
     - 2026-12-21
     - fresh clone of e36dce7, ``make signoff SIGNOFF_ARGS=--record``
     - both configurations to views, sign-off, own checks, hand mutants,
       idle-channel power, fold proof
     - +17.4 / +19.5
     - 0 / 0
     - +6.7 / +5.6
     - --
     - 0 / 0
     - 19,800 / 21,559
     - 85,520 / 96,136
     - SIGNOFF PASS for both (28 passed each, record written), 63.02 and
       71.14 mW, hand mutants 28 of 28; the derivative's floorplan check
       failed on a scan link through a clock inverter (fixed in 31b3105)
       (Idle-channel power)
   * - f11
     - 2026-12-21
     - fresh clone of b036ece, ``make signoff SIGNOFF_ARGS=--release``
     - stopped in the two-channel sign-off
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - stopped when s15's floorplan check failed, so that the release run
       would carry the fixed check
   * - f12
     - 2026-12-21
     - fresh clone of 31b3105, ``make signoff SIGNOFF_ARGS=--release``
     - stopped in the two-channel sign-off
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - stopped when CI on the same commit failed the transport spacing at
       placement (clip chain 101.9 um on the derivative), fixed in 223b672
   * - f13
     - 2026-12-21
     - fresh clone of 223b672, ``make signoff SIGNOFF_ARGS="--release --record"``
     - cut off
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - cut off when its machine was shut down; nothing kept
   * - f14
     - 2026-12-21
     - fresh clone of 223b672, ``make signoff SIGNOFF_ARGS="--release --record"``
     - both configurations to views; sign-off refused, stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - 85,520 / 94,918
     - ``SIGNOFF ERROR: CI and releases compare figures with the record;
       write it in a run of your own``, so the record and the release were
       run apart (s16, f15)
   * - ci1
     - 2026-12-21
     - fresh clone of 223b672, ``.ci/run`` with an empty HOME and a bare PATH
     - CI, 4 of 12 passed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - the floorplan check's cases failed 8 of 18 under Python 3.13 on the
       widest spare group that their figures name; the check sums exactly
       from 094d412 (Release run after the idle-channel change)
   * - ci2
     - 2026-12-21
     - fresh clone of 094d412, ``.ci/run`` with an empty HOME and a bare PATH
     - CI, 12 of 12 passed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 951 s of ``make ci`` (953 s in all), beside s16
   * - ci3
     - 2026-12-21
     - fresh clone of c3774a9, ``.ci/run`` with an empty HOME and a bare PATH
     - CI, 12 of 12 passed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 858 s of ``make ci`` (860 s in all), alone on the machine, with the
       record of s16
   * - s16
     - 2026-12-21
     - fresh clone of 094d412, ``make signoff SIGNOFF_ARGS=--record``
     - both configurations to views, sign-off, own checks, hand mutants,
       idle-channel power, fold proof (161 min, beside ci2 and f15)
     - +17.4 / +22.8
     - 0 / 0
     - +6.7 / +6.4
     - --
     - 0 / 0
     - 19,800 / 21,406
     - 85,520 / 94,918
     - SIGNOFF PASS for both (28 passed each, record written, commit
       8e3771f), 63.02 and 70.30 mW, hand mutants 28 of 28, idle-channel
       power +0.72% (Release 2.0, Release run after the idle-channel change)
   * - f15
     - 2026-12-21
     - fresh clone of 8e3771f, ``make signoff SIGNOFF_ARGS=--release``
     - both configurations from the RTL to GDS, views, sign-off under the
       release bars, own checks, hand mutants, idle-channel power, fold proof
       (145 min, the first 55 beside s16)
     - +17.4 / +22.8
     - 0 / 0
     - +6.7 / +6.4
     - --
     - 0 / 0
     - 19,800 / 21,406
     - 85,520 / 94,918
     - SIGNOFF PASS for both under the release bars (29 passed each,
       records 16 of 16); own checks, 28 hand mutants and the fold proof
       passed; idle-channel power +0.72% (Release 2.0)
   * - mt26, mt27
     - 2026-12-21
     - d573dd8, ``--only design,bench,coverage,mutants`` on each configuration
     - bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 28 of 30 and 17 of 20 caught on ``aquarius_duc``, 26 of 30 and 16 of
       20 on ``aquarius_duc4``; no survivor reaches a port (Mutants of the
       idle-channel change)
   * - w4
     - 2026-12-22
     - release 2.0's RTL (0a60c59) with the vector set ``stop_enable``,
       ``--only bench`` on each configuration
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - fails on both in ``stop_enable`` segment 0, ``dac_data 0000 expected
       3fff`` (Release 2.1)
   * - w5
     - 2026-12-22
     - channel input mended alone, ``--only bench`` on each configuration
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - fails on both in segment 3 (rate 1 to 0, start before the end slot),
       ``dac_data 3eef expected 3eeb``; the CIC's rate at a restart mended
       next (Release 2.1)
   * - w6
     - 2026-12-22
     - 38962e0, ``--only bench`` on each configuration
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 15 of 15 on both (Release 2.1)
   * - mt28
     - 2026-12-22
     - 38962e0, ``--only lock,design,bench,coverage,mutants`` on
       ``aquarius_duc``
     - bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 5 passed; coverage 99.84% and 99.19%, survivor 99 as before
   * - mt29
     - 2026-12-22
     - three hand mutants of the mend on the RTL of 38962e0, ``--only bench``
       on ``aquarius_duc``
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - each caught by its own ``stop_enable`` segment (0, 2 and 3)
       (Release 2.1)
   * - s17
     - 2026-12-22
     - bfd9d26 in the working checkout, ``make signoff SIGNOFF_ARGS=--record``,
       layouts built there at 3cd6a16
     - two-channel sign-off, stopped
     - +26.6
     - 0
     - +6.6
     - --
     - 0
     - 19,701
     - 84,285
     - ``crossings`` failed: with ``scan_en`` free, ``rst_n`` reaches the
       synchronizer in the shift mode, which its entry did not name;
       listed for both modes in a14be52 (Release 2.1)
   * - s18
     - 2026-12-22
     - a14be52 in the same checkout, ``make signoff SIGNOFF_ARGS=--record``,
       the layouts of s17 kept
     - sign-off of both, own checks, hand mutants, idle-channel power, fold
       proof (68 min)
     - +26.6 / +18.6
     - 0 / 0
     - +6.6 / +6.3
     - --
     - 0 / 0
     - 19,701 / 21,627
     - 84,285 / 97,751
     - SIGNOFF PASS for both (28 passed each, record written, commit
       4129db8), 62.24 and 70.65 mW, 28 hand mutants caught, idle-channel
       power +2.43% (Release 2.1)
   * - ci4
     - 2026-12-22
     - fresh clone of a14be52, ``.ci/run`` with an empty HOME and a bare PATH
     - CI, 12 of 12 passed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 523 s of ``make ci`` (524 s in all), beside s18
   * - f16
     - 2026-12-22
     - fresh clone of 4129db8, ``make signoff SIGNOFF_ARGS=--release``
     - both configurations from the RTL to GDS, views, sign-off under the
       release bars, own checks, hand mutants, idle-channel power, fold proof
       (76 min)
     - +26.6 / +18.6
     - 0 / 0
     - +6.6 / +6.3
     - --
     - 0 / 0
     - 19,701 / 21,627
     - 84,285 / 97,751
     - SIGNOFF PASS for both under the release bars (29 passed each,
       records 16 of 16); own checks, 31 hand mutants and the fold proof
       passed; idle-channel power +2.43%; routed DEFs equal to s18's;
       superseded by f17, since 4129db8 kept release 2.0's all-layer
       revision (Release 2.1)
   * - ci5
     - 2026-12-22
     - fresh clone of f17c2fd, ``.ci/run`` with an empty HOME and a bare PATH
     - CI, 12 of 12 passed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 477 s of ``make ci`` (479 s in all), alone on the machine, with the
       record of s18
   * - w7
     - 2026-12-22
     - all-layer revision 2 with its vectors (3c785d6), ``--only bench`` on
       each configuration
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 15 of 15 on both (Release 2.1)
   * - f17
     - 2026-12-22
     - fresh clone of 3c785d6, ``make signoff SIGNOFF_ARGS=--release``
     - both configurations from the RTL to GDS, views, sign-off under the
       release bars, own checks, hand mutants, idle-channel power, fold proof
       (68 min)
     - +23.5 / +30.2
     - 0 / 0
     - +6.9 / +5.6
     - --
     - 0 / 0
     - 19,711 / 21,505
     - 84,439 / 95,200
     - SIGNOFF PASS for both under the release bars (29 passed each,
       records 16 of 16 against s18); idle-channel power +1.88%, fold proof
       passed; the floorplan check failed 6 and 3 scan links through more
       than 8 hold buffers, and 2 of 31 hand mutants had become equivalent
       (Release 2.1)
   * - f17b
     - 2026-12-22
     - f17's clone at 70f020a, own checks of both configurations, their bad
       inputs and the hand mutants, on f17's layouts
     - own checks, hand mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - own checks passed on both layouts (scan links wired as listed,
       1,380 to 1,381 and 1,592 to 1,593 flops a chain) with their bad
       inputs, 31 of 31 hand mutants caught (about 14 min) (Release 2.1)
   * - ci6
     - 2026-12-22
     - fresh clone of ac4d43c, ``.ci/run`` with an empty HOME and a bare PATH
     - CI, 12 of 12 passed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - 541 s of ``make ci`` (542 s in all), alone on the machine

Records
-------

* SC-QAM channel count: the synthesis sweep that sets 2 channels.
* Trial route of a turned capture SRAM: runs t1 and r1.
* Trial route of an upright capture SRAM: runs r2, p1, p2 and h1, with the
  core height and the channel widths.
* Placement at 2 channels: runs r2, p1 and p2, and why no timing fix was made.
* CI flow and its checks: p1, p2 and n1 to n6, the target times, the
  equivalence and the early sign-off.
* Register clones: runs c1, c2, e1 to e11, n11 and n12, with the clone groups
  and the equivalence of the netlists with copies.
* Clock tree: runs k0 to k2 and n10, with the clock arrival at every corner
  and the clock slew.
* Routing and GDS: runs g1 to g3, n7 to n9 and s1, with the routed timing.
* Scan copies on the chains: run g4, the scan shift check that found the
  copies off the chains, and the fix.
* Sign-off: the full runs of the sign-off command on the routed layout.
* Review cases on the frozen design: runs v1 to v4, the cases of the second
  review run on the frozen design, and the fix.
* Restart window and word timing: runs w1, the review cases R20, R21 and
  R23 and an overflow inside a restart.
* Configuration packets, read answers and reset handshakes: runs w2, the
  review cases R22 and R24, a cutting header that is dropped, and mutant 96.
* SC-QAM rules on every channel and rate: run w3.
* Bench cases not run on release 1.0: the cutting header at a full
  configuration FIFO, a word held over the reset release and answer words at
  the reset edges, all on release 1.0's RTL.
* ECO of release 1.1: runs x1, s4, s5, s6 and f4, the stage, what changed,
  the paths that it touches, and what failed on the way.
* Power recovery of release 1.2: runs b1, a1, a2, s7 and f5, the breakdown
  of release 1.1's power, the plan, each fix with its saving and cost, and
  what failed on the way.
* Release 1.3: runs q1 to q7, f6, s8, f7 and f9, the spare step and its check, the
  cost of the spares, the SRAM gate taps, the dry-run stamp before and after,
  hold buffers by class and the worst paths.
* Release 1.4: runs m1 to m4, f6, s9, f7, f8 and f9, the change, the spares used, the
  touched paths before and after, the GDS layers that differ and what
  failed on the way.
* Dry runs: what ``make -n``, ``-t`` and ``-q`` started before the guard,
  the lines changed, and the check of every target with stub commands.
* Tie warnings: run y1 and f9's databases, the check of the spare ties and
  of the repair warnings about them, and its failing cases.
* Four-channel derivative: runs d1 to d8 and b2, the place of the SC-QAM
  SRAMs, ``rst_n`` at the clock tree, the routed layout against the two
  channels, and what failed or was not checked.
* Fold of release 1.4 into release 2.0: runs u1 to u10, the proof of the
  folded RTL against release 1.4's patched RTL, its failing case, the hand
  mutants on the folded tree and the interface at four channels.

* Bench of the derivative: the vector sets at four channels, the stream
  load, the latencies of six channels, coverage, mutants and the four
  survivors.
* Release 2.0: runs t2 to t4, s10, s11, s13 and f10, the derivative's first
  sign-off and its fixes, the two-channel layout against release 1.3, the
  hold buffers of the transport chains, the idle-channel power and the
  release run.
* Idle-channel power: runs t3, f10, i1, i2 and h2, the three changes with
  the excess after each, where the excess was and the hand mutants of the
  new enables.
* Survivors after the idle-channel gates: runs mt1 to mt27, each new
  survivor played by hand with its control, and why none reaches a port.
* Release 2.1: runs w4 to w7, mt28, mt29, s17, s18, f16, f17 and f17b, the
  all-layer revision, the stop and
  enable that meet, the CIC's rate at a restart that changes it,
  ``scan_en`` in the shift mode, the documents' event timing and what was
  not checked.

``doc/layout.png`` is the routed picture of release 2.1's ``aquarius_duc``
(f17), and ``runs/release_2_1_duc4.png`` that of ``aquarius_duc4`` (f17),
both made by ``convert
final.png -resize 1600x -colors 32`` as ``make doc-picture`` does.
``runs/release_1_3_spares.png`` shows release 1.3's spare groups (green) west
of the predistorter, and ``runs/release_1_4_spares.png`` the 10 spares that
release 1.4 uses. ``runs/eco_clip_count.png`` shows the region of x1's new
cells.
