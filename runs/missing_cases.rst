Bench cases not run on release 1.0
===================================

Three cases were listed as never run: a cutting read header that meets a full
configuration FIFO, a word offered while the reset is released, and an answer
word taken at the edge at which the internal reset acts. They were run in
Verilator on the RTL of release 1.0 (commit c527114, which the later commits
leave unchanged), with the bench built as the sign-off command builds it. Two
new vector sets, ``cut_full`` and ``release_hold``, come from
``model/scenarios.py`` and run on the committed bench. The model needed no
change. Resets shorter than 8 cycles, other phases of the release and answer
words taken in a reset need bench features that the committed bench lacks, so
they ran only as probes on a changed copy of the bench.

.. list-table::
   :header-rows: 1

   * - Case
     - Vector set
     - Checked
     - Release 1.0 RTL
   * - cutting read with one free word, cutting write that finds too little
       room, headers at a full FIFO
     - ``cut_full``
     - answers of 117 words, ``PKT_DROP``, ``DROP_COUNT``, the registers of
       the cut write, the model's list of drops
     - pass
   * - word held from edge 3 of the assertion until ``in_ready`` rises, seven
       kinds of word, resets of 8 to 13 cycles
     - ``release_hold``
     - no word taken before count 0, the word taken at count 0, its outcome
       read back (20 answer words)
     - pass
   * - resets of 1 to 3 cycles and three release phases
     - probe only
     - as ``release_hold``, and ``reset`` with two short resets after traffic
     - pass
   * - answer word at edge 3
     - probe only
     - the answer words taken at edges 0 to 4
     - taken at edge 3 and none at edge 4, an outcome that the documents
       do not settle

The sets are made with ``python3 model/scenarios.py --run cut_full --run
release_hold`` and played with
``bench +test=config,cut_dropped,cut_full +case_dir=tests/cases
+period_ns=0.8138`` and ``bench +test=reset,reset_edge,release_hold`` (the
Verilator build of ``tb/bench.f``). Every earlier vector set is generated
unchanged, and ``model/test_model.py`` passes with the new sets.

Cutting header at a full FIFO
-----------------------------

A cutting read header cannot find the configuration FIFO full. A write is
kept only if the FIFO has room for its header and all of its data words at its
arrival (Aquarius-DUC interface, Configuration flow control). Until a header
cuts it, only the write's own data words enter the FIFO, and the parser only
takes words out. A write of ``L`` words cut after ``j`` of them therefore
leaves at least ``L - j`` free words, at least one, and a read header needs
one. The RTL makes the same test (``read_header_ok`` and
``write_header_ok`` in ``u_config``). The set covers the nearest cases
instead: a cutting read that takes the last free word, a cutting write that
finds one free word for its three, and headers that meet the FIFO with no free
word.

Both segments hold ``rsp_ready`` low, so a 16-word tap read fills the
response FIFO, a read of ``GAIN`` 9 waits in the parser and 27 single reads
queue behind it. A four-word ``PD_COEF`` write then arrives at cycle 1083 and
finds exactly the five free words it needs.

=======  =====  ====================================  ===========  =========================
Segment  Cycle  Word                                  Free words   Outcome
=======  =====  ====================================  ===========  =========================
0        1098   read of ``PD_COEF`` 0 to 5, cuts the  1            kept, the FIFO is full
                write after three words
0        1101   fourth data word                      0            dropped outside a packet
0        1107   read of two words from ``ID``         0            dropped, no answer
0        1113   write of ``GAIN`` 9                   0            dropped, its data word at
                                                                   1116 outside a packet
1        1098   write of ``PD_COEF`` 3 and 4, cuts    1            dropped, counted once,
                the write after three words                        data words at 1101 and
                                                                   1104 outside a packet
1        1110   read of ``PD_COEF`` 0 to 5            1            kept, the FIFO is full
1        1116   read of ``GAIN`` 9                    0            dropped, no answer
=======  =====  ====================================  ===========  =========================

In both segments the cutting or following read answers the three written
coefficients and zeros for ``PD_COEF`` 3 to 5, ``FLAGS`` reads 1
(``PKT_DROP``) and ``DROP_COUNT`` 4, and ``GAIN`` 9 keeps ``0x1357``. The
dropped reads leave no gap in the answer stream. All 59 and 58 answer words
matched the model.

Word held over the release
--------------------------

A segment whose first word is due at count 0 has the bench offer that word
from edge 3 of the assertion through the release and the memory sweep, and
the bench fails a segment if ``in_ready`` is not low in that time or not high
at count 0. ``release_hold`` has seven such segments, with resets of 8, 9, 11,
8, 10, 13 and 8 cycles. Each word was taken at count 0 and only then, and was
treated as the same word at any other count.

=======  ============================================  ================================
Segment  Word at count 0                               Read back
=======  ============================================  ================================
0, 1, 2  SC-QAM 0, OFDMA 9, SC-QAM 1 (all disabled)    ``FLAGS`` 0, ``DROP_COUNT`` 1
3        tag 12                                        ``FLAGS`` 0, ``DROP_COUNT`` 1
4        packet data with a read header's bits         ``FLAGS`` 1, ``DROP_COUNT`` 1
5        read of four words from ``ID``                ``0x44550001``, 2, 0, 0
6        write of ``FCW`` and ``GAIN`` 8               both written, ``FLAGS`` 0
=======  ============================================  ================================

The committed bench takes resets of 8 cycles or more and releases ``rst_n``
half a period before a rising edge. A changed copy of the bench took resets
from one cycle, kept its output checks to the edges of the assertion that the
specification gives (``in_ready`` low from edge 2, ``rsp_valid`` low and
``dac_data`` zero from edge 3), and released ``rst_n`` 1 ps after a rising
edge, half a period before one or 1 ps before one. ``release_hold`` with
resets of 1, 2 and 3 cycles, and ``reset`` with its second and third resets
cut to 1 and 2 cycles after traffic, passed in all three phases. The RTL
samples ``rst_n`` only in ``reset_sync``, so the phase within a cycle cannot
change the edges. The copy's own checks were not seen to fail, and it is not
part of the project.

Answer word at the reset's edge 3
---------------------------------

The committed bench cannot check this case. It raises ``rsp_ready`` at the
start of every reset and does not compare the answer words taken in it, and
the model refuses a segment that ends with answer words not taken (``4
response words are not delivered by the end of the segment``). A probe read
four words from ``ID`` with ``rsp_ready`` low, then reset the block with
``rsp_ready`` raised before a chosen edge of the assertion:

===============================  ==========================================
``rsp_ready`` high from edge     Answer words taken
===============================  ==========================================
0                                edges 0, 1, 2 and 3
2                                ``0x44550001`` at edge 2, 2 at edge 3
3                                ``0x44550001`` at edge 3
4                                none
===============================  ==========================================

The RTL moves the word offered at edge 3 and nothing after it. The documents
do not say whether that word moves. The interface (Aquarius-DUC interface,
Reset) clears every answer word not yet taken at edge 3 and keeps
``rsp_valid`` low from then on, and the specification (Aquarius-DUC
specification, Reset) gives ``rsp_valid`` low from edge 3 on. For
``in_ready`` the specification says that a word offered at edge 2 is still
accepted, and no such sentence covers an answer word at edge 3. The same
probe, with the two words that the RTL delivers listed as expected answers of
the first segment, fails on the committed bench:

::

    check failed: seg 0 (reset_answer_gap seg 0) end cycle 40: 0 of 2 responses received
    BENCH FAIL seg 0 (reset_answer_gap seg 0) end cycle 40: 0 of 2 responses received

The case stays open until the documents state the edge-3 outcome and the
bench and the model can express answer words taken in a reset.

Checks seen to fail
-------------------

==============================================  ===============================================
Bad input (a copy of the RTL)                   Failure
==============================================  ===============================================
a dropped header leaves the cut write open      ``BENCH FAIL seg 1 (cut_full seg 1) run cycle
                                                2344: response 47 is 00000888, expected
                                                00000000``
the input register ignores ``in_ready``         ``BENCH FAIL seg 0 (release_hold seg 0) run
                                                cycle 14: response 1 is 00000103, expected
                                                00000001``
==============================================  ===============================================

Not run
-------

The new sets ran on the RTL only, not on the synthesized or routed netlist,
and not in the sign-off command, whose bench runs do not list them yet. The
short resets, the release phases and the edge-3 answer ran on a changed copy
of the bench, not on the committed one. A cutting read header that finds the
FIFO full was not run, because the room rule rules it out.
