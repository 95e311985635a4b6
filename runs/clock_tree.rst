Clock tree (k0 to k2, n10)
==========================

The clock stage (``make cts``, ``flow/cts.tcl``) builds one tree for ``clk``
from its pin on the east edge, over the whole strip, with LVT buffers
(``BUFx4``, ``BUFx8`` and ``BUFx12``, ``BUFx24`` at the root) and a skew limit
of 25 ps. Clock wires are estimated with the resistance and capacitance of M5,
since the platform's default for clock wires is about 2.7 times the
resistance of M5. Branches behind the nine clock gates are balanced with the
free ones by the tree builder.

Before the tree, every data port gets a buffer, since sign-off asks for a
buffer or pad at each port that switches. ``scan_en`` is held by case
analysis in both modes, so it keeps the buffer tree that placement gave it,
and drives one pin directly.

The six SRAM clock pins are taken off their nets before the tree is built.
Otherwise the tree builder would put the SRAMs on a tree of their own, clocked
well ahead of the registers. After the tree, each SRAM gets a clock buffer of
its own beside its pin. It is the same cell as the leaf driver of its clock
nearest to the pin, and it is fed from the same net, so the SRAM sits at the
depth of the registers. The capture SRAMs are behind the clock gate of
``u_capture``, and the SC-QAM SRAMs on ``clk`` itself.

=================================  ==========  ===================  ==========
SRAM                               Buffer      Fed like             Distance
=================================  ==========  ===================  ==========
``u_capture.u_cap_ram0.u_macro``   ``BUFx8``   capture gate leaf    7.7 um
``u_capture.u_cap_ram1.u_macro``   ``BUFx8``   capture gate leaf    6.3 um
``u_capture.u_cap_ram2.u_macro``   ``BUFx12``  capture gate leaf    11.2 um
``u_capture.u_cap_ram3.u_macro``   ``BUFx12``  capture gate leaf    11.7 um
``u_scqam.u_hist_ram.u_macro``     ``BUFx8``   ``clk`` leaf         6.8 um
``u_scqam.u_tap_ram.u_macro``      ``BUFx8``   ``clk`` leaf         4.8 um
=================================  ==========  ===================  ==========

The distance is from the SRAM clock pin to the leaf driver that its buffer
copies. After the tree, ``::clock_tree_built`` is set and both constraint
files are read again, so that the port budgets count from the mean clock
arrival of the built tree. Setup is then repaired against the propagated
clock, and hold at FF in ``func`` and ``shift`` together with a margin of
5 ps. The four scenes are ``func`` and ``shift``, each at SS and FF, with the
SRAMs' typical view in both corners.

Run k2
------

Run k2 is the current tree, on the database of the clone run c2. The tree has
923 buffers, 823 of them at the leaves, 8 to 9 levels and 16,221 register
sinks, and the six SRAM buffers come on top. Setup repair left one failing
path, and hold repair added 2,563 buffers on 1,119 endpoints that failed hold
at FF.

::

    worst slack max -18.5
    tns max -18.5
    worst slack min 5.7
    Design area 19289 um^2 55% utilization.
    clock clock pin slew 37.3 ps at u_scqam.u_tap_ram.u_macro/clk, 0 pins over 60 ps

The failing path is ``rst_n`` to ``u_reset_sync.rst_meta_n``, in the path
group of the ``set_max_delay`` of one period on ``rst_n``. Once the tree is
built the input delay of 370 ps counts from the clock arrival at a reference
register, 421.0 ps on the estimated clock wires, and the bound of
813.8 ps ignores clock latency at the register. The path then has 813.8 ps
less 370 ps less that arrival for its wire, the new port buffer and 22 ps of
setup. No layout change can mend it. After routing, with extracted wires, the
same path meets with +19.3 ps (run g3). The margin follows the latency of the
tree, so this is listed as a question on the constraints in Routing and GDS,
section Not checked.

Clock arrival
-------------

``flow/clock_report.tcl`` reads the rising clock arrival at every register
clock pin, midway between early and late, in each scene. The mean and the
spread are over the 16,221 registers (clock gates and SRAMs left out). The
604 registers on paths from or to a port are compared with the mean. The
``shift`` scenes gave the same arrivals as ``func``. The slew is the worst at
any register or SRAM clock pin over the four scenes of the session, which is
the slow corner's.

======  =====  =======  ======  ======  =======  =============  =========  ==========
Run     Scene  Mean ps  Min ps  Max ps  Spread   SRAM pins ps   Port regs  Over 30 ps
======  =====  =======  ======  ======  =======  =============  =========  ==========
k1      SS     388.0    385.5   425.1   39.6     406.3-429.4    +3.0       0
k1      FF     241.4    235.2   263.2   28.1     246.8-268.0    +4.6       0
g2      SS     351.5    341.7   385.0   43.3     377.1-388.0    -8.8       0
g2      FF     215.3    209.9   232.8   23.0     225.3-235.6    -3.4       0
k2      SS     388.0    385.7   395.4   9.7      398.2-406.6    +3.3       0
k2      FF     241.4    235.1   251.8   16.6     241.8-257.7    +4.6       0
g3      SS     352.3    342.4   364.6   22.2     363.1-374.2    -8.6       0
g3      FF     215.8    210.1   223.8   13.7     220.7-225.7    -3.5       0
======  =====  =======  ======  ======  =======  =============  =========  ==========

Runs k1 and k2 are on estimated wires, g2 and g3 on extracted ones after
routing. The port column is the largest distance of a port register from the
mean, which stays well inside 30 ps and 5% of the period (40.7 ps) at both
corners. In g3 the SRAM pins arrive 11 to 22 ps after the mean at SS. The
skew report of the timer counts the clock pins of the clock gates, which the
tree reaches about 134 ps before the registers behind them, and so gives
177.4 ps of setup skew after routing in g2. That is the gating check's own
margin, not skew between registers.

Clock slew and port buffers (k1 to k2)
--------------------------------------

Run k1 hung each SRAM clock pin straight on the nearest leaf net, two SRAMs on
each of two leaves of the capture gate. A sign-off run on the layout of g2,
which was built on k1, failed two items of the layout:

::

    slew/func/TT fail 73.802 ps (at most 60), u_capture.dac_input[2]$_DFF_P_/CLK; 15 of 16221 pins over
    port_buffers fail 14 ports meet logic with no buffer or pad between: in_valid, rst_n, scan_out[0], scan_out[10], scan_out[11] and 9 more

An SRAM clock pin loads 25 fF, so each of those leaves carried 50 fF more than
the tree builder had sized it for. On the extracted wires of g2 the flow read
107.5 ps of slew at SS on ``u_capture.dac_input[2]``. The tree builder's own
estimate had been 32.6 ps at most, and the flow had no report of clock-pin
slew then. The 14 ports were those that placement and repair had left without
a buffer, the 12 scan outputs, ``in_valid`` and ``rst_n``.

Run k2 gives each SRAM a buffer of its own, as described above, and a buffer
to every data port before the tree. The clock report now also gives the worst
clock-pin slew.

=================================  =========  =========
Figure                             k1 / g2    k2 / g3
=================================  =========  =========
Worst clock-pin slew, SS, g        107.5 ps   38.2 ps
Pins over 60 ps, SS, g             not read   0
Register spread, SS, k             39.6 ps    9.7 ps
Register spread, SS, g             43.3 ps    22.2 ps
SRAM pins after the mean, SS, g    26-37 ps   11-22 ps
Ports without a buffer, g          14         0
Hold buffers, k                    3,067      2,597
Setup at SS, g                     +30.3 ps   +19.3 ps
=================================  =========  =========

The k rows are on estimated wires after the tree, the g rows after routing.
The ports of g3 were counted in the DEF, a net at a time. Setup at SS lost
11 ps on the reset path to its new input buffer. The sign-off run of g3 is
in Routing and GDS, section Sign-off items.

Run k1
------

Run k1 built the tree on the database of c2 with the SRAM clock pins on the
leaf nets and without port buffers. Setup repair left the reset path at
-14.5 ps, and hold repair added 3,027 buffers on 1,218 endpoints that failed
hold at FF.

Run k0
------

Run k0 built the tree with the script of k1 on the first clone run c1, before
the arrival report was written. Setup repair ended at +2.8 ps on the reset
path, and hold repair added 3,179 buffers. The clock report was first read on
this database, with 51.6 ps of spread at SS when the SRAM pins were still
counted as registers.

Scan enable check (n10)
-----------------------

The stage stops if ``scan_en`` drives more than 40 pins directly. Run n10 took
the database of k1, hung the scan enable pins of 41 scan flops straight on
``scan_en`` and ran the same lines in a session of its own. They reported
``cts: scan_en drives 44 pins directly`` and stopped with ``cts: scan_en has
no buffer tree`` (exit 1).
