Integration notes
=================

``aquarius_duc`` is delivered as one hard block for the modem chip's
upstream path. These notes cover what the chip team needs to place it,
clock it, reset it and program it. Ports, registers and packet formats are
in the interface description (Aquarius-DUC interface). Figures measured on
the layout are in the README, with the run that made each one.

Views
-----

``make views`` builds the hand-off views of the routed layout into
``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``aquarius_duc.gds`` (the SRAMs are black boxes: the kit's fakeram
       macros have no layout)
   * - LEF abstract
     - ``aquarius_duc.lef``
   * - Liberty timing model, one per corner
     - ``aquarius_duc_ss.lib``, ``aquarius_duc_tt.lib``, ``aquarius_duc_ff.lib``
   * - routed netlist
     - ``aquarius_duc.v``
   * - constraints per mode, written from the routed layout
     - ``aquarius_duc.func.sdc``, ``aquarius_duc.shift.sdc``
   * - parasitics
     - ``aquarius_duc.spef``

Release 1.2 is rebuilt from the RTL with the function of release 1.1 and
lower power. Nothing changes at the pins: the outline, the pins, their
order, layers and shapes are those of releases 1.0 and 1.1, and
``make views`` fails if the LEF abstract differs from release 1.1's pin
table in size, name, direction, use or shape. The timing models, netlist,
parasitics and constraints are new, since every cell was placed again. The
block still has one supply pair, ``VDD`` and ``VSS``. On the workload at TT
it takes about 15 mW less from ``VDD`` than release 1.1 (README, targets
table, with the run), and its static IR drop stays within the 3% limit.
Most of the saving comes from clock gates, so the block's current now
varies more from cycle to cycle with the traffic than in release 1.1.

Release 1.3 is release 1.2's RTL rebuilt with 80 groups of spare cells
(1,360 cells, 1.3% of the cell area) spread over the core, so every mask is
new, while the pins, the outline and the function stay those of release
1.2. The spare registers are clocked and on the scan chains, which are
longer by 13 or 14 flops each. The spares cost about 0.6 mW on the workload
at TT, most of it in the clock tree (run record ``release_1_3``).

Release 1.4 is a metal-only ECO of release 1.3: at its commit, ``make
eco-views`` builds its views into ``build/eco/views``. Every cell and the fill stay as they
were, so the base layers are release 1.3's, and only the masks of M1 to M7
and V1 to V6 are made again (run record ``release_1_4``, GDS layers). The
pins, the abstract, M8, M9, V7 and V8 do not change. The function gains
``CLIP`` in ``FLAGS`` and the metal revision in ``BUILD``; the timing models,
netlist and parasitics are new. A spare register of release 1.3 now holds
``CLIP``, so scan patterns made for release 1.3 capture different data and
must be made again for release 1.4.

Release 2.0 rebuilds the block from one source in two configurations,
which can sit in one library. ``aquarius_duc`` is the two-channel block in
release 1.0's outline and pins, with release 1.4's function folded in, so
every mask is new. ``aquarius_duc4`` carries four SC-QAM channels, and every
hand-off view names it ``aquarius_duc4`` (GDS top cell, LEF macro, Liberty
cell, netlist module). ``make views TOP=aquarius_duc4`` builds its views
into ``build/aquarius_duc4/views``. For the chip the derivative has the
same two edges in a longer slot:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aquarius_duc``
     - ``aquarius_duc4``
   * - die
     - 422.172 x 86.400 um
     - 459.216 x 86.400 um
   * - west pins
     - release 1.0's places
     - the same places
   * - east pins
     - release 1.0's places
     - release 1.0's heights and order, 37.044 um further east
   * - north and south edges
     - no pins
     - no pins
   * - ``BUILD``
     - 0x022
     - 0x024

Both have the same ports, registers, latencies and supply pair. On the
workload at TT the two-channel block takes 63.0 mW. The derivative takes
70.3 mW on its own workload, with all four SC-QAM channels at 5.12 Msym/s
and both OFDMA channels, and 63.47 mW on the two-channel workload with
SC-QAM channels 2 and 3 left idle, 0.72% more than the two-channel block on
the same traffic, where the specification allows 3% (README, targets table,
with the runs). A channel that is not running costs little, so a chip that
starts fewer SC-QAM channels than the derivative carries saves most of
their power without any setting. The scan chains of the derivative are longer (12
chains of its own length), so scan patterns are made for each
configuration.

ASAP7 has one set of extraction rules, so one SPEF serves the SS, TT and FF
corners. The timing models are written from the functional hand-off
constraints without the input driving cells, which the chip's own drivers
replace, each in a session that loads only its own corner. The SRAM timing in
them comes from typical-only views, so figures that touch the SRAMs are
estimates.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The routed session reads the project's constraints and writes them out again
for each mode, with every object and value resolved. The files hold SDC
commands only, so a timer reads them without any script of the project. They
carry the clock with its uncertainty and propagated latency, ``scan_en`` held
at 0 in the functional mode and free in the shift mode, the cell and net derates with the wider ones of the six SRAM
macros, the port delays, and the ``rst_n`` exceptions (a maximum delay of one
period without clock latency, and no hold check).

The files also keep the boundary that the block is signed off with, a
``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every output, so that a
timer reproduces the block's own slacks. The driving cell names no library,
and each corner takes the buffer from its own Liberty. In chip-level timing
the chip's drivers and loads replace both.

The port delays count from the rising clock arrival at one register clock
pin, given with ``-reference_pin``. The project's constraints pick the
register whose arrival is nearest the mean of all registers at every corner.
The routed session reads them before the parasitics, so on the extracted
layout the pin's arrival differs from the mean by a few picoseconds. The
first lines of each file name the pin and its arrival, and ``make views``
prints them. In the routed layout of run g6 (commit c29b28b) the pin is
``u_scqam.u_equalizer.sum_i[11]$_DFFE_PP_/CLK`` in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arrival at the pin, early to late (ps)
     - Midway (ps)
     - Mean of all registers (ps)
   * - SS
     - 265.3 to 306.3
     - 285.8
     - 283.6
   * - FF
     - 167.2 to 191.6
     - 179.4
     - 179.9

``make views`` ends with ``make views-check``, which times each file again at
SS and FF in a new session. That session loads only the corner's cell
Liberty, the SRAM views, the hand-off netlist, the SPEF and the one SDC file.
The check fails on a line that is not an SDC command, on a missing file or
report, on any warning or error while the files are read and timed, and on a
worst setup or hold slack more than 1 ps from the routed timing report. The
link is the one step held to its result instead of its messages, because a
design linked without LEF always gets a note that it can only be timed. An
SDC file with one more delay, on a port that does not exist, stops the check
with the timer's warning.

.. list-table:: Worst slack (ps), run g6
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off
     - Setup, routed
     - Hold, hand-off
     - Hold, routed
   * - ``func``
     - SS
     - 13.71
     - 13.7
     - 21.11
     - 21.1
   * - ``func``
     - FF
     - 208.30
     - 208.3
     - 6.53
     - 6.5
   * - ``shift``
     - SS
     - 2601.69
     - 2601.7
     - 21.11
     - 21.1
   * - ``shift``
     - FF
     - 2764.50
     - 2764.5
     - 6.53
     - 6.5

The differences stay within the rounding of the routed report to 0.1 ps. TT
is not compared, because the routed session times SS and FF only.

In release 1.2 (run s7, whose layout the release run f5 rebuilt byte for
byte) the pin is ``u_scqam.g_lane[0].u_cic.z_clear$_SDFF_PP0_/CLK`` in both
modes, with a clock arrival of 308.94 to 356.90 ps at SS and 193.37 to
221.90 ps at FF, early to late.

.. list-table:: Worst slack (ps), release 1.2, run s7
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off
     - Setup, routed
     - Hold, hand-off
     - Hold, routed
   * - ``func``
     - SS
     - 21.07
     - 21.1
     - 21.54
     - 21.5
   * - ``func``
     - FF
     - 196.51
     - 196.5
     - 7.08
     - 7.1
   * - ``shift``
     - SS
     - 2602.77
     - 2602.8
     - 21.54
     - 21.5
   * - ``shift``
     - FF
     - 2752.71
     - 2752.7
     - 7.08
     - 7.1

Placement in the chip
---------------------

The block fills the gap between the downstream receive datapath (north) and
the supply controller (south). The stream, response, scan and reset pins are
on the west edge, facing the upstream modulator. ``clk``, ``dac_data`` and
``fb_data`` are on the east edge, at the analog front end. The north and
south edges carry no pins, and routing over the block uses M8 and M9 only,
which carry the chip's supply grid.

Supply
------

The block's grid has M1 rails, straps on M5 to M7, and M8 and M9 straps that
continue the chip's grid. The chip grid connects on M9. The static IR drop
limit of 3% of the supply is the block's own share. The chip's grid down to
M9 must stay within what is left of the chip-level budget, because the drops
add.

Clock and reset
---------------

``clk`` is the converter clock at 1228.8 MHz and must arrive at the east pin
with the port budgets of the specification measured from the clock arrival
at a register near the mean arrival of all registers (Views, Hand-off
constraints). In scan shift the same pin runs at
200 MHz with ``scan_en`` high.

``scan_en`` is timed in the shift mode from its port, with the 2.0 ns input
delay of that mode, to the SE pins of the scan flops and the SE (test
enable) pins of the clock gates. The tester changes it between shift and
capture, and the change must reach every one of these pins within the shift
period. The table gives the routed figures of release 2.1, from the final
timing reports of the layouts that the release run f17 signs off. The delay
counts from the port to the pin, with the input driving cell of the
constraints, and the slacks are those of the shift mode.

.. list-table:: ``scan_en`` in the shift mode, run f17
   :header-rows: 1

   * - Configuration
     - Pins
     - Latest at SS (ps)
     - Setup slack at SS (ps)
     - Earliest at FF (ps)
     - Hold slack at FF (ps)
   * - ``aquarius_duc``
     - 16,605
     - 952.9
     - 1,911.3
     - 81.4
     - 37.3
   * - ``aquarius_duc4``
     - 19,172
     - 951.2
     - 1,925.4
     - 77.5
     - 24.7

The chip must bring a change of ``scan_en`` to the block's port no later
than 2.0 ns after the clock arrival at the reference register of the port
budgets, and no earlier than that arrival, which is the minimum input delay
of 0 in the shift constraints.

``rst_n`` is asynchronous and synchronized inside. Hold it low for at least
three clock cycles. ``in_ready`` rises 260 cycles after the release and the
modulator's schedule starts at that cycle (count 0). The modulator must align
its words to count 0, not to its own reset.

Firmware sequence
-----------------

A channel is brought up in this order, with the parser idle for each timed
setting:

1. Write the channel's 24 pre-equalizer taps to the spare bank in aligned
   pairs (``TAP``), then name the channel in ``TAP_COMMIT`` and wait until
   ``TAP_COMMIT`` reads 0.
2. Write ``FCW`` and ``GAIN``.
3. Write ``CTRL`` with the enable bit and the rate. The run starts at the
   channel's first read slot nine or more cycles after the write executes.
   The modulator numbers each word with its read period and sends it on or
   before that slot's due cycle. Words sent before the write executes are
   dropped, and the run reads zeros until the first numbered word's slot.

The rate of a running channel cannot change: disable it, wait for its
boundary, then enable it at the new rate. A channel that has underflowed or
overflowed is muted until ``CTRL`` is written again with the enable bit;
``STATUS`` tells which. Configuration headers use tag 14 and their data words
tag 15. After a reset of this block alone the modulator may go on offering a
cut packet's data words; they are dropped, and framing resumes at the next
header.

A reset clears every setting, and ``in_ready`` falls at edge 2 of it
(Aquarius-DUC interface, Reset). A word that the modulator offers after that
edge waits and is accepted from count 0 on, while a word accepted up to edge 2
is lost. Firmware therefore programs the block again from count 0, starting each
packet with its header.

Reads are answered in order, and an answer carries no address. Firmware counts
every configuration word against its credit (Aquarius-DUC interface,
Configuration flow control), also while it holds ``rsp_ready`` low
through a capture readout, so that no packet is dropped for lack of room. It
closes each group of packets with the four-word read from ``ID`` and waits
for the group's answers with a time limit. The group's answers are in step
when ``ID`` comes as the first word of that read's answer and ``PKT_DROP`` is
clear. Otherwise firmware discards the group's answers, clears ``FLAGS`` and
``DROP_COUNT``, and sends the group again.

The predistorter is programmed by writing the six ``PD_COEF`` registers and
then ``PD_APPLY``. In release 1.1, ``CLIP_COUNT`` counts the DAC samples that
the predistorter clipped since it was last written. Firmware reads it over a
known stretch of traffic, clears it with any write, and backs the channel
gains off while it grows. From release 1.4, ``CLIP`` in ``FLAGS`` is set
with the same samples, so the ``FLAGS`` read that firmware already makes
shows clipping. ``BUILD`` tells the layouts apart (Aquarius-DUC interface,
``BUILD``): 0x002 in releases 1.0 to 1.3, 0x102 in release 1.4 (metal
revision 1), and from release 2.0 the channel count with the all-layer
revision, 0x012 for ``aquarius_duc`` and 0x014 for ``aquarius_duc4`` in
release 2.0, 0x022 and 0x024 in release 2.1. A
capture is armed through ``CAP_CTRL`` with
``FB_OFFSET`` equal to the loop delay from ``dac_data`` to ``fb_data``.
Capture memory reads are valid once ``CAP_STATUS`` shows done.

Latency
-------

Each channel's latency, from a word's due cycle to the DAC cycle that
carries it, is fixed by the schedule. It is 138 cycles for SC-QAM at every
rate and 59 cycles for OFDMA, as measured by the testbench (README, results
table).
