Integration notes
=================

``aquarius_duc`` is delivered as one hard block for the modem chip's
upstream path. These notes cover what the chip team needs to place it,
clock it, reset it and program it. Ports, registers and packet formats are
in the interface description (Aquarius-DUC interface). Figures measured on
the layout are in the README, with the run that made each one.

Views
-----

``make views`` builds the hand-off views from a clean checkout into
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
   * - constraints per mode
     - ``aquarius_duc.func.sdc``, ``aquarius_duc.shift.sdc``
   * - parasitics
     - ``aquarius_duc.spef``

ASAP7 has one set of extraction rules, so one SPEF serves the SS, TT and FF
corners. The timing models are written from the functional constraints
without the input driving cells, which the chip's own drivers replace, each in
a session that loads only its own corner. The SRAM timing in them comes from
typical-only views, so figures that touch the SRAMs are estimates.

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
with the port budgets of the specification measured from the mean clock
arrival at the block's port registers. In scan shift the same pin runs at
200 MHz with ``scan_en`` high.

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
then ``PD_APPLY``. A capture is armed through ``CAP_CTRL`` with
``FB_OFFSET`` equal to the loop delay from ``dac_data`` to ``fb_data``.
Capture memory reads are valid once ``CAP_STATUS`` shows done.

Latency
-------

Each channel's latency, from a word's due cycle to the DAC cycle that
carries it, is fixed by the schedule. It is 138 cycles for SC-QAM at every
rate and 59 cycles for OFDMA, as measured by the testbench (README, results
table).
