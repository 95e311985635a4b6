Configuration packets, read answers and reset handshakes
=========================================================

Three bench runs cover a cutting header that is itself dropped, read answers
behind a full configuration FIFO (review case R22) and words offered while
the reset is asserted (review case R24). Each was run in Verilator on the RTL
of commit 5412484, before the input-unit change for R20 and R24, and on the
RTL with that change (commit c29b28b). The bench, the model and the vectors were the same in
both runs. The sign-off's surviving mutant 96 was also run against every
bench run.

===============  =========================  ===========================
Bench run        RTL of 5412484             RTL with the change
===============  =========================  ===========================
``cut_dropped``  pass                       pass
``read_credit``  pass                       pass
``reset_edge``   fail, segment 2            pass
===============  =========================  ===========================

The twelve earlier runs passed on both, with the new bench. The model
generates every earlier run's vectors unchanged.

Cutting header that is dropped
------------------------------

The model refused this stimulus before, so no run covered it. The RTL keeps
the cut whatever becomes of the cutting header. The words of the cut write
already received execute, a lone tap ``2j`` is held in the parser and
refused with ``TAP_ODD`` when the next kept header executes, the dropped
header counts once in ``DROP_COUNT``, and its data words are dropped as words
outside a packet. The interface now states this (Aquarius-DUC interface,
Configuration packets), and the model follows it.

Segment 0 cuts a six-word tap write after taps 8 to 10 with the header of a
17-word write, then a four-word ``PD_COEF`` write after two words with a
header of opcode 3.
Segment 1 holds ``rsp_ready`` low, and a four-word tap write after taps 12 to
14 is cut by a header that finds the configuration FIFO with two free words
for its four.

=====================================  ==================================
Read after the cut                     Answer
=====================================  ==================================
taps 8 to 15 (segment 0)               taps 8 and 9 written, 10 to 15 zero
``FCW`` of channel 9, the dropped      0
header's target
``FLAGS``, ``DROP_COUNT``              3 (``PKT_DROP``, ``TAP_ODD``), 18
``PD_COEF`` 0 to 5 after the second    ``0x111``, ``0x222``, 0, 0, 0,
cut                                    ``0x2468``
``FLAGS``, ``DROP_COUNT``              1, 3
taps 12 to 15 (segment 1)              12 and 13 new, 14 and 15 as before
``GAIN`` of channel 9, the dropped     ``0x1357``, as before
header's target
``FLAGS``, ``DROP_COUNT``              3, 4
=====================================  ==================================

In segment 1 the model drops the header at cycle 1524, its three data words
at 1527 to 1533, and refuses tap 14 at 1631, when the next kept header (a
read of ``ID``) executes after ``rsp_ready`` rises.

Read answers behind a full configuration FIFO (R22)
---------------------------------------------------

With ``rsp_ready`` low, a read whose answer does not fit in the response FIFO
waits in the parser, and the FIFO behind it holds 32 more words. The model
counted the waiting read as a FIFO word, one word more than the RTL holds.
It now counts it in the parser, and ``model/test_model.py`` checks that 32
words fit behind it.

``read_credit`` executes a read of ``FLAGS`` at cycle 756, and its answer
returns the credit (Aquarius-DUC interface, Configuration flow control).
``rsp_ready`` falls at 774, and the run sends 32 words, the credit's limit,
and five packets more, all single headers but one write.

=========================  ============  ========================================
Words after the credit     Arrival       Outcome
=========================  ============  ========================================
read of taps 0 to 15       777           executes, 16 answer words fill the
                                         response FIFO
read of ``FCW`` 8          1665          waits in the parser
30 reads                   1671 to 1845  queue in the FIFO (30 words)
read of ``PD_COEF`` 5      1851          queues (31), past the credit
write of ``GAIN`` 8        1857          dropped, FIFO full; its data word at
                                         1860 dropped outside a packet
read from ``ID``, 4 words  1866          queues (32)
read of ``FCW`` 0          1872          dropped, FIFO full
read of tap 23             1878          dropped, FIFO full
=========================  ============  ========================================

``rsp_ready`` rises at 1968. All 73 answer words match the model, the read
from ``ID`` answers ``0x44550001``, 2, 1, 4, and later reads show ``GAIN`` 8
unchanged and ``PKT_DROP`` cleared by a write of 1. The block took 34 words
after the credit read, two more than the credit, because the first read had
left the FIFO and the second waited in the parser. The RTL needs no change
for R22. The interface gives the credit rule and the detection of a drop,
and the integration notes give the firmware sequence.

Words offered at the reset's assertion (R24)
--------------------------------------------

The stimulus format has a line for a word offered from a given edge of a
reset's assertion, counted from the edge that first samples ``rst_n`` low.
The bench offers such words in order and holds each until it is taken, as a
source does. Words still held at the end of the memory sweep are offered from
count 0 on, one a cycle. The bench prints each handshake, fails one at edge 3
or later and fails a word not taken at edge 2 or earlier. The model drops the
words taken up to edge 2 with the reset and places the rest at count 0 on.

Each segment from 1 on offers a two-word write to ``FCW`` and ``GAIN`` of
channel 8 from one edge and then reads both registers, ``FLAGS`` and
``DROP_COUNT``. Edge 5 was run only as a probe of one segment.

====  ================  ==========================  ================  ===================
Edge  Taken in reset,   Outcome, 5412484            Taken in reset,   Outcome, changed
      5412484                                       changed RTL       RTL
====  ================  ==========================  ================  ===================
0     edges 0, 1, 2     all lost                    edges 0, 1, 2     all lost
1     edges 1, 2, 3     all lost, word taken at     edges 1, 2        one data word
                        edge 3                                        dropped, flag set
2     edges 2, 3        one data word dropped,      edge 2            two data words
                        word taken at edge 3                          dropped, flag set
3     edge 3            header lost, two data       none              write executes
                        words dropped
4, 5  none              write executes              none              write executes
====  ================  ==========================  ================  ===================

On the RTL of 5412484 ``reset_edge`` stops in segment 2:

::

    seg 2: word 2 offered in reset taken at edge 3 of the assertion
    check failed: seg 2 reset cycle 3: word taken at edge 3 of the assertion, with the input logic in reset
    check failed: seg 2 run cycle 22: response 2 is 00000000, expected 00000001
    BENCH FAIL seg 2 reset cycle 3: word taken at edge 3 of the assertion, with the input logic in reset

The offsets 2 and 3 were run on that RTL as one-segment probes, which failed
the same way. At edge 3 the header was taken and cleared, and its two data
words were dropped at count 0 with ``PKT_DROP`` (answers 0, ``0x4000``, 1, 2
against ``0x13570644``, ``0x2003``, 0, 0). With the change every segment
passes and the handshakes stop at edge 2:

::

    seg 3: word 0 offered in reset taken at edge 2 of the assertion
    seg 3: reset 8, 67 cycles, 4 words, 4/4 responses, 0 dac mismatches, 0 failures
    seg 4: reset 8, 67 cycles, 5 words, 4/4 responses, 0 dac mismatches, 0 failures

The specification's reset table and the interface's Reset section give the
edge at which ``in_ready`` falls.

Capture arm countdown (mutant 96)
---------------------------------

Segment 6 of ``reset_edge`` reads ``CAP_STATUS`` at count 0, arms a capture
that executes at cycle 10 (``Tarm`` 24) and reads ``CAP_STATUS`` during
and after it (answers 0, 1, 1, 2). The reset value of ``arm_countdown`` in
``u_config`` was then set to 1, 8 and 15 in three copies of the RTL. Every
bench run passed on each, so the mutant survives.

No input sequence can show that reset value. The countdown is read only in
the branch that clears ``armed``, and that branch changes nothing while
``armed`` is 0. ``armed`` is 0 from reset until an arm executes, and the same
edge that sets it loads the countdown. Up to the first arm the countdown
therefore reaches no other register or port, and from then on it equals the
unmutated value. The same holds for a countdown that loses its reset.

Checks seen to fail
-------------------

Each new bench check was seen to fail once on a bad input.

==============================================  =====================================
Bad input                                       Failure
==============================================  =====================================
RTL of 5412484                                  word taken at edge 3 of the assertion
``in_ready`` cleared one edge early (a copy     word offered at edge 2 of the
of the RTL)                                     assertion not taken
a word scheduled at count 0 behind held words   word scheduled in a cycle that a word
                                                held over the reset takes
a reset word in segment 0                       bad q line
==============================================  =====================================

Not run
-------

The new runs were not run on the gate-level netlists or in the sign-off
command. The netlists of the last sign-off come from the RTL of 5412484, on
which ``reset_edge`` fails. The credit rule was checked by the model and the
bench for the sequence above, not proved for every sequence. A cutting read
header that finds the FIFO full was not run, and neither was a word offered
while the reset is released.

The runs here were made with each vector set as a run of its own. From
commit 53c7098 on the bench plays several sets in one run, because the
sign-off command allows twelve runs: ``reset_edge`` follows ``reset``,
``cut_dropped`` follows ``config`` and ``read_credit`` follows
``backpressure``. The vector sets are unchanged.
