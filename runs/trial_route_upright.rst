Trial route of an upright capture SRAM (r2, p1, p2)
====================================================

The four 256x128 SRAMs stand upright near the east end. Each pair shares the
write word of one packer, so its two macros face each other across one pin
channel: ram0 (MY, pins east) and ram1 (R0, pins west) around the DAC packer,
ram2 (MY) and ram3 (R0) around the feedback packer. Ram1 and ram2 stand back
to back. The predistorter, DAC port register and feedback input register lie
east of ram3, against the east edge.

Core height
-----------

An upright macro is 84.0 um tall, and the pin alignment may move it up by at
most one M4 pitch (0.048 um) so that M4 tracks cross its pins. The core
therefore needs at least ceil(84.048 / 0.27) = 312 rows, 84.24 um. The
floorplan takes the larger of this and the height of the 5:1 outline at 52%,
and keeps the width of the outline.

In p2 the scanned netlist has 11,962.8 um2 of cells, 6,340.2 um2 of macros and
about 94.6 um2 of taps, so the outline is 35,380 um2 and sqrt(35,380 x 0.2) =
84.12 um, or 311.55 rows, which rounds to 312. The core was not raised, and
the starting utilization is 52.1%. Some 7 um2 less of cells would have
rounded the outline to 311 rows, and the floorplan would then have raised the
core to 312 rows and said so in its log. Run h1 tried that path on the netlist
of p2 with a 56% target, which gives a 300-row outline:

::

    floorplan: core raised from 300 to 312 rows to hold the capture srams, starting utilization 53.8%
    floorplan: core 405.540 x 84.240 um (312 rows of 7510 sites), 34162.7 um2

The floorplan check, given the same target, passed that core at 54.0% of the
core and 56.0% of the outline of its width.

Channels
--------

A channel is two 2.0 um halos plus the cells of its packer at 45% density over
the macro height. The packer is every cell on the data nets of the two
macros, and the registers behind those that are not registers. The pins are
on a 0.288 um pitch, one in six M4 tracks, so their escape needs no width
beyond the halo, which the trial route below confirms.

=======  ====  ============  =========  =================  =============
Channel  Pins  Packer cells  Area um2   Computed width um  Placed width
=======  ====  ============  =========  =================  =============
ram0/1   532   894           188.2      8.979              9.018
ram2/3   532   825           176.3      8.664              8.694
=======  ====  ============  =========  =================  =============

The widths are those of p2, rounded up to the 0.054 um site.

Macros in p2
------------

Die 422.172 x 86.400 um, core 420.012 x 84.240 um at (1.08, 1.08).

==============================  ======  ==========  ==============================
Macro                           Orient  Pins face   Box um
==============================  ======  ==========  ==============================
u_scqam.u_tap_ram.u_macro       R0      west        127.104 1.104 143.824 22.704
u_scqam.u_hist_ram.u_macro      MX      west        127.104 63.720 143.824 85.320
u_capture.u_cap_ram0.u_macro    MY      east        294.542 1.104 311.262 85.104
u_capture.u_cap_ram1.u_macro    R0      west        320.280 1.104 337.000 85.104
u_capture.u_cap_ram2.u_macro    MY      east        337.000 1.104 353.720 85.104
u_capture.u_cap_ram3.u_macro    R0      west        362.414 1.104 379.134 85.104
==============================  ======  ==========  ==============================

The macro grid joins the horizontal M4 supply stripes of every SRAM with M5
straps at a 2.7 um pitch, and the core grid's M6 to M9 straps pass over them.
Both supply nets pass the grid check at the floorplan and after placement.

Trial route
-----------

The trial route keeps the grid, taps and macros, removes the netlist, and
routes ``u_capture.u_cap_ram0.u_macro`` alone on M2 to M7, with a buffer 4.0 to
5.6 um into the channel for each signal pin.

::

    trial route: u_capture.u_cap_ram0.u_macro (MY), 267 signal pins
    [INFO DRT-0199]   Number of violations = 0.
    trial route: 0 router violations, 0 of 267 nets without wire

Runs r2 and p1, with other RTL and cores of 420.444 and 421.740 um, gave the
same result. The failing turned placement is in the record "Trial route of a
turned capture SRAM".

====  ===========  =================  ==========
Run   Orientation  Router violations  Unrouted
====  ===========  =================  ==========
t1    MXR90        534                0 of 267
r2    MY           0                  0 of 267
p1    MY           0                  0 of 267
p2    MY           0                  0 of 267
====  ===========  =================  ==========

The trial routes one macro with buffers only. Both macros of a pair share
their channel in the full layout, and that case is seen so far only in the
global route after placement (record "Placement at 2 channels").
