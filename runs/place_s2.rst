Placement at 2 channels (r2, p1, p2)
=====================================

Placement starts each unit's cells in a band along the strip that follows the
data flow: input and configuration at 0 to 13% of the core width, SC-QAM
engine and OFDMA interpolator 13 to 38%, mixer 38 to 54%, composite
interpolator 54 to 69%, the capture cells in the two pin channels, and the
predistorter at 90 to 100%. A unit's registers carry its name, and the logic
between them takes the unit of the nearest register. Timing-driven global
placement follows, then scan stitching by location, repair at the SS corner
and legalization. Timing is read at SS in ``func`` with ideal clocks, scan
flops and clock gates in the netlist, 5% OCV (10% on the SRAMs) and 25 ps
setup uncertainty. The placed target is -41 ps, 5% of the period.

First placement (r2)
--------------------

Run r2 was the first placement at 2 channels, on the working-tree RTL of that
hour (73,096 cells after synthesis), with the upright floorplan.

::

    place: 73065 cells seeded in their unit bands, 7 s
    scan stitch: 16038 flops in 12 chains of 1336 to 1337
    worst slack max 9.6
    tns max 0.0
    place: 78743 cells, 9.1% SLVT
    Total          4540161       1040776           22.92%             3 /  0 / 15

Before repair the worst slack was -19.6 ps on 14 endpoints, worst at
``u_mixer.combined_i[17]``. Repair met them by sizing and Vt swaps. The last
column of the congestion table counts overflowing gcell edges. The tightest
area of the global route was at (320.3, 2.3) um, next to the pin edge of ram1,
100% full, with no area above that.

Committed RTL (p1, p2)
----------------------

Run p1 placed the RTL of aea681b, and run p2 that of 4156b6e, whose
configuration decoder, FIFO and input channel changed in 66788dc. Both used
the same flow. P2 is the current layout.

::

    worst slack max 6.8
    tns max 0.0
    worst slack min -7.0
    Design area 18901 um^2 53% utilization.
    place: 78404 cells, 9.7% SLVT
    M4              785390        245675           31.28%             1 /  0 / 38
    M6              570150        188714           33.10%             1 /  0 / 16
    Total          4538471       1055553           23.26%             3 /  0 / 63

In p2 the worst slack before repair was -27.7 ps (TNS -108.7 ps, 10
endpoints), worst at ``u_comp.level3[0][33]``. After repair the worst path
runs from ``u_comp.g_tap[5].u_imag_mult.low_product[5]`` to
``u_comp.g_tap[5].u_imag_mult.p[27]``, the second stage of a composite
interpolator multiplier, whose final sum synthesis built as a chain of
full-adder carries (data at the D pin at 753 ps). In p1 the worst path was the
first stage of a predistorter multiplier at +24.1 ps.

The 63 overflowing gcell edges exceed the adjusted capacity by one or two
tracks each, and every one still has free tracks. Most lie in the SC-QAM
engine (x 88 to 127 um, y 22 to 47 um), west of the gap between its two SRAMs,
around the tightest area at (116.3, 34.2) um, which is 96% full. The rest lie
at the pin edges of ram0, ram1 and ram2 near the south end of the channels (x
310 to 353 um, y below 9.1 um). Three of those are below the core, where the
global route takes east-west nets on M2 and M4 through the 1.08 um margin
under the macros. No area of the die is above 100%.

The medians of the register positions in p2 follow the data flow from west to
east.

=============  =========  ============  ============  ============
Unit           Registers  10% x um      Median x um   90% x um
=============  =========  ============  ============  ============
u_input        1,025      14.7          32.6          54.2
u_config       2,319      18.0          37.0          69.2
u_scqam        3,272      76.0          102.0         132.2
u_ofdma        1,573      78.1          105.5         150.1
u_mixer        2,939      159.3         186.2         219.6
u_comp         2,073      238.8         260.0         278.9
u_capture      960        287.6         314.8         357.5
u_pd           1,875      381.3         394.8         410.8
=============  =========  ============  ============  ============

The capture registers west of ram0 (x below 294.5 um) are the read path and
the transport registers from the configuration decoder. ``doc/layout.png`` was
the placement picture of p2 until the routed picture of g3 replaced it.

Timing fix
----------

None was applied. Every placement meets the placed target of -41 ps, so no
change of the synthesis target could be justified by these runs. The margin
of p2 is small (+6.8 ps) against what the clock tree and routing may cost. If
they take it, the remedy is a tighter synthesis target for the multipliers
and adders, which would rebuild the carry chain above.

====  ======  ======  ===========  ========  ========  ======  =====
Run   WNS ps  TNS ps  Hold ps      Overflow  Area um2  Cells   SLVT
====  ======  ======  ===========  ========  ========  ======  =====
r2    +9.6    0       not printed  15        18,917    78,743  9.1%
p1    +24.1   0       -7.8         8         18,997    79,818  9.9%
p2    +6.8    0       -7.0         63        18,901    78,404  9.7%
====  ======  ======  ===========  ========  ========  ======  =====

Not checked here
----------------

The slack is that of ideal clocks and placement parasitics at SS in ``func``.
TT and FF, the ``shift`` mode, hold after the clock tree, and routed
parasitics are not judged at this stage. The flow has no hold step at
placement (repair added one hold buffer on its own), so the hold figure only
shows where the margin stands before the tree. Overflow is in tracks over the
adjusted capacity of the global route that placement runs and then drops. Run
r2 printed no hold figure.
