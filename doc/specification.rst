Aquarius-DUC specification
==========================

Aquarius-DUC is the upstream transmit datapath of a DOCSIS 3.1 cable modem.
It takes SC-QAM symbols, OFDMA samples and configuration packets on one
input stream and delivers one 14-bit real sample per clock to the DAC at
1228.8 MS/s, covering the 5 to 204 MHz high-split band. A memory-polynomial
predistorter sits in front of the DAC, and a capture buffer records what was
sent and what the feedback ADC saw, so that firmware can fit the
predistorter.

The block is one flat level, ``aquarius_duc``, in ASAP7, built with two
SC-QAM channels. Its planned size, measured at two channels, is 73,559
standard cells after synthesis and 82,678 after layout without tap cells,
with six SRAM macros (Units, Size by unit). Ports, the register map and the
packet formats are given in the interface description (Aquarius-DUC
interface, all sections). This document fixes rates, schedule, arithmetic,
latency, reset, the unit structure, the floorplan and the clocking.

Clock and rates
---------------

There is one clock, ``clk``, at 1228.8 MHz (period 813.8 ps). Every lower
rate is a clock enable derived from a counter. Clocks are never divided.

.. list-table::
   :header-rows: 1

   * - Rate
     - Cycles per sample
     - Used by
   * - 1228.8 MS/s
     - 1
     - composite interpolator output, predistorter, DAC, feedback ADC, capture
   * - 409.6 MS/s
     - 3 (one frame)
     - CIC output, half-band output, mixer, combiner (the composite frame)
   * - 204.8 MS/s
     - 6
     - OFDMA input samples
   * - 20.48, 10.24, 5.12 MS/s
     - 60, 120, 240
     - shaper output at 5.12, 2.56 and 1.28 Msym/s
   * - 5.12, 2.56, 1.28 Msym/s
     - 240, 480, 960
     - SC-QAM symbols (CIC ratio 20, 40, 80)

Schedule
~~~~~~~~

The cycle index ``t`` counts cycles from count 0, the first cycle in which
``in_ready`` is high after reset. The schedule count is ``s = t mod 960``.
Frame ``F`` is the three cycles ``3F``, ``3F+1`` and ``3F+2``. Every slot,
read time and start time in the design is a fixed function of ``s``, the
channel index and the symbol rate. Each unit keeps its own copy of the
counter, started by the same reset.

The build has ``S = SCQAM_CHANNELS`` SC-QAM channels, ``c`` from 0 to
``S - 1``, and two OFDMA channels, ``o`` 0 and 1. Every quantity that depends
on ``S`` is listed in Channel count.

.. list-table:: Read slots and due cycles
   :header-rows: 1

   * - Channel
     - Period ``P`` (cycles)
     - Read slots
     - Due cycle
   * - SC-QAM ``c``, rate code 0 (5.12 Msym/s)
     - 240
     - ``s mod 240 = 39c``
     - read slot minus 2
   * - SC-QAM ``c``, rate code 1 (2.56 Msym/s)
     - 480
     - ``s mod 480 = 39c``
     - read slot minus 2
   * - SC-QAM ``c``, rate code 2 (1.28 Msym/s)
     - 960
     - ``s mod 960 = 39c``
     - read slot minus 2
   * - OFDMA ``o``
     - 6
     - ``s mod 6 = 1 + 3o``
     - read slot minus 2

Every data word carries the number of the read period it is meant for,
``PN = {in_data[31:30], in_data[15:14]}``. The number of read slot ``T`` is
``floor(T / P) mod 16``, with ``P`` the channel's period at the rate of its
run. A word is read at the slot whose number equals its ``PN`` if it is
accepted at or before that slot's due cycle. A word accepted earlier waits in
its FIFO, so its DAC timing depends only on the schedule and its number. The
due cycles of all channels differ from each other for every ``S``, since
the SC-QAM due cycles fall at ``s mod 6`` of 1 or 4 and the OFDMA ones at 2
or 5. An upstream modulator can therefore send every word on its due cycle.
The modulator keeps every enabled channel fed continuously, with zero
symbols or samples between bursts.

At each read slot of a run the channel reads the head word of its FIFO if
that word's ``PN`` equals the slot's number. Otherwise the slot gives a zero,
and the head word is compared with the slot as ``d = (PN - number) mod 16``.
A head word with ``d`` from 1 to 7 is early, and one with ``d`` from 8 to 15
is late.

- Until the run has read its first word, a slot that finds the FIFO empty or
  an early head word gives a zero and nothing else. A run whose first words
  were lost, or sent for later periods, therefore starts with zeros and keeps
  its timing.
- Any other slot without a read (an empty FIFO or an early head word once the
  run has read a word, or a late head word at any time) sets the channel's
  underflow status and mutes the channel.
- A word for an enabled channel whose FIFO is full is dropped, counted in
  ``DROP_COUNT``, sets the channel's overflow status and mutes the channel.
  A word accepted in cycle ``ta`` mutes the read slots from ``ta + 2`` on.

A muted channel reads zeros at every later slot and drops its words until it
is restarted. A late, lost or dropped word therefore never shifts the channel
by a period.

A word accepted in cycle ``ta`` is written into the FIFO in ``ta + 1``, and a
slot at ``T`` sees the words written up to ``T - 1``, so the last cycle for the
word of slot ``T`` is ``T - 2``. The FIFO is full for a word if it holds ``D``
words in the cycle of the write, ``D`` being 4 for SC-QAM and 8 for OFDMA. A
slot that reads in that cycle does not make room. A stream that sends each
word ``x`` cycles before its slot finds ``floor((x - 1) / P)`` earlier words
in the FIFO at each write. That is ``D - 1`` at ``x = D P`` and ``D`` at
``x = D P + 1``, where the write meets the read of the slot ``D`` periods
before. This gives the window from ``T - D P`` to ``T - 2`` that the interface
states (Aquarius-DUC interface, Stream words). Inside it a slot sees no word
numbered more than ``D - 1`` periods ahead, so ``d`` stays below 8 for both
channel types. A lone OFDMA word accepted at ``T - 50`` or earlier is first
seen by a slot eight or more periods before its own, where it counts as late.

Channel runs
~~~~~~~~~~~~

A channel run starts at a read slot ``T0`` (the start boundary) after a
``CTRL`` write with the enable bit set, and ends at the read slot at which a
later ``CTRL`` write disables or restarts the channel. Symbol or sample
``n`` of the run is the word read at slot ``T0 + nP``, or zero where that
slot reads none. The start boundary follows the rate
given in the same write. Every filter state, the symbol
count and the NCO phase of the channel are zero at the start of a run. Terms
with a negative index in the formulas below are zero.

A restart is an enable written to a channel that is in a run, muted or not.
It executes in cycle ``te`` and reaches the channel in ``te + 1``, where the
FIFO is emptied (Aquarius-DUC interface, Channel control). A read slot in
``te`` belongs to the old run and reads or mutes like any other. The old
run's slots from ``te + 1`` to ``Tb - 1`` give zero and set no status, and
from ``te + 2`` on each of them drops a head word that is numbered for it or
late. Those are the words that the modulator sent for the old run after
``te``, so a stream fed on every due cycle meets ``Tb`` with the word for
``Tb`` at the head. A word that overflows the FIFO before ``Tb`` mutes the
channel, and the start slot reads zero like every later slot.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

Configuration words execute in order. A word accepted in cycle ``ta`` that
finds no earlier configuration word waiting executes in cycle ``te = ta + 3``.
A word behind a waiting one (a read that waits for room in the response FIFO,
a tap access that waits for its slot, a capture read) executes later, and
this specification does not fix how much later. Firmware that needs a setting
at a known boundary therefore sends it while the parser is idle. The rules
below use ``te`` of the data word that carries the setting. Each unit applies
a setting at its own boundary.

.. list-table::
   :header-rows: 1

   * - Setting
     - Applied at
   * - ``CTRL``, a channel's enable, restart and rate
     - the channel's first read slot ``Tb >= te + 9``
   * - ``FCW`` and ``GAIN``
     - the first frame ``F`` with ``3F >= te + 9``
   * - tap bank commit for channel ``c``
     - channel ``c``'s first read slot ``Tb >= te + 9``, once every earlier
       tap write is in the RAM
   * - predistorter coefficient set (``PD_APPLY``)
     - samples that enter the predistorter input register in cycles
       ``t >= Tb``, where ``Tb`` is the first cycle ``>= te + 9`` with
       ``s mod 120 = 0``
   * - capture arm (``CAP_CTRL``)
     - ``Tarm``, the first cycle ``>= te + 9`` with ``s mod 8 = 0``

With an idle parser ``te + 9`` is ``ta + 12``, which is how the testbench
states it.

A write that changes the rate while the channel's staged enable bit is set
is refused whole and flagged (Aquarius-DUC interface, Channel control). The
rate can therefore change only while that bit is clear, and the next enable
starts the channel from a cleared state.

Channel count
~~~~~~~~~~~~~

``S`` may be 2 to 6. ``aquarius_duc`` is built with ``S = 2`` and the
derivative ``aquarius_duc4`` with ``S = 4``, from the same RTL. Of the
block's function, only the quantities below depend on ``S``. Every other
rule of function in this specification and in the interface description
holds for every ``S`` and every channel index, the latencies included. Size
and floorplan differ between the builds and are given in their own
sections.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - ``S = 2``
     - ``S = 4``
   * - SC-QAM stream tags
     - Aquarius-DUC interface, Stream words
     - 0, 1
     - 0 to 3
   * - channel register blocks ``k``
     - Aquarius-DUC interface, Register map
     - 0, 1, 8, 9
     - 0 to 3, 8, 9
   * - ``ACTIVE_TAP`` addresses
     - Aquarius-DUC interface, Register map
     - ``0x1400`` to ``0x1437``
     - ``0x1400`` to ``0x1477``
   * - channels that ``TAP_COMMIT`` accepts
     - Aquarius-DUC interface, Register map
     - 0, 1
     - 0 to 3
   * - ``BUILD`` in release 2.1
     - Aquarius-DUC interface, Register map
     - ``0x022``
     - ``0x024``
   * - SC-QAM read slots, ``s mod P``
     - Schedule
     - 0, 39
     - 0, 39, 78, 117
   * - pre-equalizer windows, ``s mod 240``
     - Pre-equalizer slot table
     - 0 to 77
     - 0 to 155
   * - input FIFOs
     - ``S`` of 4 words, 2 of 8 words
     - 2 and 2
     - 4 and 2
   * - tap banks of 12 words
     - ``S + 1``
     - 3
     - 5
   * - history RAM words
     - 13 a channel
     - 26
     - 52
   * - CIC integrator lanes
     - ``ceil(S/3)``
     - 1
     - 2
   * - mixer slots
     - ``S + 2``, slot ``c`` for SC-QAM channel ``c`` and ``S + o`` for
       OFDMA channel ``o``
     - 0 to 3
     - 0 to 5
   * - mixer lanes of three slots
     - ``ceil((S + 2)/3)``
     - 2
     - 2
   * - data words per cycle, every channel at its highest rate
     - ``S/240 + 1/3``
     - 0.342
     - 0.350

The memories are sized for ``S = 6``: the tap RAM takes a bank in 16 of its
128 words and the history RAM a channel in 16, so seven banks and six
channels fit.

Formats and arithmetic
----------------------

All values are two's complement integers. Three operators are used:

- ``RND(x, k)`` drops ``k`` LSBs and rounds to nearest with ties away from
  zero. In hardware it is ``(x + 2^(k-1) - (x < 0)) >>> k``.
- ``SAT(x, w)`` clamps ``x`` to ``[-2^(w-1), 2^(w-1) - 1]``.
- ``Q(x, k, w) = SAT(RND(x, k), w)``.

Sums are exact before rounding. Complex values are pairs (I, Q), and a
complex product is ``(aI bI - aQ bQ, aI bQ + aQ bI)``, each part rounded on
its own.

SC-QAM input
~~~~~~~~~~~~

A symbol ``x(n)`` is 12-bit I and Q (``in_data[11:0]`` and
``in_data[27:16]``). A zero is read at a slot that reads no word and while
the channel is muted.

Pre-equalizer
~~~~~~~~~~~~~

Taps ``h(k)``, ``k = 0..23``, are 16-bit complex with 1.0 at ``2^14``,
taken from the channel's active bank at the read slot of symbol ``n``:

``y(n) = Q( sum over k=0..23 of h(k) x(n-k), 12, 16 )``

A unit tap gives ``y = 4x``. Terms with ``n - k < 0`` are zero, which is the
symbol count since the start of the run. The exact sum needs 34 bits.

Shaper
~~~~~~

A 4x polyphase root-raised-cosine interpolator, roll-off 0.25, span eight
symbols, 32 fixed coefficients ``g[i]`` in 16 bits with 1.0 at ``2^14``:

``u[4n+p] = Q( sum over j=0..7 of g[4j+p] y(n-j), 14, 16 )``, ``p = 0..3``

.. list-table:: Shaper coefficients ``g[0..31]``
   :header-rows: 0

   * - 0-7
     - 302, -50, -539, -741, -328, 598, 1426, 1375
   * - 8-15
     - 81, -1933, -3315, -2541, 1140, 7050, 13175, 17068
   * - 16-23
     - 17068, 13175, 7050, 1140, -2541, -3315, -1933, 81
   * - 24-31
     - 1375, 1426, 598, -328, -741, -539, -50, 302

The coefficients are the impulse response sampled at ``(i - 15.5)/4``
symbols, scaled to a sum of ``4 * 2^14`` and rounded.

CIC interpolator
~~~~~~~~~~~~~~~~

Three comb stages at the shaper rate, zero insertion by ``R`` (20, 40 or 80
for rate code 0, 1, 2), three integrators at 409.6 MS/s, differential delay
one:

- ``d1[m] = u[m] - u[m-1]``, ``d2[m] = d1[m] - d1[m-1]``,
  ``d3[m] = d2[m] - d2[m-1]`` (exact, 19 bits)
- ``z[i] = d3[i/R]`` where ``R`` divides ``i``, else 0
- ``a1[i] = a1[i-1] + z[i]``, ``a2[i] = a2[i-1] + a1[i]``,
  ``a3[i] = a3[i-1] + a2[i]``, each modulo ``2^30``
- ``v[i] = Q(a3[i], k, 16)`` with ``k`` = 8, 10, 12 for rate code 0, 1, 2,
  ``a3`` read as a signed 30-bit value

The integrators wrap and never saturate, which keeps the CIC exact. Its gain
is ``R^2`` (400, 1600, 6400), so after the shift every rate has the same gain
of 1.5625. The true value of ``a3`` stays inside 29 bits for any input.

OFDMA half-band
~~~~~~~~~~~~~~~

A sample ``x[n]`` is 14-bit I and Q (``in_data[13:0]`` and
``in_data[29:16]``). A 23-tap half-band filter interpolates by 2 with a
gain of 2 to the frame rate:

- ``o[2n] = Q( sum over k=0..5 of b[k] (x[n-k] + x[n-11+k]), 14, 16 )``
- ``o[2n+1] = 2 x[n-5]``

with ``b = -28, 244, -868, 2302, -5653, 20393`` (1.0 at ``2^15``; the centre
tap is exactly 1.0). These are a Kaiser-windowed (beta 6) ideal half-band
response, normalized to a centre tap of 1.0 and rounded. Pass-band ripple is
below 0.01 dB up to 51.2 MHz and rejection above 65 dB from 153.6 MHz.

Mixer and NCO
~~~~~~~~~~~~~

Each channel ``k`` has a 32-bit phase ``phi[F]``: ``phi = 0`` in the frame
of the run's first mixer input (``v[0]`` or ``o[0]``, Latency) and
``phi[F+1] = phi[F] + FCW(F)`` modulo ``2^32``, where ``FCW(F)`` is the value
in effect for frame ``F``. The channel frequency is
``FCW / 2^32 * 409.6 MHz``.

The angle is ``theta = phi[31:22]``, with quadrant ``qd = theta[9:8]`` and
index ``i = theta[7:0]``. A quarter-wave table of 256 entries holds
``T[i] = round(32767 sin(2 pi (i + 0.5) / 1024))`` (no entry is a tie). The
NCO output is:

.. list-table::
   :header-rows: 1

   * - ``qd``
     - cos
     - sin
   * - 0
     - ``T[255-i]``
     - ``T[i]``
   * - 1
     - ``-T[i]``
     - ``T[255-i]``
   * - 2
     - ``-T[255-i]``
     - ``-T[i]``
   * - 3
     - ``T[i]``
     - ``-T[255-i]``

``GAIN`` is unsigned 16-bit with 1.0 at ``2^14``. For channel sample ``w``:

- ``a = Q(GAIN wI, 14, 16)``, ``b = Q(GAIN wQ, 14, 16)``
- ``mI = Q(a cos - b sin, 15, 16)``, ``mQ = Q(a sin + b cos, 15, 16)``

A channel outside a run contributes ``m = 0``. For a run that ends at read
slot ``Tend`` this holds from the frame that the end slot's record would
reach, ``Tend / 3 + 32`` for SC-QAM and ``(Tend - 1) / 3 + 6`` for OFDMA.
The tail of the channel's filters after that frame is not sent.

Combiner
~~~~~~~~

``C[F] = SAT( sum over channels of m[F], 18 )`` for I and Q. This is the
analytic composite at 409.6 MS/s.

Composite interpolator
~~~~~~~~~~~~~~~~~~~~~~

A 21-tap complex filter ``h[i] = hr[i] + j hi[i]`` (1.0 at ``2^14``)
interpolates by 3 and keeps the real part:

``r[3F+p] = Q( sum over j=0..6 of hr[3j+p] CI[F-j] - hi[3j+p] CQ[F-j], 16, 16 )``,
``p = 0, 1, 2``

.. list-table:: Composite interpolator coefficients ``h[0..20]``
   :header-rows: 1

   * - ``i``
     - 0-6
     - 7-13
     - 14-20
   * - ``hr``
     - -25, 0, -152, -482, 0, 1297, 1169
     - 0, 3095, 11474, 16384, 11474, 3095, 0
     - 1169, 1297, 0, -482, -152, 0, -25
   * - ``hi``
     - -43, 0, 263, 278, 0, 749, 2025
     - 0, -5361, -6625, 0, 6625, 5361, 0
     - -2025, -749, 0, -278, -263, 0, 43

The prototype is a Kaiser-windowed (beta 5) low-pass with cut-off at
204.8 MHz and a gain of 3, moved to 102.4 MHz by
``exp(j 2 pi (i - 10) / 12)``. It passes 5 to 204 MHz within 0.02 dB and
rejects the images at 414.6 to 613.6 MHz and -404.6 to -205.6 MHz by 55 dB.
Its zeros fall on every third tap, so phase 1 is a pure delay
(``r[3F+1] = Q(16384 CI[F-3], 16, 16)``).

Predistorter
~~~~~~~~~~~~

For each sample ``x(t) = r[t]``:

- ``x2(t) = Q(x(t) x(t), 15, 16)``, ``x3(t) = Q(x2(t) x(t), 15, 16)``
- ``acc(t) = sum over m=0..2 of c2[m] x2(t-m) + c3[m] x3(t-m)``
- ``e(t) = Q(acc(t), 16, 16)``, ``p(t) = SAT(x(t) + e(t), 16)``
- ``dac(t) = Q(p(t), 2, 14)``

The six coefficients are 18-bit signed with 1.0 at ``2^16``. All six change
together (see configuration timing). They are zero after reset, which makes
the predistorter transparent.

Release 1.1 adds a count of clipped samples, read as ``CLIP_COUNT``
(Aquarius-DUC interface, Clip count). A sample is clipped when the ``SAT`` in
``p(t)`` or the ``SAT`` in ``dac(t)`` changes its argument. The saturation
inside ``Q`` for ``x2``, ``x3`` and ``e`` does not count. ``SAT`` in ``p(t)``
acts when ``x(t) + e(t)`` is outside ``[-32768, 32767]``. ``SAT`` in
``dac(t)`` acts when ``RND(p(t), 2)`` is 8192, which is when ``p(t)`` is
32766 or 32767, and never at the low end, because ``RND(-32768, 2)`` is
-8192. A sample is therefore clipped exactly when ``x(t) + e(t)`` is above
32765 or below -32768. The count is taken from a flag registered in the same
cycle as the DAC port register, so the predistorter keeps its 12 stages.

Latency
-------

The DAC port register holds ``dac(t)`` in cycle ``t + 40``. Before the
first sample of any run it holds zero. Each channel's sample reaches the
mixer in a fixed frame:

.. list-table::
   :header-rows: 1

   * - Channel
     - Mixer frame of the channel sample
   * - SC-QAM, symbol ``n`` read at ``tr``
     - ``v[i]`` of the run is the mixer input in frame ``tr0 / 3 + 32 + i``,
       where ``tr0 = T0`` is the run's first read slot; ``v[4nR]`` falls in
       frame ``tr / 3 + 32``
   * - OFDMA, sample ``n`` read at ``tr``
     - ``o[2n]`` is the mixer input in frame ``(tr - 1) / 3 + 6``, ``o[2n+1]``
       in the next frame

A channel's latency is the number of cycles from a word's due cycle to the
DAC cycle that carries the output in which that word is the newest term of
every filter. It is the model's structural delay and does not depend on the
configuration, the rate or the reset phase.

.. list-table:: Latency from due cycle to DAC
   :header-rows: 1

   * - Channel type and rate
     - Latency (cycles)
   * - SC-QAM, 5.12 Msym/s
     - 138
   * - SC-QAM, 2.56 Msym/s
     - 138
   * - SC-QAM, 1.28 Msym/s
     - 138
   * - OFDMA, 204.8 MS/s
     - 59

The SC-QAM figure is 2 (due cycle to read slot) + 96 (read slot to mixer
frame) + 40 (mixer frame to DAC). The OFDMA figure is 2 + 17 + 40. The
predistorter takes 12 of the 40 cycles, from its input register (``x(t)`` in
cycle ``t + 28``) to the DAC port register.

Reset
-----

``rst_n`` is asserted and released asynchronously. A two-flop synchronizer
(``reset_sync``) and one register stage in each unit drive synchronous
resets. Edges below are counted from the rising edge of ``clk`` that first
samples the new level of ``rst_n`` (edge 0).

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - ``rst_n`` sampled low: ``in_ready`` falls, after accepting a word
       offered at this edge
     - edge 2
   * - ``rst_n`` sampled low: internal reset asserted, ``rsp_valid`` low,
       ``dac_data`` zero
     - from edge 3 on, while reset lasts
   * - ``rst_n`` sampled high: internal reset released
     - edge 3 (the first edge at which registers leave reset)
   * - memory sweep writes zero to every word of all six SRAMs
     - edges 4 to 259 (256 words, all SRAMs in parallel)
   * - ``in_ready`` rises; count 0 is the cycle after this edge
     - edge 260

Reset returns every register to its reset value: all channels disabled,
``FCW`` 0, ``GAIN`` 1.0, predistorter coefficients 0, no capture, flags and
counters clear, tap banks as after power-up (channel ``c`` on bank ``c``, the
spare on bank ``S``). Words offered while ``in_ready`` is low are not
accepted, so no word is accepted at edge 3 or later, while the input logic is
in reset. A word accepted at edge 2 or earlier that is still in flight at
edge 3 is cleared with the rest of the state. The answer word at the head of
the response FIFO is taken at edge 3 if ``rsp_ready`` is high, and every
answer word behind it is cleared there. The parser leaves reset waiting for
a header, so the rest of a packet cut by the reset is dropped.
``dac_data`` stays zero from edge 3 until count 0, however short the reset,
because the DAC port register is held at zero through the memory sweep.

Stage budget
------------

One pipeline stage at SS, 0.63 V, 100 C has about 615 ps for logic and wire:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 813.8
   * - setup uncertainty
     - -25
   * - setup of a scan flop (SDFHx1, LVT, SS)
     - -28
   * - clock to output of a scan flop, 5% late derate
     - -90
   * - clock OCV on the uncommon part of the tree
     - -8 to -25
   * - 5% late derate on the remaining logic and wire
     - -33
   * - left for logic and wire
     - about 615

Every multiplier of 16 bits or more has registered operands and two stages.
The second operand is split in two halves: the first stage forms the two
half products, the second adds them. The NCO accumulators and CIC integrators are the only
recurrences. Each closes in one cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
   * - Input and configuration decoder
     - ``u_input``, ``u_config``
     - input register, tag demultiplexer, a FIFO per channel (SC-QAM 4 words,
       OFDMA 8 words, each with its period number) and a 32-word configuration
       FIFO, read slots, period numbers and mute,
       packet parser, register file, tap and capture read paths, 16-word
       response FIFO
   * - SC-QAM engine
     - ``u_scqam``
     - pre-equalizer with one complex MAC, tap and history SRAMs, shaper with
       one complex-by-real MAC, CIC combs and integrator lanes
   * - OFDMA interpolator
     - ``u_ofdma``
     - two half-band filters, one pair of multipliers each
   * - Mixer and combiner
     - ``u_mixer``
     - lanes of three channel slots, each with NCO phase
       registers, a quarter-wave table and one gain and complex multiplier;
       the combiner
   * - Composite interpolator
     - ``u_comp``
     - seven-frame delay line, 14 multipliers, adder tree
   * - Predistorter
     - ``u_pd``
     - square and cube multipliers, delay taps, six coefficient multipliers,
       DAC port register, feedback input register
   * - Capture
     - ``u_capture``
     - DAC and feedback packers, start offset, four 256x128 SRAMs

Size by unit
~~~~~~~~~~~~

The block was first estimated at about 50,000 standard cells. The estimate
was low, since every SC-QAM channel count from 2 to 6 synthesized above it
(run record ``scqam_channels``). The build takes two channels, the count
nearest the estimate, and the planned size is the size measured at two
channels. The estimate is not a target.

The table below gives the synthesized netlist by unit, then what layout
changes and adds. Registers, clock gates and macros keep the instance path of
their unit in their names. Every other cell of the flat netlist has a made-up
name and is counted with the one unit whose named cells its logic feeds.
Where it feeds several units, it is counted with the one unit that feeds it.
The top-level row holds a tie-low cell shared by three units and the twelve
buffers that hold ``scan_out`` low, which scan stitching removes. Cells added
in layout are sorted by the names that the flow scripts and the repair steps
give them. Area is the cell outline in the kit's LEF.

The same RTL was also synthesized with every module kept, optimized across
the module borders and only then grouped into the modules
(``tools/synth_units.tcl``). That netlist has 73,460 cells, 99 fewer than the
flat one. Of its cells, 72,919 lie in a unit by their path, and
``flow/unit_counts.py --compare-paths`` counts each of them with the same
unit by connection. Synthesis left 541 cells on the top level, which the
connection rule gives to the units but for 13, nearly all inverters and
buffers on signals between units.

The table was generated by ``flow/unit_counts.py`` from
``build/synth/aquarius_duc.v`` and ``build/pnr/final.def`` of run g6, the
flow of commit c29b28b, which holds the RTL change after freeze (runs
table).

.. list-table::
   :header-rows: 1

   * - Unit or layout step
     - Instances
     - Cells
     - Registers
     - Cell area (um2)
   * - Input and configuration
     - ``u_input``, ``u_config``, ``u_reset_sync``
     - 12,766
     - 3,489
     - 1,880.4
   * - SC-QAM engine
     - ``u_scqam``
     - 12,791
     - 3,272
     - 2,014.5
   * - OFDMA interpolator
     - ``u_ofdma``
     - 6,650
     - 1,573
     - 1,018.0
   * - Mixer and combiner
     - ``u_mixer``
     - 16,419
     - 2,939
     - 2,325.6
   * - Composite interpolator
     - ``u_comp``
     - 11,523
     - 2,073
     - 1,732.8
   * - Predistorter
     - ``u_pd``
     - 10,147
     - 1,875
     - 1,448.0
   * - Capture
     - ``u_capture``
     - 3,250
     - 960
     - 475.6
   * - Top level
     -
     - 13
     - 0
     - 0.9
   * - **Synthesized netlist**
     -
     - 73,559
     - 16,181
     - 10,895.8
   * - Scan flops in place of flops
     -
     - 0
     - 0
     - 1,179.6
   * - Cells resized in layout
     -
     - 0
     - 0
     - 27.4
   * - Synthesized cells removed in layout
     -
     - -1,388
     - 0
     - -91.1
   * - Register copies
     -
     - 189
     - 189
     - 69.6
   * - Inverters at copied registers
     -
     - 331
     - 0
     - 14.8
   * - Port buffers
     -
     - 94
     - 0
     - 8.0
   * - Clock tree buffers
     -
     - 872
     - 0
     - 167.7
   * - Repair buffers and remapped gates
     -
     - 4,927
     - 0
     - 415.6
   * - Hold buffers
     -
     - 4,043
     - 0
     - 332.0
   * - Tie cells added by repair
     -
     - 51
     - 0
     - 2.2
   * - **Routed standard cells**
     -
     - 82,678
     - 16,370
     - 13,021.5
   * - Tap cells and end caps
     -
     - 4,565
     - 0
     - 133.1
   * - SRAM macros
     - ``u_scqam``
     - 2
     - 0
     - 722.3
   * - SRAM macros
     - ``u_capture``
     - 4
     - 0
     - 5,617.9
   * - **Design area**
     -
     -
     -
     - 19,494.8
   * - Fill cells (outside the design area)
     -
     - 511,772
     - 0
     - 14,579.6

The mixer and combiner is the largest unit in cells and in area. The
capture unit has few cells but holds four of the six SRAMs, 5,617.9 of the
6,340.2 um2 of macro area. Layout adds 12.4% to the cell count, mostly repair
and hold buffers, and 19.5% to the cell area, of which the scan flops take
1,179.6 um2.

Channel slots
~~~~~~~~~~~~~

Mixer slot ``q`` (Channel count) is served by lane ``q div 3`` in cycle
``q mod 3`` of each frame. CIC lane ``l`` serves its SC-QAM channels in the
same cycles, channel ``3l + p`` in cycle ``p``. Slots do not depend on which
channels are enabled.

Pre-equalizer slot table
~~~~~~~~~~~~~~~~~~~~~~~~

Channel ``c`` owns the window ``s mod 240`` in ``[39c, 39c + 39)`` in every
240-cycle block in which it reads a symbol. With offset ``o`` from the read
slot:

.. list-table::
   :header-rows: 1

   * - Offset
     - Action
   * - 0
     - read slot (``u_input`` pops the FIFO)
   * - 2
     - the symbol's record arrives; a pending bank commit is taken
   * - 3
     - history write of the symbol's word
   * - 4 to 27
     - one tap word and one history word read per cycle, ``k = 0..23``
   * - 36
     - configuration access to the tap RAM (read or write of one word)

Offsets are the cycles in which the access is presented to the RAM. The
configuration slots are therefore at ``s mod 240`` = 36, 75, 114, 153, 192,
231 and 237 for every build, the last one closing the gap across the block
boundary.

Word ``j`` of a tap bank holds taps ``2j`` (bits 31:0) and ``2j+1`` (bits 63:32), each with I in the low
half. A channel's history words hold a circle of 26 symbols, two 24-bit
symbols a word. Symbol ``n`` goes to position ``n mod 26``: an even
``n`` writes the word with a zero partner (both halves are dead), an odd
``n`` writes it with ``x(n-1)``, kept in a register per channel. The MAC
reads position ``(n - k) mod 26`` and masks terms with ``k > n``.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Cycles are given for the data of frame ``F`` or read slot ``tr``.

.. list-table::
   :header-rows: 1

   * - From, to
     - Content
     - Timing
   * - ``u_input`` to ``u_scqam``, ``u_ofdma``
     - a record at every read slot of every channel in the build: channel,
       symbol or sample (zero when empty or muted), ``active`` (in a run),
       ``start`` (first slot of a run), rate code
     - register output in cycle ``tr + 2``
   * - ``u_scqam`` lane ``l`` to ``u_mixer``
     - ``w`` of channel ``3l + p`` with ``active`` and ``start``
     - register output in cycle ``3F + p``
   * - ``u_ofdma`` to ``u_mixer``
     - ``w`` of OFDMA channel ``o`` with ``active`` and ``start``
     - register output held through cycles ``3F`` to ``3F + 2``
   * - ``u_mixer`` to ``u_comp``
     - ``C[F]``
     - register output held through cycles ``3F + 15`` to ``3F + 17``
   * - ``u_comp`` to ``u_pd``
     - ``r[t]``
     - predistorter input register in cycle ``t + 28``
   * - ``u_pd`` to DAC
     - ``dac(t)``
     - DAC port register in cycle ``t + 40``
   * - ``u_config`` to every unit
     - staged settings and event toggles
     - register output from cycle ``te + 1``; each unit adds its own transport
       stages and applies the setting at the boundary in the table above
   * - ``u_config`` to ``u_pd`` (release 1.2)
     - coefficient load strobe
     - register output in the cycle after the applied set changes and
       during reset; it travels beside the coefficient words, one register
       per transport stage, and opens the gate of the stage after it
   * - ``u_pd`` to ``u_config`` (release 1.1)
     - clip flag of the sample in the DAC port register
     - register output in DAC cycle ``d``, then three transport stages; the
       count holds the sample from cycle ``d + 4``

Coefficient words, selects, the coefficient load strobe and the clip flag
travel through at least one register stage per 100 um along the strip, and
the flow places the stages of each such chain at even steps between its
ends. Where the even step would exceed 93 um, the chain's head is first
moved toward its sink, since legalization can push a stage several microns
off a macro's halo. Control that crosses the strip never travels as a
decoded select.

Capture
-------

An arm sets ``Tarm``. DAC sample ``k`` is ``dac_data`` in cycle
``Tarm + k`` and feedback sample ``k`` is ``fb_data`` in cycle
``Tarm + FB_OFFSET + k``, for ``k = 0..4095``. With a loop delay ``D`` from
``dac_data`` to ``fb_data``, ``FB_OFFSET = D`` pairs feedback sample ``k``
with DAC sample ``k``. Samples are stored sign-extended to 16 bits, eight to a
word (sample ``8w + i`` in bits ``16i+15:16i``): RAM 0 holds DAC samples 0 to
2047, RAM 1 DAC 2048 to 4095, RAM 2 feedback 0 to 2047 and RAM 3 feedback 2048
to 4095. Each active RAM takes one word every eight cycles. The capture clock
gate is open only while a capture runs, during firmware reads of capture
memory and in reset.

Floorplan
---------

The block is a strip between the downstream receive datapath (north) and the
supply controller (south). The outline is a 5:1 rectangle, long edges
east-west, sized for 52% utilization of standard cells, taps and macros over
the core. The first estimate was 8,000 um2 of cells and 6,340 um2 of macros
(four 16.72 x 84.0 um and two 16.72 x 21.6 um), a core of about 27,600 um2,
near 372 x 74 um. The first synthesis gave about 10,700 um2 of cells with two
SC-QAM channels, so the flow computes the outline from the scanned netlist.
The outline is frozen at RTL freeze.

The RTL was frozen at commit 66788dc. At freeze the die is 422.172 x 86.400
um and the core 420.012 x 84.240 um (35,382 um2, 312 rows), the smallest
height that holds an upright 256x128 SRAM, which the 5:1 outline at 52% gives
exactly (run records ``place_s2`` and ``trial_route_upright``). From freeze
on the floorplan takes the core as 312 rows of 7,778 sites, and an RTL change
needs a reason from a report, a review or a failing test, recorded in its
commit. Two such changes followed, both keeping the outline at a starting
utilization of 52.3%. Commit b43a39c, for the review cases R16 to R19
(Aquarius-DUC design review), added 143 registers. Commit c29b28b, for R20
and R24, added 112 cells and no register.
Release 1.0 is signed off on that RTL, which stays unchanged. Release 1.1
changes function, so its RTL change is an ECO: a patch applied to a copy of
the release's files and a scripted stage on release 1.0's routed database,
which keeps the outline, the pins and every placed cell (ECO).

The data flows west to east. From west to east the strip holds:

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west end
     - input register, tag demultiplexer, FIFOs, configuration decoder,
       response path
   * - SC-QAM engine
     - the two 128x64 SRAMs against the north and south edges, pins facing
       west, with the pre-equalizer, shaper and CIC between them; the OFDMA
       half-band filters
   * - centre
     - mixer lanes and combiner, composite interpolator
   * - capture
     - the four 256x128 SRAMs standing upright in two pairs, each pair facing
       one pin channel that holds its packer (the DAC pair and the feedback
       pair), the two pairs back to back
   * - east end
     - predistorter, DAC port register, feedback input register

Input, response, scan and reset pins are on the west edge. ``clk``,
``dac_data`` and ``fb_data`` are on the east edge. The north and south edges
carry no pins. From release 1.2 on, every signal pin is fixed where
release 1.0 placed it, so that a rebuilt layout keeps the abstract.

The 256x128 SRAMs are 84 um tall, about the height of the core, so they stand
across the strip. A turned placement was tried first and failed: turned, each
pin is a 24 x 24 nm M4 square inside the macro's M4 obstruction, and no legal
access exists. Upright, their pins face a channel on M4 in the preferred
direction. Their obstructions cover M1 to M4 only, so signals cross them on M5
to M7, and the macro grid joins their horizontal M4 supply stripes with M5
straps. One macro is routed on its own at the floorplan stage to prove pin
access.

Spare cells
~~~~~~~~~~~

From release 1.3 the layout holds spare cells, so that a small functional
fix after tape-out can be made in the metal layers alone. Spares come in
groups, and each group can build a small state change on its own: two
registers, a few gates of each common function, two buffer strengths and
its own tie cells. The kit has no 2-input multiplexer, so a multiplexer is
built from an AO22 and an inverter of the group.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count in a group
   * - scan register
     - ``SDFHx1``, the scan flop of the scan stage
     - 2
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - inverter
     - ``INVx1``
     - 2
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - AO22, OA22
     - ``AO22x1``, ``OA22x2``
     - 2, 1
   * - buffer
     - ``BUFx2``, ``BUFx4``
     - 1 each
   * - tie
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each

A group is 17 cells and 2.19 um2, all LVT.

A spare is only useful close to the logic that it joins. A patch leaves its
group through at most two long wires, one from the logic into the group and
one back. The signal wire of the kit takes 0.173 fF per um, and an x1 gate at
SS adds about 5 ps per fF (NAND2x1 rise), so a wire of 30 um costs about
26 ps, and with the slew that it adds to the next gate about 35 to 40 ps.
The two wires of a patch then cost about 75 ps, 9% of the period, which
the register-file paths that a firmware-visible fix touches can afford
(they have 90 ps and more at SS); a path with less slack needs a nearer
group, and the ECO's path report decides. Every register of the core must
therefore lie within 30 um of a group, measured from the register's centre
to the group's centre along x and y (Manhattan). The groups stand on a grid
of 20 columns and 4 rows over the core, at a pitch of 21.0 by 21.06 um,
whose cells reach 21 um from their centres. A grid point inside a macro or
its halo moves to the nearest free point at least 5 um from the groups
placed before it, so the SRAM pin channels have groups of their own and no
two groups share a spot. The 80 groups hold 1,360 cells and 175 um2, 1.3%
of the 13,088 um2 of standard cells that release 1.2 placed.

Spare registers are clocked from the tree like their neighbours and are
stitched into the scan chains by location with every other scan flop, so
that a metal-only ECO rewires only their D and Q, and the tree, its skew
and the chains stay as they were. Their D is tied low, so they load the
clock and hold. A held register takes 1.28 uW on the workload, and its
share of the tree about 0.6 uW more (release 1.1's breakdown), so the 160
spare registers cost about 0.3 mW. A
tied-off register would cost nothing but would need a new leaf of the tree
in the ECO.

Every spare input is tied to the tie cells of its own group (low), and the
outputs are left open. Spare gates, their tie cells and tie nets are marked
do-not-touch when they are created, so repair, resizing and buffer removal
leave them alone; spare registers are marked after the clock tree, because
the tree builder refuses a do-not-touch sink. A spare register never ends a
chain, because a later stitch removes the old end register once the scan
port no longer loads it. Spares are created after
global placement by the flow's spare step, which takes the grid from the
core and the macro halos of the floorplan, and the legalizer puts each
group into free sites around its point. The floorplan check counts the
groups, their kinds and ties, and measures every register's distance to
its nearest group.

Four-channel derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``aquarius_duc4`` carries four SC-QAM channels. Its layout is
built from the flat netlist of ``aquarius_duc`` synthesized with
``SCQAM_CHANNELS=4``, whose module takes the derivative's name after
synthesis. Every instance keeps the name it has in the base, so the flow's
queries, the constraints and the checks hold for both configurations. The
derivative is built in ``build/aquarius_duc4`` (``make TOP=aquarius_duc4``).

At four channels the netlist grows by 8,381 cells and 2,536 registers. The
growth lies in the SC-QAM engine (the second CIC lane and the state of two
more channels), in the input FIFOs and configuration, and a little in the
mixer's channel slots. The table was generated by ``flow/unit_counts.py``
from the synthesized netlists and floorplan DEFs of runs d1 (four channels)
and b2 (two channels), both of the RTL of commit 5c3f63a.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 2 channels
     - Cells, 4 channels
     - Area, 2 channels (um2)
     - Area, 4 channels (um2)
   * - Input and configuration
     - 12,363
     - 14,877
     - 1,865.3
     - 2,171.6
   * - SC-QAM engine
     - 12,789
     - 18,080
     - 2,001.0
     - 2,909.6
   * - OFDMA interpolator
     - 6,590
     - 6,490
     - 1,015.3
     - 1,009.5
   * - Mixer and combiner
     - 16,559
     - 17,205
     - 2,332.4
     - 2,461.5
   * - Composite interpolator
     - 11,580
     - 11,528
     - 1,734.8
     - 1,734.0
   * - Predistorter
     - 10,177
     - 10,251
     - 1,453.3
     - 1,449.9
   * - Capture
     - 3,239
     - 3,247
     - 475.5
     - 476.3
   * - Top level
     - 13
     - 13
     - 0.9
     - 0.9
   * - **Synthesized netlist**
     - 73,310
     - 81,691
     - 10,878.6
     - 12,213.4
   * - **Scanned netlist** (scan flops in place of flops)
     - 73,310
     - 81,691
     - 12,060.0
     - 13,579.7

The outline follows the base's rules from the scanned netlist. The height
stays at 312 rows (84.24 um), because the upright 256x128 capture SRAMs
need all of them. Utilization is counted as in the base: the scanned cells,
the macros and the taps over the core, with an allowance of one tap per
50 um of row plus two end caps (0.0292 um2 each). With 13,579.7 um2 of
cells and 6,340.2 um2 of macros, 52% at a height of 84.24 um gives a core
length of 457.06 um, or 8,464 sites of 0.054 um. The die keeps the
base's margin of 1.08 um on every side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Derivative
   * - core
     - 420.012 x 84.240 um, 312 rows of 7,778 sites
     - 457.056 x 84.240 um, 312 rows of 8,464 sites
   * - die
     - 422.172 x 86.400 um, 36,475.7 um2
     - 459.216 x 86.400 um, 39,676.3 um2
   * - starting utilization
     - 52.3%
     - 52.0%
   * - core aspect ratio
     - 4.99:1
     - 5.43:1
   * - east edge and east pins
     - --
     - 37.044 um further east

The derivative departs from the 5:1 outline. The strip's height is set by
the gap between its neighbours and by the capture SRAMs, and 52% fixes the
area, so the length, and with it the ratio, takes the growth. A 5:1 core
at 52%, sized by the floorplan's own rule from the same netlist, would be
325 rows (87.75 um) by 8,126 sites (438.80 um), 3.51 um higher than the
gap allows. The ratio is taken on the core, as the base's 4.99:1 is.

Every west and east pin keeps release 1.0's height, layer and order, on
the same edge and the same distance inside it, and the north and south
edges carry none. The east pins therefore move east with the edge by the
added length of 37.044 um. The abstract of the derivative equals release
1.1's pin table with the east edge and its pins moved by that length, the
M8 straps lengthened, and the M9 straps continued at their pitch of 21.6 um
across the longer core.

The regions keep the base's order from west to east. The 37.044 um are
shared by the growth of the scanned area: 8.2 um to the west end, 25.1 um
to the SC-QAM engine and 3.7 um to the mixer. The composite interpolator,
the capture SRAMs, the predistorter and the DAC and feedback registers keep
their distance from the east edge, so the derivative places them from that
edge in um.

.. list-table::
   :header-rows: 1

   * - Region
     - Base, from the core's west edge (um)
     - Derivative, from the core's west edge (um)
   * - west end
     - 0 to 54.6
     - 0 to 62.8
   * - SC-QAM engine and OFDMA
     - 54.6 to 159.6, SRAMs' west edge at 126.0
     - 62.8 to 192.9, SRAMs' west edge at 170.0
   * - mixer and combiner
     - 159.6 to 226.8
     - 192.9 to 263.8
   * - composite interpolator
     - 226.8 to 289.8
     - 263.8 to 326.9
   * - capture SRAMs, east edge of the last
     - 41.958 from the east edge
     - 41.958 from the east edge
   * - predistorter
     - the last 42.0
     - the last 42.0

The SC-QAM SRAMs stand near the east end of their engine. At the base's
share of the engine (151.3 um) the CIC lanes and half-band filters gathered
against the SRAMs' west face, where only M6 crosses the two macros, and the
trial global route at placement overflowed by 815 tracks (run d1). At
170.0 um it overflowed by 107 (run d3).

The transport chains keep their stage counts. At a length of 457 um the
longest steps stay under the specification's 100 um. The clip flag's chain
spans about 383 um from the east edge to ``u_config``, so its head is moved
about 11 um west to give even steps of 93 um. The spare groups keep
the base's grid of about 21.0 x 21.06 um with 22 columns and 4 rows (88
groups, a pitch of 20.78 x 21.06 um), so every register stays within 30 um
of a group.

Clock, test and power
---------------------

The clock tree starts at the east pin and runs as one tree along the strip.
Registers and SRAMs that hold in most cycles take their clock through a
clock gate (``clock_gate``, an ICG cell with ``scan_en`` as its test
enable). Every gate is open while ``scan_en`` is high, so scan shift and
capture see the same clock as an ungated register. A gate whose registers
have a reset value is open while the unit's reset is asserted. The gates
are:

.. list-table::
   :header-rows: 1

   * - Gate
     - Serves
     - Open when
   * - ``u_capture.u_clock_gate``
     - capture packers, streams and the four 256x128 SRAMs
     - reset, sweep, a capture runs, an SRAM access, a firmware read
   * - ``u_mixer.g_lane[i].u_lane.u_lane_gate``
     - mixer lane ``i``
     - reset, a channel of the lane in a run and the lane's tail after it
   * - ``u_mixer.g_lane[i].u_lane.u_operand_gate`` (release 2.0)
     - the lane's sample and GAIN operand registers
     - reset, a slot in a run
   * - ``u_mixer.g_lane[i].u_lane.u_angle_gate`` (release 2.0)
     - the lane's table indexes and first quadrant signs
     - reset, a slot in a run one stage later
   * - ``u_mixer.u_settings.u_transport_gate`` (release 2.0)
     - transport register of FCW and GAIN
     - reset, the cycle that shows a changed setting
   * - ``u_mixer.u_settings.u_frame_gate``
     - frame delay line of FCW and GAIN
     - reset, frame phase 2 within 11 cycles of a changed setting
   * - ``u_ofdma.g_channel[i].u_halfband.u_filter_gate``
     - half-band filter of OFDMA channel ``i``
     - reset, a sample arriving and the filter's tail after it
   * - ``u_ofdma.g_channel[i].u_halfband.u_history_gate``
     - its delay line
     - reset, phase 0 of a sample while the filter is open
   * - ``u_scqam.g_lane[i].u_cic.u_gate``
     - CIC integrators of SC-QAM lane ``i``
     - reset, a channel slot of the lane running
   * - ``u_scqam.g_lane[i].u_cic.u_release_gate`` (release 2.0)
     - the lane's release stage
     - reset, a channel slot of the lane running, a release
   * - ``u_scqam.g_lane[i].u_cic.u_output_gate`` (release 2.0)
     - the lane's output registers
     - reset, the last integrator stage active and the cycle after
   * - ``u_scqam.g_lane[i].u_cic.g_slot[j].g_channel.u_buffer_gate`` (release 1.2)
     - symbol buffer of one channel slot
     - reset, a comb output for that channel
   * - ``u_scqam.u_tap_ram.u_macro_gate``, ``u_scqam.u_hist_ram.u_macro_gate`` (release 1.2)
     - the 128x64 SRAM
     - its chip enable
   * - ``u_scqam.u_tap_ram.u_read_gate``, ``u_scqam.u_hist_ram.u_read_gate`` (release 1.2)
     - the SRAM's read-data register
     - the cycle after a read
   * - ``u_scqam.u_equalizer.u_port_gate`` (release 1.2)
     - per-channel history state, partner words, SRAM write data and tap
       read data
     - reset, sweep, a symbol, a tap access and its read return
   * - ``u_scqam.u_shaper.g_line[i].u_gate`` (release 1.2)
     - symbol line of channel ``i``
     - reset, a symbol of a run of the channel and its 32 products (from
       release 2.0 only symbols of a run)
   * - ``u_scqam.u_shaper.u_operand_gate`` (release 2.0)
     - the shaper's sample and coefficient operands
     - the 32 products of a symbol of a run
   * - ``u_scqam.u_comb.g_history[i].u_history_gate`` (release 2.0)
     - comb history of channel ``i``
     - reset, a write of ``u``, ``d1`` or ``d2`` of a run of the channel
   * - ``u_input.g_scqam[i].u_channel.u_line_gate``,
       ``u_input.g_ofdma[i].u_channel.u_line_gate`` (release 2.0)
     - the channel's setting lines (enable, restart, rate)
     - reset, the cycle that shows a changed setting and the nine after it
   * - ``u_fifo.u_storage_gate`` in each FIFO (release 1.2)
     - FIFO storage: configuration, response and the input channels
     - a push, a pop, and reset where the entries have a reset value
   * - ``u_config.u_settings_gate`` (release 1.2)
     - channel control, FCW, GAIN, staged and applied coefficients
     - reset, a register write
   * - ``u_pd.g_transport[k].u_gate`` (release 1.2)
     - coefficient transport stage ``k``
     - the load strobe at stage ``k``
   * - ``u_pd.u_bank_gate`` (release 1.2)
     - next and active coefficient banks
     - reset, schedule counts 116 and 5

The 128x64 SRAMs are clocked only in cycles with an access. Their Liberty
charges the clock pin on every edge whatever the chip enable does, so the
power figures of these macros rest on that model. The channel-restart
pulses stay on the free clock, because they clear in every cycle.

A channel that is not running still has a record at each of its read
slots, which keeps the schedule of the engine fixed. Its data never reach
the DAC, since a run starts from a count of zero in the equalizer, shaper
and comb and the CIC passes only running channels, so from release 2.0 the
engine computes nothing for it:

- The record reads and writes neither the tap nor the history RAM, and the
  equalizer gives it a zero symbol.
- The shaper neither shifts the symbol into the channel's line nor turns the
  line, and its operands and sums hold for the job.
- The comb does not write the channel's history.
- The CIC lane's integrators, release stage and outputs are clocked only
  while a slot of the lane runs.
- A mixer slot outside a run keeps the operands, table indexes and quadrant
  signs of the slot before it, so the multipliers see no change. The slot's
  result is zero as before.

The symbol's tags still pass through the shaper, comb and CIC buffers,
since the first symbol outside a run is what stops the CIC slot.

``u_config`` marks each cycle that shows a changed channel setting
(``settings_written``, the settings clock's enable one cycle later). The
input channels' setting lines and the mixer's FCW and GAIN transport and
frame delay line are clocked only while such a change can still move along
them. In every other cycle each of their registers already holds what it
would load.

Release 2.0's four-channel derivative, run on the two-channel workload with
SC-QAM channels 2 and 3 never started, takes at most 3% more than
``aquarius_duc`` on the same traffic, by the sign-off's power step with the
same activity method and corner (``make idle-power``).

Full scan uses twelve chains balanced within 5%, stitched by location after
global placement, each from ``scan_in[i]`` to ``scan_out[i]`` on the west
edge. The scan ports are declared in the RTL with the outputs tied low.

Release 1.2 takes at most 67.7 mW on the workload run (``+test=workload``)
in mode ``func`` at TT, 15% under release 1.1's 79.7 mW.

The grid has M1 rails, straps on M5 to M7, and M8 and M9 straps that continue
the chip's grid. Signals use M1 to M7. Static IR drop is at most 3% per rail,
with 3.0 mW per 256x128 and 1.2 mW per 128x64 SRAM (estimates).

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``func``
     - 813.8 ps, 25 ps setup and 8 ps hold uncertainty, 5% OCV (10% on the
       SRAMs, whose Liberty is typical only), SS, TT and FF
   * - ``shift``
     - 5.0 ns on ``clk``, ``scan_en`` high, every port at 2.0 ns
   * - input stream and response stream
     - 370 ps in and out
   * - ``dac_data``, ``fb_data``
     - 325 ps
   * - ``rst_n``
     - asynchronous: the wire to the synchronizer within one period less 370
       ps, counted from the clock source without clock latency, and no hold
       check
   * - hold
     - met at every corner in both modes
   * - SLVT share
     - at most 28% of cells
   * - predistorter
     - at most 12 cycles from its input register to the DAC port register

ECO
---

A change of function after release is made as an ECO, so that the released
database can still be rebuilt and signed off. The RTL, constraints and flow
scripts of the release stay as they are. The change is kept in ``eco/`` as a
patch of the RTL, model and bench, which the build applies to a copy of the
release's files. The patched RTL is synthesized with the release's script,
and the fan-in cones of the registers that the patch adds or changes (listed
in ``eco/``) are copied from that netlist into the release's routed
database. New cells go into free sites next to the cells they connect to,
and no cell of the release moves or changes size. New registers become scan
flops in the existing chains and take the clock from the leaf of the tree
that serves their neighbours. The touched nets are then routed again, and
only timing paths through the new logic are repaired. The ECO has its own
sign-off configuration, with the same limits, a frozen table that holds the
ports, pins, outline and placement of the release, and goals on the cells
and nets that the change may add, remove and reroute.

Release 1.1's clip count copies 513 gates and 20 flops from the patched
netlist and removes the 310 cells of the old cones. Repair of the new logic
adds 143 buffers and hold cells, so the layout holds 676 cells more and 310
fewer than release 1.0 (run record ``eco_clip_count``, run x1).

Release 1.2 folds release 1.1's change into the RTL and rebuilds the layout
from it, in release 1.0's outline and with its pins. Release 1.3 rebuilds
release 1.2's RTL with spare cells (Floorplan, Spare cells).

From release 1.3 on, an ECO is metal-only: every cell of the release stays
where it is with its size, fill included, and only wires and vias change.
The logic of the change is built from spares. The patch is written by hand
from the patched RTL's synthesis as the smallest change at the nets of the
release's routed netlist, and names each spare with its new connections.
A spare register takes the new state, so its D and the loads of its QN are
rewired, while its clock and scan connections stay. The touched nets are
routed again incrementally and nothing else is repaired. The ECO's sign-off
configuration freezes the release's cells and fill, ports, pins, outline
and supply layers (M8, M9, V7, V8), and its goals hold the cells added,
removed, moved and resized at 0. Its equivalence proves the routed netlist
equal to the patched RTL's synthesis and to the patched RTL.

Release 1.4 is such an ECO on release 1.3. It adds ``CLIP`` in bit 6 of
``FLAGS`` and the metal revision 1 in ``BUILD[11:8]`` (Aquarius-DUC
interface) with 10 spares of groups 22, 23 and 24: a spare register for the
flag, three NOR2, an inverter, an OA22 and an AO22 for its set, clear and
read, and a NAND2, a NOR2 and an AO22 for the revision bit.

Release 2.0 folds release 1.4's change into the RTL, so ``CLIP`` is a bit of
the source and ``BUILD`` carries both revisions (Aquarius-DUC interface,
Register map). They are parameters of the top, ``ALL_LAYER_REVISION`` (2
from release 2.1)
and ``METAL_REVISION`` (0). A release that makes every mask again raises the
first and sets the second to 0, and the RTL patch of a metal-only ECO raises
the second. Built with the revisions of release 1.4 (0 and 1), the folded
RTL is proved equal to release 1.4's patched RTL at every output (run
record Fold of release 1.4 into release 2.0).
