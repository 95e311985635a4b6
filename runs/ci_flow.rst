CI flow and its checks (p1, p2, n1 to n6)
=========================================

``make ci-flow`` runs synthesis, the floorplan, placement with repair and
legalization, the floorplan check and its self-test, and the trial route of
one capture SRAM. ``make equivalence-ci`` proves the placed netlist, after scan
stitching and repair, equal to the RTL with ``scan_en`` held at 0 and the scan
outputs removed.

Each stage stops the build on its own checks:

================  ============================================================
Stage             Stops on
================  ============================================================
floorplan         a macro outside the core, off the manufacturing grid or over
                  another macro; an open supply shape or macro supply pin
                  (grid check on VDD and VSS)
placement         an SDC object that matches nothing; an unconstrained
                  endpoint, port without delay or unclocked register (setup
                  check after stitching); an illegal cell placement; an open
                  supply after placement
floorplan check   outline, utilization, halos, pin sides, macro orientation,
                  chains and routing layers
trial route       any router violation or unrouted net at the capture SRAM
================  ============================================================

Times
-----

Runs p1 and p2 started from an empty build folder, with 8 threads.

=======================================  ============  ============================
Target                                   Wall clock    Note
=======================================  ============  ============================
``make ci-flow``, p2                     1 min 9 s     no other flow run beside it
``make ci-flow``, p1                     58 s          no other flow run beside it
``make ci-flow``, p1                     1 min 48 s    with run t1 beside it
``make equivalence-ci`` after ci-flow, p2    36 s          earlier stages kept
``make equivalence-ci`` after ci-flow, p1    33 s          earlier stages kept
early sign-off on the placed DEF, p2     4 min 10 s    all items
early sign-off on the placed DEF, p1     4 min 12 s    all items
=======================================  ============  ============================

In p2, synthesis took 16 s, the floorplan 3 s, placement 38 s and the trial
route 2 s. A second run of the floorplan and placement of p1 wrote the same
floorplan DEF, placed DEF and netlist, byte for byte.

Each check failing once
-----------------------

Runs n1 to n5 took the netlist and floorplan of r2 with one input broken at a
time. Run n6 gave the equivalence recipe the placed netlist of p1 with one
``XOR2x2`` cell changed to ``XNOR2x2``.

====  ===========================================  ==========================================================
Run   Broken input                                 Result
====  ===========================================  ==========================================================
n1    SC-QAM SRAMs at 72% of the core width        ``floorplan: u_capture.u_cap_ram0.u_macro overlaps
                                                   u_scqam.u_hist_ram.u_macro``, exit 1
n2    capture SRAMs ending at 105% of the width    ``floorplan: u_capture.u_cap_ram3.u_macro reaches outside
                                                   the core``, exit 1
n3    macro grid without its M4 to M5 vias         ``Unconnected instance u_capture.u_cap_ram0.u_macro/VDD``
                                                   and 5 more, ``Check connectivity failed on VDD``, exit 1
n4    SDC line on ``dac_sample*``, a port that     ``port 'dac_sample*' not found``, ``place: the constraints
      does not exist                               name objects that the netlist lacks``, exit 1
n5    SDC without the output delay of              ``There are 14 output ports missing set_output_delay``,
      ``dac_data``                                 ``There are 14 unconstrained endpoints``, exit 1
n6    one gate inverted in the placed netlist      no proof after 15.5 minutes (exit 2), recipe fails
====  ===========================================  ==========================================================

Run n6 gave no counterexample, only the absence of a proof. The recipe counts
that as a failure, as it counts every exit other than 0.

The floorplan check's self-test holds five layouts: one good, and one each
with a pin on the north edge, a turned capture SRAM, capture SRAMs whose pins
face away from their channel, and a core taller than the least height at low
utilization. With the rule that a capture SRAM must face another one across
its channel taken out of the check, the self-test reported
``not ok bad_pins_away.def``.

Equivalence of p1 and p2
------------------------

The equivalence recipe proved the placed netlists of p1 and p2 equal to their
RTL (exit 0), with ``scan_en`` held at 0, the scan outputs removed from both
sides, registers matched freely and the six SRAMs compared at their pins. The
proof covers functional mode only, so the scan chains themselves are not
proved by it. The verdict line is quoted in Tools, section Log excerpts.

Early sign-off of p1 and p2
---------------------------

``signoff run signoff/aquarius_duc.toml --early build/pnr/place.def`` passed
every item it runs on both, so its verdict is the best an early run gives.
The lines below are those of p2.

::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL aquarius_duc (not signed off): 5 passed; not run: design, bench, ...

No item failed. The checks that need a routed layout (slack, clocks, grid,
routing, drc, lvs and the rest) were not run.
