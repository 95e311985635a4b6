Aquarius-DUC interface
======================

The block has one clock, one asynchronous reset, an input stream, a response
stream, the DAC and feedback ports and the scan ports. Every output comes from
a register and every input lands in a register. Cycle numbers refer to the
schedule in the specification (Aquarius-DUC specification, Schedule).

``S`` is the build's SC-QAM channel count, 2 in ``aquarius_duc`` and 4 in
``aquarius_duc4``. The rules below hold for every ``S`` from 2 to 6, and
the values that depend on it are listed in the specification
(Aquarius-DUC specification, Channel count).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - east
     - 1228.8 MHz converter clock
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - input word offered
   * - ``in_ready``
     - out
     - 1
     - west
     - high whenever the block is out of reset and its memory sweep is done
   * - ``in_data``
     - in
     - 32
     - west
     - input word
   * - ``in_tag``
     - in
     - 4
     - west
     - 0 to ``S-1`` SC-QAM channel, 8 and 9 OFDMA channel, 14 packet
       header, 15 packet data
   * - ``rsp_valid``
     - out
     - 1
     - west
     - response word offered
   * - ``rsp_ready``
     - in
     - 1
     - west
     - response word taken
   * - ``rsp_data``
     - out
     - 32
     - west
     - response word
   * - ``dac_data``
     - out
     - 14
     - east
     - DAC sample, one per clock
   * - ``fb_data``
     - in
     - 12
     - east
     - feedback ADC sample, one per clock
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 12
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - west
     - scan chain outputs (driven after stitching)

A word is accepted in a cycle in which ``in_valid`` and ``in_ready`` are both
high at the rising edge that ends it. ``in_ready`` is low only in reset and
during the memory sweep, so the stream never stalls. A response word moves
when ``rsp_valid`` and ``rsp_ready`` are both high. ``rsp_valid`` and
``rsp_data`` hold until the word moves.

Stream words
------------

.. list-table::
   :header-rows: 1

   * - Tag
     - Word
     - Fields
   * - 0 to ``S-1``
     - SC-QAM symbol
     - I ``[11:0]``, Q ``[27:16]``, period number ``{[31:30], [15:14]}``,
       bits 13:12 and 29:28 ignored
   * - 8, 9
     - OFDMA sample
     - I ``[13:0]``, Q ``[29:16]``, period number ``{[31:30], [15:14]}``
   * - 14
     - packet header
     - see below
   * - 15
     - packet data
     - register value

A data word goes into its channel's FIFO and is read at the slot that its
period number names (Aquarius-DUC specification, Schedule). It is dropped,
and ``DROP_COUNT`` counts it, when the tag is ``S`` to 7 or 10 to 13, when
the channel is disabled or muted, or when its FIFO is full. A word that finds
the FIFO of an enabled channel full also sets the channel's overflow status
and mutes it.

The word for read slot ``T`` must be accepted in a cycle from ``T - D P`` to
``T - 2``, where ``P`` is the channel's period and ``D`` the depth of its FIFO:

.. list-table::
   :header-rows: 1

   * - Channel
     - ``D`` (words)
     - Earliest cycle for slot ``T``
   * - SC-QAM, 5.12, 2.56 and 1.28 Msym/s
     - 4
     - ``T - 960``, ``T - 1920``, ``T - 3840``
   * - OFDMA
     - 8
     - ``T - 48``

Words sent in the order of their slots, each within its window, are each
read at their own slot. A word accepted at ``T - 1`` or later misses slot
``T``. A stream sent
further ahead than ``D P`` cycles overflows, because the FIFO is full when the
next word is written, which is the cycle in which the slot ``D`` periods
earlier reads its word. A read in the cycle of the write never makes room for
it. The first words of a run must also follow the enable as Channel control
gives.

Configuration packets
---------------------

A packet is a header word (tag 14) followed, for a write, by its data words
(tag 15). Other tags may come between the words of a packet. A header always
starts a new packet, so the parser finds the framing again at the next header
after any loss.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode: 1 write, 2 read
   * - 27:24
     - ignored
   * - 23:16
     - length: data words of a write, or words to return for a read
   * - 15:0
     - first word address; the address increments by one for each word and
       wraps from ``0xFFFF`` to ``0x0000``

A write carries 1 to 16 data words. A read returns ``min(length, 16)``
words, one per address, in address order, on the response stream. Responses
carry data only, and reads are answered in the order of their headers.

A packet is dropped whole, with ``PKT_DROP`` set and every word counted in
``DROP_COUNT``, when its opcode is neither 1 nor 2 (the header and ``length``
more words), when a write's length is 0 or over 16, when a read's length is 0,
or when the configuration FIFO (32 words) lacks room for the header and all of
its data words at the header's arrival.

A packet data word that belongs to no packet is dropped, counted in
``DROP_COUNT``, and sets ``PKT_DROP``. That is a data word after a read
header, after the last data word of a write, after a dropped header, or after
a reset before the first header. A header that arrives before every data word
of the previous write has arrived cuts that write short. The data words
already received are executed, the rest of the write never is, and
``PKT_DROP`` is set. A tap ``2j`` left without its partner by the cut is
refused with ``TAP_ODD`` when the next header that is kept is executed. The
cut is the same when the cutting header is itself dropped. That header counts
once in ``DROP_COUNT``, and its data words are dropped one by one as words
outside a packet.

Configuration flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration words execute one at a time, in the order of their arrival. A
word waits in the configuration FIFO (32 words) until the parser takes it,
and the parser holds it until its execution ends. A read starts only when the
response FIFO (16 words) has room for its whole answer of ``min(length, 16)``
words, and its execution ends when the last of them is written there. Answer
words leave the response FIFO as ``rsp_ready`` takes them. A header accepted
in cycle ``ta`` is kept if, in cycle ``ta + 1``, the configuration FIFO has
room for it and all of its data words. Every earlier word that is still in
the FIFO counts, even one that the parser takes in that cycle.

``rsp_ready`` held low therefore stalls configuration alone, and data words
keep flowing. Reads execute while their answers fit, the first read whose
answer does not fit waits in the parser, and 32 more words fill the FIFO
behind it. Every later packet that does not fit is dropped. Because answers
carry data only, a dropped read leaves no gap in the answer stream, and each
later answer word would be taken for one of the dropped read's.

Firmware keeps a credit of 32 words. Each header and data word sent uses one.
When an answer word is taken, the credit of its read's header and of every
word sent before that header returns, because configuration words execute in
order. A packet is sent only when the credit left covers all of its words,
and the last word of credit goes to a read, so that credit can return. A
firmware that keeps this rule loses no packet for lack of room, whatever
``rsp_ready`` does and however long tap and capture accesses wait for their
slots. The rule is safe rather than exact, because the block takes more words
than the credit whenever words have left the FIFO with no answer yet to show
it.

Every dropped packet sets ``PKT_DROP`` and counts its words in
``DROP_COUNT``. A read of four words from ``ID`` (``ID``, ``BUILD``,
``FLAGS``, ``DROP_COUNT``) that closes a group of packets shows both the drop
and the loss of step: after a dropped read, ``0x44550001`` arrives in the
place of an earlier answer word. The answer of a dropped read does not come,
so firmware bounds its wait for answers.

Register map
------------

Addresses are word addresses. Unmapped addresses read as 0 and set
``BAD_ADDR``. Writes to them and to read-only registers are ignored and set
``BAD_ADDR``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x44550001``
   * - ``0x0001``
     - ``BUILD``
     - R
     - ``[2:0]`` ``S``, ``[7:4]`` all-layer revision, ``[11:8]`` metal
       revision
   * - ``0x0002``
     - ``FLAGS``
     - R, write 1 to clear
     - ``[0]`` ``PKT_DROP``, ``[1]`` ``TAP_ODD``, ``[2]`` ``TAP_BUSY``,
       ``[3]`` ``CAP_READ``, ``[4]`` ``RATE_REFUSED``, ``[5]`` ``BAD_ADDR``,
       ``[6]`` ``CLIP``
   * - ``0x0003``
     - ``DROP_COUNT``
     - R, any write clears
     - ``[15:0]`` dropped stream words, saturating
   * - ``0x0004``
     - ``TAP_COMMIT``
     - W, R
     - write: ``[2:0]`` SC-QAM channel, 0 to ``S-1``, bits 31:3 ignored.
       read: ``[0]`` commit pending
   * - ``0x0010`` to ``0x0015``
     - ``PD_COEF``
     - R/W
     - ``[17:0]`` ``c2[0]``, ``c2[1]``, ``c2[2]``, ``c3[0]``, ``c3[1]``,
       ``c3[2]`` (staged set; reads sign-extended)
   * - ``0x0016``
     - ``PD_APPLY``
     - W, R
     - write: copy the staged set, which applies at the boundary. read:
       ``[0]`` apply pending
   * - ``0x0017``
     - ``CLIP_COUNT``
     - R, any write clears
     - ``[15:0]`` clipped DAC samples, saturating (release 1.1; unmapped in
       release 1.0)
   * - ``0x0020``
     - ``CAP_CTRL``
     - W, R
     - ``[0]`` arm (write 1, reads 0), ``[25:16]`` ``FB_OFFSET``
   * - ``0x0021``
     - ``CAP_STATUS``
     - R
     - ``[0]`` busy from the arm's execution until the last feedback word
       is written, ``[1]`` done from then until the next arm
   * - ``0x0100 + 16k``
     - ``CTRL``
     - R/W
     - ``[0]`` enable, ``[2:1]`` rate code (SC-QAM only, ignored and read as
       0 in an OFDMA channel)
   * - ``0x0101 + 16k``
     - ``FCW``
     - R/W
     - ``[31:0]`` NCO frequency word
   * - ``0x0102 + 16k``
     - ``GAIN``
     - R/W
     - ``[15:0]`` unsigned, 1.0 at ``0x4000`` (reset value)
   * - ``0x0103 + 16k``
     - ``STATUS``
     - R
     - ``[0]`` muted after an underflow, ``[1]`` muted after an overflow
   * - ``0x1000`` to ``0x1017``
     - ``TAP``
     - R/W
     - tap ``k`` of the spare bank: I ``[15:0]``, Q ``[31:16]``
   * - ``0x1400 + 32c + k``
     - ``ACTIVE_TAP``
     - R
     - tap ``k`` (0 to 23) of channel ``c``'s active bank, ``c`` 0 to
       ``S-1``
   * - ``0x8000 + i``
     - ``CAP_DAC``
     - R
     - DAC samples ``2i`` ``[15:0]`` and ``2i+1`` ``[31:16]``, ``i`` 0 to 2047
   * - ``0x8800 + i``
     - ``CAP_FB``
     - R
     - feedback samples ``2i`` and ``2i+1``

The channel registers exist for ``k`` = 0 to ``S-1`` (SC-QAM) and ``k`` = 8
and 9 (OFDMA). Reads of ``CTRL``, ``FCW``, ``GAIN`` and ``PD_COEF`` return
the staged values. A rate code of 3 is refused like a rate change.

A ``PD_APPLY`` write while an apply is pending copies the staged set again.
If its boundary is that of the pending apply, the new copy replaces the
pending one. If its boundary is the next one, the pending set still applies
at its own boundary, and the new one 120 cycles later.

``BUILD`` tells the build and the masks it was made with:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 2:0
     - SC-QAM channel count
     - ``S``
   * - 7:4
     - all-layer revision
     - 0 before release 2.0, 1 in release 2.0, 2 in release 2.1; raised by
       a release that makes every mask again
   * - 11:8
     - metal revision
     - 0 on a full-mask build; raised by each metal-only ECO on it
   * - 3, 31:12
     - reserved
     - 0

``BUILD`` reads ``0x022`` in ``aquarius_duc`` and ``0x024`` in
``aquarius_duc4`` of release 2.1, and ``0x012`` and ``0x014`` in release
2.0. Releases 1.0 to 1.3 read ``0x002``, and
release 1.4, the metal-only ECO on release 1.3, reads ``0x102``.

Channel control
~~~~~~~~~~~~~~~

A ``CTRL`` write with the enable bit set starts a run, or restarts a running
or muted channel, at the channel's first read slot ``Tb >= te + 9``, where
``te`` is the cycle in which the parser executes it (``ta + 3`` when the
parser is idle). The write reaches the channel in ``te + 1``, when its FIFO is
emptied and both status bits are cleared. Words for the channel are taken or
lost by the cycle in which they are accepted:

.. list-table::
   :header-rows: 1

   * - Accepted in
     - Running channel
     - Muted channel
     - Disabled channel
   * - ``te - 1`` or earlier
     - read by the old run, or discarded in ``te + 1`` without a count unless
       it overflowed
     - dropped and counted
     - dropped and counted
   * - ``te``
     - kept, or dropped and counted without a mute if the FIFO is full in
       ``te + 1``
     - dropped and counted
     - kept
   * - ``te + 1`` or later
     - kept
     - kept
     - kept

A channel counts as muted here if its status is set in ``te + 1``, which
includes an underflow at a read slot in ``te`` and an overflow of a word
accepted at ``te - 1``. The read slots of the old run from ``te + 1`` until
``Tb`` give zero without muting (Aquarius-DUC specification, Channel runs),
and a stream fed on every due cycle through a restart meets ``Tb`` with the
word for ``Tb`` at the head of the FIFO. A modulator that cannot tell ``te``
(a ``CTRL`` write queued behind a read that waits for ``rsp_ready``) numbers
its words for slots it knows to follow ``Tb``. Words lost before ``te`` then
leave the first slots of the run at zero, and every later word is read at its
own slot. A channel started from disabled reads nothing before ``Tb``, so a
word numbered for an earlier slot is late at ``Tb`` and mutes the new run.

A ``CTRL`` write with the enable bit clear ends the run at ``Tb``. The channel
takes words until then, and the FIFO is emptied at ``Tb``. A word accepted at
``Tb - 1`` is written in ``Tb`` and survives the emptying. It stays in the
FIFO, uncounted and never read, until the next enable empties it. A ``CTRL``
write with the enable bit set that executes before the end slot of a stop
restarts the channel as a running one: the old run ends at that end slot or
at the new start slot, whichever comes first, the FIFO is not emptied at the
end slot, and every word that the enable keeps is read at its own slot. The
head words that the old run's slots drop before the start are judged by
slot numbers at the new run's rate.

A disabled channel still has read slots, at the rate of its last ``CTRL``
write that was not refused, from that write's ``te + 9`` on. They carry no
data, but a tap commit waits for them. A write that changes the rate while
the staged enable bit is set, or gives rate code 3, is refused whole and sets
``RATE_REFUSED``. A rate change written between an enable and its start slot
is therefore refused, and one written between a stop and its end slot is
taken.

Tap banks
~~~~~~~~~

Taps are written into the spare bank and committed. A write packet carries
taps in aligned pairs: a tap ``2j`` followed in the same packet by tap
``2j+1`` becomes one RAM word. A tap ``2j`` that ends the packet, or a tap
``2j+1`` that is not preceded in the same packet by tap ``2j``, is refused
and sets ``TAP_ODD``. Tap writes made while a commit is pending are refused
and set ``TAP_BUSY``.

``TAP_COMMIT`` names a channel. The commit waits until every earlier tap write
is in the RAM, then swaps the channel's active bank with the spare bank at the
channel's first read slot ``Tb >= te + 9``. The symbol read at ``Tb`` is the
first to use the new taps, so a tap set never changes within a symbol. A
commit while another is pending, or for a channel not in the build, is refused
and sets ``TAP_BUSY`` or ``BAD_ADDR``.

Clip count
~~~~~~~~~~

Release 1.1 counts the DAC samples that the predistorter clips, so that
firmware can back the channel gains off. A sample is clipped when the ``SAT``
in ``p(t)`` or the ``SAT`` in ``dac(t)`` changes its argument (Aquarius-DUC
specification, Predistorter), which is when ``x(t) + e(t)`` is above 32765
or below -32768. The saturation inside ``Q`` for ``x2``, ``x3`` and ``e``
does not count. The clip flag is held clear whenever the DAC port register is
held at zero, from edge 3 of a reset until count 0.

The DAC cycle of sample ``t`` is ``t + 40``, the cycle in which the DAC port
register holds it. The flag of DAC cycle ``d`` crosses the strip through
three transport stages (Aquarius-DUC specification, Internal interfaces), and
a clipped sample of DAC cycle ``d`` enters ``CLIP_COUNT`` in cycle ``d + 4``.
At ``0xFFFF`` the count stops until a write clears it. Reads and writes of
``CLIP_COUNT`` act on the count as it stands in one cycle:

- A read header that executes at ``te`` looks for room from ``te + 1`` on.
  ``tw`` is the first such cycle in which the response FIFO has room for the
  whole answer, which is ``te + 1`` when the answer fits at once, and
  otherwise the cycle after the ``rsp_ready`` handshake that frees the last
  place it needs. Answer word ``i`` (from 0) is read in cycle
  ``tq = tw + 1 + i`` if no tap or capture word comes before it in the same
  read. The word read in cycle ``tq`` counts the clipped samples of DAC
  cycles up to ``tq - 4``, so word ``i`` of a read that does not wait counts
  those up to ``te + i - 2``.
- A data word that writes ``CLIP_COUNT`` and executes at ``te`` (its own
  ``te``, Aquarius-DUC specification, Configuration timing) clears the
  samples of DAC cycles up to ``te - 4``. The sample of DAC cycle ``te - 3``
  meets the clear and is counted after it, so the count is 1 in ``te + 1``
  if that sample was clipped, and 0 otherwise. The data word's value is
  ignored.
- The count is 0 from edge 3 after ``rst_n`` is sampled low (Aquarius-DUC
  specification, Reset), and counting starts again with the first clipped
  sample after count 0. A read whose answer word was not taken by edge 3 is
  lost with the other answer words.

Release 1.0 reads ``0x0017`` as an unmapped address. Firmware that must tell
the releases apart clears ``BAD_ADDR``, reads ``0x0017`` alone and then
``FLAGS``: release 1.0 sets ``BAD_ADDR``, and release 1.1 does not.

Clip flag
~~~~~~~~~

``CLIP`` (bit 6 of ``FLAGS``) is set by every clipped sample in the cycle
in which the sample enters ``CLIP_COUNT``, which is ``d + 4`` for the sample
of DAC cycle ``d``. It is cleared by a write of ``FLAGS`` with bit 6 set,
like the other flags, and it does not depend on the count or its
saturation. Reads and writes act on the flag as it stands in one cycle, with
the cycles defined for ``CLIP_COUNT``:

- The ``FLAGS`` word read in cycle ``tq`` has ``CLIP`` set when a clipped
  sample of a DAC cycle up to ``tq - 4`` came after the last clear. A sample
  of DAC cycle ``tq - 3`` to ``tq`` is not in that word.
- A write of ``FLAGS`` with bit 6 set that executes at ``te`` clears the
  samples of DAC cycles up to ``te - 4``. A set and a clear in the same cycle
  give a set, as for every flag, so a clipped sample of DAC cycle ``te - 3``
  sets ``CLIP`` again and it reads 1 from ``te + 1`` on.
- A write of bits 0 to 5 leaves ``CLIP`` as it is, and a write of bit 6
  alone leaves bits 0 to 5 as they are.
- ``CLIP`` is clear from edge 3 after ``rst_n`` is sampled low, and the first
  clipped sample after count 0 sets it again.

Release 1.4 added the flag by a metal-only ECO, and release 2.0 has it in
the RTL. Releases 1.0 to 1.3 read bit 6 of ``FLAGS`` as 0 and ignore a write
to it.

Event timing
~~~~~~~~~~~~

The other registers that show events are read like ``CLIP_COUNT``, as they
stand in the cycle ``tq`` in which the answer word is read (Clip count). The
table gives the words that show each event. ``ta`` is the cycle in which the
stream word concerned is accepted, ``te`` the execution cycle of the
configuration word concerned, and ``T`` a read slot.

.. list-table::
   :header-rows: 1

   * - Register or bit
     - Event
     - Shown in the word read at
   * - ``DROP_COUNT``, ``PKT_DROP``
     - drop of a word accepted at ``ta`` (each word of a dropped packet at
       its own ``ta``), or a write cut by a header accepted at ``ta``
     - ``tq >= ta + 3``
   * - ``DROP_COUNT``, ``FLAGS`` bits 0 to 5
     - clear executed at ``te``. It removes the drops of words accepted up to
       ``te - 3``, and a drop of a word accepted at ``te - 2`` counts after it
     - ``tq >= te + 1``
   * - ``TAP_ODD``, ``TAP_BUSY``, ``RATE_REFUSED``, ``BAD_ADDR``
     - set by a header or data word executed at ``te``
     - ``tq >= te + 1``
   * - ``BAD_ADDR``, ``CAP_READ``
     - set by an answer word read at ``tq0``
     - ``tq >= tq0 + 1``
   * - ``STATUS`` bit 0
     - underflow at read slot ``T``
     - ``tq >= T + 1``
   * - ``STATUS`` bit 1
     - overflow of a word accepted at ``ta``
     - ``tq >= ta + 2``
   * - ``STATUS``, both bits
     - clear by an enable executed at ``te``
     - ``tq >= te + 2``
   * - ``TAP_COMMIT`` pending
     - commit executed at ``te`` and taken at read slot ``Tb``
     - 1 for ``te + 1 <= tq <= Tb + 3``
   * - ``PD_APPLY`` pending
     - apply executed at ``te`` with boundary ``Tb``
     - 1 for ``te + 1 <= tq <= Tb - 1``
   * - ``CAP_STATUS`` busy
     - arm executed at ``te``
     - 1 for ``te + 1 <= tq <= Tlast + 2``
   * - ``CAP_STATUS`` done
     - end of the capture
     - 1 for ``Tlast + 3 <= tq <= te``, with ``te`` of the next arm

``Tlast = Tarm + FB_OFFSET + 4095`` is the cycle in which ``fb_data`` carries
the last feedback sample (Aquarius-DUC specification, Capture). Its word is
written at the edge that ends ``Tlast + 2``. An arm executed at
``Tlast + 2`` or earlier is ignored, and one executed from ``Tlast + 3`` on
starts a capture.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - tap RAM accessed by firmware while the MAC reads it
     - firmware reads and writes use one reserved cycle in each 39-cycle
       window, so they never meet a MAC read. A firmware access waits at most
       39 cycles for its reserved cycle. The fixed pipeline of a tap access
       comes on top, so a one-word tap read that finds room is offered on
       ``rsp_valid`` 10 to 48 cycles after its ``te``, against 4 for a plain
       read, and reaches the RAM 5 to 43 cycles after ``te``
   * - tap write while a commit is pending
     - refused, ``TAP_BUSY``
   * - commit while a commit is pending
     - refused, ``TAP_BUSY``, or ``BAD_ADDR`` alone for a channel not in the
       build
   * - lone odd tap, or a tap ``2j`` that ends its packet
     - refused, ``TAP_ODD`` alone, also while a commit is pending; the other
       taps of the packet are written
   * - read of ``TAP`` or ``ACTIVE_TAP`` before a commit lands
     - returns the bank's contents at the cycle of the read; the order between
       a read and a swap in the same slot is free
   * - read of capture memory while a capture is armed or running
     - returns zeros, sets ``CAP_READ``
   * - arm while a capture is armed or running
     - ignored. ``FB_OFFSET`` is still written but only read back, because
       the running capture keeps the offset of its own arm, and every arm
       takes the offset given in its own write
   * - ``rsp_ready`` held low
     - the response FIFO fills, reads wait, configuration words queue and
       later packets that do not fit are dropped with ``PKT_DROP``; data
       channels are not affected
   * - word for a disabled or muted channel, a channel not in the build, or an
       unknown tag
     - dropped and counted in ``DROP_COUNT``
   * - word for an enabled channel with a full FIFO
     - dropped and counted, overflow status set, channel muted, also when a
       read slot takes the head word in the cycle the word is written
   * - word whose period has passed at the head of a FIFO
     - not read, underflow status set, channel muted
   * - read slot in the execution cycle ``te`` of a restart
     - a slot of the old run; an underflow there sets the status until the
       clear in ``te + 1`` and drops the word accepted at ``te``
   * - word accepted at ``te`` that finds the FIFO full
     - dropped and counted; the clear of the enable wins over the overflow,
       so the channel is not muted
   * - head word numbered for its slot, or late, at a slot of the old run
       from ``te + 2`` until ``Tb``
     - dropped without output or status, and not counted in ``DROP_COUNT``
   * - overflow between the execution of an enable and its start slot
     - overflow status set, the start slot and every later slot read zero
   * - word accepted at ``Tb - 1`` that finds the FIFO full in the end slot
       ``Tb`` of a stop
     - dropped and counted, overflow status set until the next enable
   * - packet data word outside a packet (also the first words after a reset
       in mid-packet)
     - dropped and counted, ``PKT_DROP``
   * - header before the last data word of a write
     - the write ends there, ``PKT_DROP``; a lone tap ``2j`` is refused with
       ``TAP_ODD`` when the next header that is kept executes, also when the
       cutting header is itself dropped
   * - write packet longer than the free configuration FIFO space, or over 16
       words
     - dropped whole, ``PKT_DROP``
   * - read packet of more than 16 words
     - answered with 16 words
   * - ``CTRL`` rate change while the staged enable bit is set
     - refused whole, ``RATE_REFUSED``
   * - ``CTRL`` enable executed after a stop and before the stop's end slot
     - a restart of a running channel: the old run ends at the earlier of the
       end slot and the new start slot, and the FIFO keeps the words that the
       enable takes (Channel control)
   * - write to ``FLAGS`` and a new flag event in the same cycle
     - the new event wins
   * - write to ``CLIP_COUNT`` executed at ``te`` and a clipped sample of DAC
       cycle ``te - 3``
     - the sample is counted after the clear, which removes only DAC cycles
       up to ``te - 4``
   * - write of 1 to bit 6 of ``FLAGS`` executed at ``te`` and a clipped
       sample of DAC cycle ``te - 3``
     - ``CLIP`` is set again after the clear, which removes only DAC cycles
       up to ``te - 4``
   * - answer word of ``CLIP_COUNT`` or ``FLAGS`` read in cycle ``tq`` and a
       clipped sample of DAC cycle ``tq - 3`` to ``tq``
     - not in that word; a sample of DAC cycle ``tq - k`` is counted, and
       sets ``CLIP``, in the words read from ``tq + 4 - k`` on
   * - clipped sample while ``CLIP_COUNT`` is ``0xFFFF``
     - the count stays at ``0xFFFF`` until a write clears it
   * - two settings of one channel written before the same boundary
     - both apply together at that boundary. Of two values of one register
       the later applies, so an enable followed by a stop starts no run,
       though the enable still empties the FIFO and clears the status in its
       ``te + 1``

Reset
-----

The cycle-by-cycle reset sequence is given in the specification (Aquarius-DUC
specification, Reset). ``in_ready`` falls at edge 2, counted from the edge
that first samples ``rst_n`` low (edge 0), so a word is accepted at edge 2 at
the latest and not while the input logic is in reset. The internal reset acts
at edge 3. It clears every word still in flight, including one accepted at
edge 2, and every answer word not yet taken, and from then on ``rsp_valid``
is low and ``dac_data`` is zero. The answer word at the head of the response
FIFO is still taken at edge 3 if ``rsp_ready`` is high, as at any edge, and
the words behind it are cleared. A source keeps offering a word that was not
accepted. ``in_ready`` rises at the 260th edge after the edge that first
samples ``rst_n`` high, and the cycle that follows that edge is count 0. A
word offered in that first cycle is accepted like any other. A packet cut by
the reset is not resumed. Its data words offered after the reset are dropped
and counted, with ``PKT_DROP``, until the next header.
