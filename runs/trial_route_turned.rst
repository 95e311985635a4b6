Trial route of a turned capture SRAM (t1, r1)
==============================================

Run t1 took the committed RTL (aea681b) at 2 channels through synthesis and
the floorplan of the flow before this change, which turned the four
256x128 SRAMs by 90 degrees against the north and south core edges. The
trial route then routed ``u_capture.u_cap_ram0.u_macro`` alone, with one
buffer in the channel for each of its 267 signal pins.

::

    floorplan: core 421.740 x 84.240 um (312 rows of 7810 sites), 35527.4 um2
    floorplan: u_capture.u_cap_ram0.u_macro MXR90 at (178.224 68.592) to (262.224 85.312)
    trial route: u_capture.u_cap_ram0.u_macro (MXR90), 267 signal pins
    [INFO DRT-0199]   Number of violations = 534.
    trial route: 534 router violations, 0 of 267 nets without wire

=================  =====  =====
Violation          Count  Layer
=================  =====  =====
Short              267    M4
Metal spacing      200    M4
Corner spacing     66     M4
End-of-line        1      M4
=================  =====  =====

Run r1 gave the same 534 on the working-tree RTL of that hour (73,096 cells),
so the result does not depend on the netlist.

Diagnosis
---------

Each pin of the macro is a 24 x 24 nm M4 square on one edge, inside the M4
obstruction that covers the whole macro. Upright, that edge faces east or
west and an M4 wire, which runs east-west, meets the pin from outside. Turned,
the pin edge faces north or south, so every access on M4 runs along the
obstruction and shorts with it (one short for each pin, at y = 68.592 um on
the south edge of ram0). The macro's M4 supply stripes, which run north-south
once turned, end at the pin edge, and the access wires break spacing to them.
All of them sit at fixed shapes, so no further round of the router can remove
them. The router's own verdict is quoted in Tools, section Log excerpts.

Fix
---

The capture SRAMs stand upright with their pins facing a channel (record
"Trial route of an upright capture SRAM").

====  ===========  ==================  ==================
Run   Orientation  Router violations   Nets without wire
====  ===========  ==================  ==================
t1    MXR90        534                 0
p1    MY           0                   0
p2    MY           0                   0
====  ===========  ==================  ==================
