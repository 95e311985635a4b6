Review cases on the frozen design (v1 to v4)
============================================

A second review of the plan raised four cases. Each was run on the design as
frozen at 66788dc (RTL) with the bench unchanged, using probe scenarios of
the model that were not kept. Latency is measured as in bench ``latency``: one
word is changed and the first DAC cycle that differs is taken, counted from
the word's due cycle. The RTL matched the model bit-exact on every stimulus
the model accepts. Where the model refused a stimulus (a restart with a word
in flight, a word that meets a read slot at a full FIFO), the RTL was compared
with the model of the same stimulus without the word in question.

v1, early words before an enable
--------------------------------

The modulator sends the first word of a run a few cycles before the enable
executes, and each later word up to one period early. The enable empties the
FIFO at ``te``, so the first word is dropped, and the second is read at the
first slot.

=================================  ========  ==========  =======  ======  ==========
Channel, start                     W0 taken  first slot  latency  STATUS  DROP_COUNT
=================================  ========  ==========  =======  ======  ==========
OFDMA 8, from disabled, te = 19    15        31          53       0       1
OFDMA 8, restart of a running run  150       163         53       0       0
SC-QAM 0, rate 0, te = 257         252       480         -102     0       1
=================================  ========  ==========  =======  ======  ==========

On a restart the lost word left no trace at all. Every word after the lost
one came out one period early (59 - 6 and 138 - 240), with no underflow and
no flag, so the channel's latency was no longer constant. Words sent less
than a period early (three cycles) made the first slot underflow and mute the
channel.

v2, tap writes while a commit is pending
----------------------------------------

Channel 0 at 1.28 Msym/s committed a new tap set just after its slot at 2880.
Channel 1's 24 taps followed as two packets while the swap at 3840 was
pending. All twelve pairs were refused with ``TAP_BUSY``, ``TAP_COMMIT`` read
1, and after the swap the active taps of channel 0 read back as its committed
set, bit-exact on the DAC. The case holds as specified. Firmware must rewrite
the refused taps once ``TAP_COMMIT`` reads 0.

v3, reset in mid-packet
-----------------------

A 16-word tap write was cut by a reset after ten data words, and the other six
were offered from count 0. The first was taken as a header:

===========================  =============================================
Payload word 11              Outcome
===========================  =============================================
``0x10010180`` (a tap)       one-word write to ``CTRL`` of channel 8, which
                             started and underflowed (STATUS 1)
``0x10010101`` (a tap)       write of ``0x0E391C72``, the next tap, to
                             ``FCW`` of channel 0
===========================  =============================================

Both runs read ``PKT_DROP`` and ``DROP_COUNT`` 4. A tap value with Q between
``0x1000`` and ``0x2FFF`` parses as a write or read header, and most main taps
fall there.

v4, a word dropped at a full FIFO
---------------------------------

An OFDMA FIFO held eight words when a ninth arrived. It was dropped and
counted, and every later word was read one period early (latency 53 against
59), with STATUS 0 and no flag. The same held with the channel running and
the FIFO full just before a slot.

Fix
---

The specification now numbers every data word with its read period (bits
31:30 and 15:14, modulo 16), reads a word only at its own slot, lets a run
start with zeros until its first word, mutes a channel at a full FIFO, and
gives headers tag 14 and packet data tag 15. Bench runs for the four cases
on the changed RTL are listed in the design review table (R16 to R19).
