Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below has its failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. A bench run is named by its ``+test`` value, which lists the vector sets
that it plays in turn, and cases cite a vector set by its own name (for
example ``restart_fed``, which the run
``channels,restart_fed,restart_edges`` plays). Runs in
``runs/`` are named by their record.

R16 to R19 come from a second review of the plan, made after the first full
pass. Each case was first run on the frozen design (run record
``review_cases``), and the fix was then made in the specification, the model
and the RTL.

R20 to R24 come from a reading of the specification, interface description
and integration notes after the freeze. Each case was run on the design as
it stood (commit 5412484) before it was settled.

R25 to R33 come from a reading of the specification change for release 1.1
(the clip count, ``CLIP_COUNT``) before its RTL was written. Each fix went
into the documents first, and the RTL patch was written from them.

R34 to R42 come from a reading of the power plan for release 1.2 (run
record ``power_recovery``, The plan) against the RTL of release 1.1, before
the clock gates were written, by a reader who had no part in the plan. The
failing cases were found by reading and by timing release 1.1's layout, not
by running them. The RTL of release 1.2 was written with the fixes below.

R43 comes from the transport spacing check written for release 1.2
(``checks/transport_spacing.py``), run on the routed layouts of releases 1.0
and 1.1 and on a rebuild of release 1.1's RTL with release 1.1's flow.

R44 to R47 are findings of the review of release 1.2's layout and records,
fixed in the rebuild of release 1.3.

R48 to R57 come from a reading of the spare-cell plan (specification,
Floorplan, Spare cells) and of the flow's spare step at commit 2a9cdc3, by a
reader with no part in them, after the first trial placement with spares
(run q3) and while the first full trial (q4) ran, before the release
layout was built. The reader mapped release 1.4's change onto the trial's
groups and timed and queried copies of its databases.

R58 to R62 come from a reading of release 1.4's interface text, its RTL and
bench patches and the layout patch, by another reader with no part in
them. The layout patch had already been written and tried once (run m1)
when it was read, so the reading came after the patch, not before it. The
reader proved the patched cones against the patched RTL with a SAT solver
of its own and timed the trial.

D1 to D4 and the watch item W1 come from a reading of release 2.0's plan
(the fold of release 1.4 and the four-channel derivative) before its design
work, by a reader who worked its cases through the plan and the project's
documents. The plan's fixes went into the specification, the Makefile and
the sign-off configurations.

R63 to R65 are findings of the review of releases 1.3 and 1.4, fixed or
traced for release 2.0.

R66 to R68 come from a reading of the folded interface description and of
the derivative's floorplan and outline derivation (specification,
Floorplan, Four-channel derivative), by a reader with no part in them. The
derivative's first trial layouts (runs d1 to d8) had been made when it was
read, so the reading came after them and before release 2.0's release run.

R69 to R71 come from a reading of release 2.0's interface description,
specification, RTL and constraints against each other. Each case of R69 was
run on release 2.0's RTL before the fix (run w4).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Latency was counted from an internal read slot. The schedule restarts
       at reset, so an OFDMA word sent at a fixed phase waited 0 to 5 cycles
       depending on the reset cycle, and an SC-QAM word at 1.28 Msym/s up to
       959 cycles.
     - blocker
     - Count 0 is the first cycle with ``in_ready`` high. Read slots and due
       cycles are tabulated, and latency runs from the due cycle to the DAC.
     - bench ``latency``: each segment follows a reset of a different length
       and measures one channel type and rate
   * - R2
     - One registered ``in_ready`` served every FIFO. With ``rsp_ready`` low
       through a capture readout the configuration FIFO filled, ``in_ready``
       fell and both OFDMA FIFOs ran dry. Words for a disabled channel
       stalled the stream for good.
     - blocker
     - ``in_ready`` is low only in reset. Words for a full FIFO or a disabled
       or muted channel are dropped and counted. Oversized packets are
       dropped whole. A read starts only when its whole answer fits.
     - bench ``backpressure`` (all channels at top rate, ``rsp_ready`` low
       through a capture readout); bench ``channels`` and ``config`` (traffic
       to disabled and absent channels, drop counts)
   * - R3
     - Latency by the first visible effect at the DAC moved with amplitude
       and taps, because the first output of a symbol is below one LSB.
     - major
     - Latency is the model's structural delay, found as the offset at which
       the DAC stream equals the model, with the offsets one cycle either
       side failing.
     - bench ``latency`` (offset search per channel type and rate)
   * - R4
     - A gated lane missed the synchronous reset, and an integrator that
       started from a random state never decayed.
     - blocker
     - Every clock gate is open while the internal reset is asserted, and a
       run starts from a cleared state with the clock running.
     - bench ``reset`` (reset in mid-traffic with an idle lane, then enabling
       it); sign-off gate simulation from random and all-ones starts
   * - R5
     - SRAM contents were never initialized, so the first symbols after an
       enable used random or stale history.
     - blocker
     - A sweep writes zero to all six SRAMs before ``in_ready`` rises.
       History terms older than the run are zero.
     - sign-off gate simulation from random starts; bench ``channels``
       (re-enable after a burst)
   * - R6
     - A rate change on a running channel kept the CIC state, which then
       ramped without end and saturated the combiner.
     - major
     - The rate changes only while the channel is disabled, and a run starts
       cleared.
     - bench ``channels`` (rate change through disable and enable, refused
       rate write to an enabled channel)
   * - R7
     - Tap writes could change a tap set within a symbol, and a single tap
       write overwrote its partner in the unmasked RAM word.
     - major
     - ``S + 1`` banks of 12 words, pairs written to the spare bank and
       committed at a symbol boundary. A lone odd tap is refused.
     - bench ``taps`` (rewrite in mid-traffic with bit-exact output, lone odd
       tap)
   * - R8
     - The capture alignment delay was on the feedback path, which cannot
       align feedback sample ``k`` with DAC sample ``k``.
     - minor
     - The feedback capture starts ``FB_OFFSET`` cycles after the DAC capture.
     - bench ``capture`` (``dac_data`` looped to ``fb_data`` through a known
       delay)
   * - R9
     - The turned 256x128 SRAMs' M4 stripes line up with every fourth pin, so
       M5 straps would cover pins and block their neighbours.
     - major
     - M6 straps cross the turned macros at least 1 um from the pin edge, and
       no M5 supply shape is near a pin. One turned macro is routed alone at
       the floorplan stage.
     - superseded by R11: the turned placement failed its trial route
   * - R10
     - The stage budget ignored scan-flop clock-to-output and clock OCV, and
       a first multiplier stage with six full-adder levels missed by 16 to
       33 ps.
     - major
     - The budget is 615 ps, derived in the specification, and every wide
       multiplier is split over two stages.
     - run record ``place_s2`` (placed timing at SS)

Findings after the plan changed
-------------------------------

Three changes went through the same review: the capture SRAMs standing
upright, two SC-QAM channels, and the ``FCW`` and ``GAIN`` boundary moving
from ``ta + 24`` to ``ta + 12``. R11 came from the trial route itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A turned 256x128 SRAM routed alone left 534 router violations. Turned,
       each pin is a 24 x 24 nm M4 square inside the M4 obstruction, so every
       access short-circuits or breaks spacing. R9's fix cannot be built.
     - blocker
     - The capture SRAMs stand upright in two pairs facing their pin
       channels, crossed by signals on M5 to M7, with M5 straps on their
       horizontal M4 stripes.
     - run records ``trial_route_turned`` (534 violations) and
       ``trial_route_upright`` (none)
   * - R12
     - From the synthesized area alone, the 5:1 outline at 52% with two
       channels is 81.0 um tall, shorter than the 84.24 um (312 rows) that an
       upright SRAM needs.
     - blocker
     - The outline is computed from the scanned netlist with taps, which gives
       exactly 312 rows at 52.1%. The floorplan script raises the core to the
       smallest legal height if it ever comes out shorter and reports the
       utilization, and the floorplan check fails a core that cannot hold the
       macros.
     - run record ``place_s2``; the floorplan check and its bad cases
   * - R13
     - Setting boundaries counted from acceptance fail when a word waits in
       the parser: an ``FCW`` write queued behind a read that waits for
       ``rsp_ready`` executes about 100 cycles late, after its stated frame.
     - major
     - Boundaries count from the execution cycle ``te`` (``ta + 3`` when the
       parser is idle), and the delay of a queued word is left open, so
       firmware sends timed settings with the parser idle.
     - no test: the outcome is deliberately open; the model refuses stimulus
       that depends on it, and bench ``backpressure`` checks that queued
       configuration never disturbs the data channels
   * - R14
     - Upright SRAM pins sit at y = 0.060 + 0.288k from the macro origin and
       M4 tracks at 0.012 + 0.048n, so a core margin of 1.08 um puts every pin
       between two tracks.
     - minor
     - The floorplan script places the macros so that their pins land on M4
       tracks.
     - run record ``trial_route_upright`` (no violations, no unrouted net)
   * - R15
     - The specification still gave four channels and 50,000 cells after the
       count changed.
     - minor
     - The specification records the measured cell area and the chosen
       count, and the synthesis sweep is kept as a run record.
     - run record ``scqam_channels``
   * - R16
     - An enable executes while the modulator is already sending early. The
       run's first word arrives before ``te`` and is dropped, and the second
       word is read at the first slot, so the channel runs one period early
       (OFDMA latency 53, SC-QAM -102) with no flag.
     - blocker
     - Every data word carries the number of its read period (bits 31:30
       and 15:14, modulo 16) and is read only at that slot. A run gives
       zeros without muting until its first word is read.
     - run record ``review_cases`` (v1, on the frozen design); bench
       ``early_start`` and ``scqam_rules``
   * - R17
     - Channel 1's taps are written while channel 0's commit at 1.28 Msym/s
       waits up to 960 cycles for its swap, and would overwrite the bank
       that channel 0 is about to take.
     - major
     - None needed. Tap writes and commits while a commit is pending are
       refused with ``TAP_BUSY``, and ``TAP_COMMIT`` reads the pending bit.
       The case held on the frozen design.
     - run record ``review_cases`` (v2); bench ``taps``
   * - R18
     - A reset cuts a tap write in mid-packet. The modulator holds the next
       data word valid through the reset, and the parser takes it as a
       header, writing a tap value into ``CTRL`` or ``FCW``.
     - blocker
     - Headers carry tag 14 and packet data tag 15. Data words outside a
       packet are dropped and counted with ``PKT_DROP``, and a header always
       starts a new packet.
     - run record ``review_cases`` (v3); bench ``packet_cut``
   * - R19
     - A word that finds a full FIFO is dropped while the channel keeps
       running, and every later word is read one period early without a
       mute or flag.
     - blocker
     - A word for an enabled channel with a full FIFO mutes the channel and
       sets its overflow status (``STATUS`` bit 1). Period numbers also mute
       a channel whose head word misses its slot.
     - run record ``review_cases`` (v4); bench ``overflow`` and
       ``scqam_rules``

   * - R20
     - OFDMA channel 8 is restarted at ``te = 600`` (``Tb = 613``) while its
       stream is fed on every due cycle. The word for slot 607 arrives after
       the restart and is kept, slots 601 and 607 read nothing, and at 613
       the head word is 607's, which is late. The channel mutes. Every
       OFDMA restart and SC-QAM restarts with an old slot between
       ``te + 2`` and ``te + 8`` do the same.
     - blocker
     - The old run's slots between the restart and ``Tb`` drop a head word
       that is numbered for them or late, with no output or status (RTL
       change c29b28b). The scenario builder no longer leaves those words
       out.
     - run record ``restart_window``; bench ``restart_fed``,
       ``restart_edges`` and ``channels`` (all three fail on the frozen
       design)
   * - R21
     - No document bounds how early a word may be sent. SC-QAM at
       5.12 Msym/s sent four periods ahead fills its FIFO and the next word
       overflows; an OFDMA word eight periods ahead counts as late; a write
       that meets a read on a full FIFO was left open.
     - major
     - The interface gives the window ``T - D P`` to ``T - 2`` (``D`` is 4
       for SC-QAM and 8 for OFDMA), derived in the specification. A write
       that meets a read on a full FIFO overflows, as the RTL did. No RTL
       change.
     - run record ``restart_window``; bench ``early_window``
   * - R22
     - With ``rsp_ready`` low through a capture readout, reads queue behind
       a waiting read until the configuration FIFO is full, and the next
       read header is dropped. Answers carry no address, so every later
       answer is taken for the dropped read's, pairing each DAC sample with
       the wrong feedback sample.
     - major
     - The interface states the flow control and a credit rule of 32 words
       against answered reads, and a closing four-word read from ``ID``
       that shows a drop and a loss of step. No RTL change. The model now
       counts a waiting read in the parser, as the RTL does.
     - run record ``config_cases``; bench ``read_credit``
   * - R23
     - A read slot in the execution cycle ``te`` of a restart reads its
       word, while the interface said slots give zero from the execution,
       and two acceptance cycles around ``te`` were left open.
     - minor
     - The slot at ``te`` belongs to the old run, and slots from ``te + 1``
       to ``Tb - 1`` give zero. Words accepted up to ``te - 1`` are
       discarded, the word accepted at ``te`` is kept unless the channel is
       muted or its FIFO full in ``te + 1``, and later words are kept. This
       is how the RTL behaved at freeze.
     - run record ``restart_window``; bench ``restart_edges``
   * - R24
     - ``in_ready`` fell at edge 3 of a reset, the edge at which the
       internal reset clears the input register, so a header offered in the
       cycle before was accepted and lost, and its data words were dropped
       with ``PKT_DROP``.
     - minor
     - ``in_ready`` falls at edge 2 (RTL change c29b28b). A word accepted at
       edge 2 or earlier is lost with the reset like any word in flight,
       and none is accepted from edge 3 on.
     - run record ``config_cases``; bench ``reset_edge`` (fails on the
       frozen design)

   * - R25
     - The count window of ``d + 2`` leaves one register between the clip
       flag beside the DAC port register (x near 410 um) and the count in
       ``u_config`` (x near 63 um), about 170 um a cycle, against the rule
       of one register stage per 100 um for signals that cross the strip.
     - major
     - The flag crosses in three transport stages and enters the count in
       ``d + 4``. Reads count DAC cycles up to ``tq - 4`` and a clear
       removes those up to ``te - 4``. The interfaces table has the row.
     - run record ``eco_clip_count``; bench ``clip_meet``
   * - R26
     - A read that waits for room in the response FIFO (16 words from
       ``0x0010`` with ``rsp_ready`` low, as the ``config`` set does) had no
       answer cycle for ``CLIP_COUNT``, and ``te`` could mean the header or
       the start after room is found.
     - minor
     - ``te`` is the header's execution, ``tw`` the first cycle from
       ``te + 1`` with room, and word ``i`` is read in ``tw + 1 + i``.
     - bench ``clip_meet``, ``config``
   * - R27
     - "Either ``SAT``" also matched the saturation inside ``Q`` for
       ``x2``, ``x3`` and ``e``: ``x = -32768`` with zero coefficients
       saturates ``x2`` but is not clipped at the DAC.
     - minor
     - Only the ``SAT`` in ``p(t)`` and in ``dac(t)`` count, and the text
       says that the saturation inside ``Q`` does not.
     - bench ``clip_workload``
   * - R28
     - Firmware could not tell release 1.0 from 1.1, since ``ID`` and
       ``BUILD`` are unchanged and ``0x0017`` reads 0 on both.
     - minor
     - The interface gives the probe: a lone read of ``0x0017`` sets
       ``BAD_ADDR`` on release 1.0 only.
     - bench ``config`` (release 1.0), ``clip_meet`` (release 1.1)
   * - R29
     - In a write of two words from ``0x0016`` the header executes at
       ``ta + 3`` and the ``CLIP_COUNT`` word at ``ta + 5``, and the text
       did not say whose ``te`` the clear uses.
     - minor
     - The clear uses the ``te`` of the data word that writes
       ``CLIP_COUNT``.
     - bench ``clip_meet``
   * - R30
     - The text gave "the port holds zero" as the reason no sample counts
       after a reset, while the unreset predistorter registers can hold an
       out-of-range ``x + e`` from before a reset in mid-run, and "edge 3"
       could mean either reset edge.
     - minor
     - The flag is held clear while the DAC port register is held at zero,
       and the count is 0 from edge 3 after ``rst_n`` is sampled low.
     - bench ``clip_reset``
   * - R31
     - "Stays at ``0xFFFF`` once it gets there" contradicted "any write
       clears".
     - minor
     - The count stops at ``0xFFFF`` until a write clears it.
     - bench ``clip_saturate``
   * - R32
     - The name ``tr`` is already the read slot in the specification, and
       one table row paired two cycles with two outcomes without saying
       which goes with which.
     - minor
     - The read cycle of an answer word is ``tq``, and the row gives one
       rule for a sample of DAC cycle ``tq - k``.
     - documents only
   * - R33
     - The floorplan section still said that an RTL change after freeze
       needs a reason from a report, a review or a failing test, which a
       new function in release 1.1 has none of.
     - minor
     - The specification says that release 1.1 changes the RTL as an ECO
       on a copy, and that release 1.0's RTL stays unchanged.
     - documents only
   * - R34
     - The clock stage takes every SRAM clock pin off its net before the
       tree and hangs it afterwards on a twin of the nearest leaf buffer of
       that net. Behind its own gate, a 128x64 macro's net has no other
       sink, so no leaf is found and the stage stops. Hung on the gate's
       output where the tree builder puts gates, the macro would be clocked
       about 140 ps ahead of the registers, against the clock-tree check's
       SRAM bar, and its inputs' hold (13.4 ps of slack at FF in release
       1.1) would change.
     - major
     - The gate's clock pin is taken off before the tree instead, and the
       gate then takes the place of the SRAM's buffer: beside the pin, fed
       from the net that feeds the nearest leaf buffer. Hold at the
       macros' inputs is repaired at FF in both modes.
     - clock-tree check at SS and FF; final timing; bench ``taps`` and
       ``workload`` on the routed netlist
   * - R35
     - ``pd_coef`` shares its block with ``apply_countdown``, which counts
       down in every cycle without a write. Behind the settings gate the
       count would freeze, a read of ``PD_APPLY`` would answer 1 where 0 is
       due, and a second apply would send or withhold its toggle wrongly.
     - major
     - Only ``pd_coef`` and the staged settings are behind the gate.
       ``apply_countdown``, ``pd_apply_toggle`` and the restart pulses stay
       on the free clock.
     - bench ``predistorter`` and ``config``; equivalence of the netlists
       with the RTL
   * - R36
     - A gate opened by the top-level ``reset`` is open one cycle before
       the unit's own reset copy (``reset_local`` in ``u_config``,
       ``local_reset`` in ``u_pd`` and ``u_scqam``). With ``rst_n`` low for
       one cycle, the gate would be shut when the registers' reset arrives,
       and settings such as ``ch_gain`` would keep their values.
     - major
     - Each gate's enable takes the reset that the registers behind it
       use: the module's own reset port, or ``reset_local`` and
       ``local_reset`` where the unit makes a copy.
     - bench ``clip_reset`` and ``reset_answer`` (resets of 1 to 8 cycles)
   * - R37
     - An apply executed at ``Tb - 9`` is legal and reaches the sampling
       point of ``coef_next`` with no cycle to spare. A load strobe one
       cycle later than the new ``pd_coef`` would leave the old set in the
       last transport stage when ``coef_next`` samples it, and the new set
       would never be applied.
     - major
     - The strobe ``pd_coef_load`` is a register set by ``reset_local`` or
       the same ``apply_write`` that loads ``pd_coef``, so it is high in
       the first cycle of the new set. Stage ``k`` is opened by the strobe
       register beside stage ``k - 1``. The internal interfaces table has
       the row.
     - bench ``predistorter``, ``clip_workload`` and ``latency``
       (``clip_saturate``); equivalence of the netlists with the RTL
   * - R38
     - The transport stages have no reset and take the zero set within four
       cycles of the reset in release 1.1. A strobe that covers only the
       cycles of ``reset_local`` would leave the set from before a
       one-cycle reset in the stages. A strobe stage with a reset to zero
       would cut the strobe during the reset.
     - minor
     - The strobe register follows ``reset_local`` by one cycle, over the
       first cycle of the cleared set, and its transport stages have no
       reset.
     - reset check (``checks/reset_xprop.sh``); bench ``clip_reset``
   * - R39
     - ``coef_active`` and its copies from the clone stage launch the worst
       setup path of release 1.1's layout (+6.2 ps into a term
       multiplier). A gated branch that launches later than the free tree
       breaks that path.
     - major
     - ``coef_active`` stays behind the bank gate with ``coef_next`` only
       while the routed timing at SS meets; the clone report gives the
       group's worst slack for each run.
     - final timing at SS, group ``pd_coef`` of the clone report
   * - R40
     - ``request_wdata`` copies ``tap_wdata`` in every cycle. A gate opened
       by the registered request would load it one cycle late, and a tap
       write whose request meets a reserved slot in its first cycle would
       write the previous pair. The tap and history port blocks also hold
       ``ce``, ``we`` and the addresses, which change in idle cycles.
     - major
     - ``request_wdata`` stays on the free clock. Only the write data, the
       tap read data and the per-channel history state are behind the port
       gate, split from ``ce``, ``we`` and the addresses.
     - bench ``taps``
   * - R41
     - The specification said that gates serve only the capture path and
       the lanes, and that the SRAM clock pins are on the register tree.
     - minor
     - The specification lists every gate with what it serves and what
       opens it, and says that the 128x64 SRAMs are clocked only for an
       access.
     - documents only
   * - R42
     - The new gated branches add skew between neighbours of a scan chain
       stitched by location, and hold at FF stood at +6.5 ps in both
       modes. In capture with ``scan_en`` low, registers behind a shut gate
       hold.
     - note
     - Hold at FF in ``shift`` is repaired and reported with the rest, and
       the clock-tree check keeps its register skew bar. Capture behind a
       shut gate is what the gate does in function and needs no change.
     - scan shift check on the routed netlist; final timing in ``shift``
       at FF
   * - R43
     - The coefficient words have four transport stages on their way from
       ``u_config`` (x near 65 um) to ``u_pd`` (x near 390 um), but the
       placer put every stage near ``u_pd``, so the first step is 329 um
       along the strip in one cycle in the routed layouts of releases 1.0
       and 1.1. In the rebuild, the clip flag's three stages also sat
       together beside ``u_config``, a step of 342 um from ``u_pd.clip``.
       Timing met in both, but the specification asks for one register
       stage per 100 um.
     - major
     - The flow places the registers of each transport chain at even steps
       between its ends after global placement (``flow/transport_place.tcl``,
       chains listed in the flow's settings), and the own checks measure
       every step of every listed chain on the routed layout.
     - transport spacing check on the placed and routed layouts, which
       fails on release 1.1's layout and on the rebuild
   * - R44
     - Each 128x64 SRAM's clock gate was fed from the net above its nearest
       leaf buffer, and nothing aimed its arrival at the registers' mean:
       run a2 came 4.3 ps inside the clock-tree check's 40.7 ps bar
       (-36.4 ps), and a trial of the rebuild read -44.0 ps.
     - major
     - The clock stage measures the arrival at each SRAM pin for the five
       nearest-guessed nets of the tree within 60 um and keeps the one
       nearest the mean register arrival.
     - clock stage log (run q6: +1.1 and +4.2 ps at SS on estimated
       wires) and the clock-tree check on its routed layout (+5.4 and
       +9.0 ps)
   * - R45
     - ``make -n`` of a stage whose command holds ``$(MAKE)`` runs the
       recipe line and writes the stamp, so a later build keeps a stale
       netlist (``make -n synth`` then ``make synth`` kept a stale netlist
       in a scratch build).
     - minor
     - The stage line checks for a dry run itself and writes no stamp.
     - before-and-after case in run record ``release_1_3``
   * - R46
     - The run records gave no worst paths of the release layout.
     - minor
     - ``flow/worst_paths.py`` prints the worst setup paths at SS and hold
       paths at FF of the sign-off's own timing, with what limits each.
     - run records ``release_1_3`` and ``release_1_4``
   * - R47
     - Hold buffers were 5,148 of 83,194 cells with no record of where they
       sit, and spares compete with them for space.
     - note
     - ``flow/hold_buffers.tcl`` counts them by class of endpoint.
     - run record ``release_1_3``, Hold buffers
   * - R48
     - The specification said that the floorplan check counts and measures
       the spares, but the check had no spare code, so a stage that lost or
       re-tied a spare would pass.
     - major
     - The floorplan check counts groups, kinds and masters, checks every
       tie, clock, scan enable and chain of the spares, and measures every
       register's distance to its nearest group.
     - floorplan check on the placed and routed layouts, and its cases (a
       missing group, a missing kind, an untied input, registers out of
       reach and eight more)
   * - R49
     - Sign-off had never judged a layout with spares: 160 registers with
       no partner in the RTL, 1,200 gates with open outputs, 80 one-pin
       tie nets.
     - major
     - Sign-off run on the trial layout before the release build.
     - run q7 (structure, equivalence and the rest passed)
   * - R50
     - Release 1.4's change needs two or three groups, and the read of
       BUILD has no single qualified net in the release netlist.
     - major
     - The layout patch was written on the trial layout and uses groups 22,
       23 and 24, with the address decoded from release nets (R58).
     - run m2 and the ECO's sign-off
   * - R51
     - Nothing bounded what the ECO's routing changes: release 1.1's ECO
       relaid 587 nets and 1,713 were counted rerouted.
     - major
     - The ECO's configuration freezes the base layers, fill, pins and the
       M8, M9, V7 and V8 supply layers, bounds ``nets_rerouted`` and the
       record lists the GDS layers that differ.
     - the ECO's sign-off (frozen, goals) and ``make eco-layers``
   * - R52
     - A spare register that ended a chain would be removed by the next
       stitch, once the scan port no longer loads it.
     - minor
     - A spare never ends a chain, and the stitch never removes a spare.
     - floorplan check: every spare register on a chain
   * - R53
     - The ECO stage restored do-not-touch only on the spares it used, not
       on the tie nets it touched.
     - minor
     - Every spare and tie net is marked again at the end of the stage.
     - ECO stage
   * - R54
     - The reach derivation left out the slew of the wire and compared with
       the period, not with the slack of the paths a fix touches.
     - minor
     - The specification derives about 35 to 40 ps a wire with the slew,
       and lets the ECO's path report decide.
     - touched paths before and after in run record ``release_1_4``
   * - R55
     - The spare clock power was given as 0.2 mW without the tree's share.
     - minor
     - About 0.3 mW, with the tree's share.
     - sign-off power of release 1.3 against 1.2
   * - R56
     - Groups moved off the capture SRAMs stood in pairs on one spot of
       the pin channels, 34 cells in 4 um.
     - minor
     - A moved group keeps 5 um from the groups placed before it.
     - floorplan check (widest group) and the picture of release 1.3
   * - R57
     - The tie-high nets have one pin each, and each repair warns about
       the 80 spare ties.
     - note
     - Kept: a patch can need a constant 1, and the structure check of the
       sign-off passes with them (run q7). The warning count is not
       checked.
     - run q7
   * - R58
     - The layout patch took ``_077528_`` as the read of BUILD, but that net
       is the read of any register whose bit 1 is 1, so a read of
       ``DROP_COUNT`` = 2 returned 0x0102.
     - major
     - Bit 8 now takes READ_NEXT and the address decodes of the release
       (three spares of group 24).
     - sign-off equivalence of release 1.4 (failed in run m3, passes
       after the fix), and the vector sets and hand mutants of R61
   * - R59
     - The clip input left group 23 on the x1 output of
       ``clip_transport[2]``, 72 um away, which cost the release's count
       path 95 ps of setup.
     - minor
     - The patch takes the clip after the repair buffer already on that
       net.
     - touched paths before and after in run record ``release_1_4``
   * - R60
     - The report of the spares used gave each spare's nearest release
       cell, which hid the long wire of R59.
     - minor
     - It gives the nearest and the farthest release cell on the spare's
       nets.
     - ECO stage report
   * - R61
     - Only the sign-off judges the layout's function: the bench and hand
       mutants ran on the patched RTL, the ECO's own equivalence compares
       with the edit, and the ``clip_flag`` set would have passed the layout
       of R58.
     - minor
     - The ``clip_flag`` set reads registers whose bit 1 is set beside
       BUILD, and hand mutants leak the revision into other reads. Mutants
       of the layout patch itself are not run (listed as open).
     - gate-level simulation of the sign-off on release 1.4, and the hand
       mutants
   * - R62
     - The spare register now captures real data, so any scan patterns
       made for release 1.3 change.
     - note
     - Stated in the integration notes.
     - documents only

   * - D1
     - The fold's proof could not be run as planned. ``BUILD`` is one word
       of the read multiplexer, so an exception for ``BUILD[7:4]`` would
       waive bits 7:4 of every answer word, ``FLAGS[6]`` among them, and
       with the all-layer field at 1 the folded RTL reads 0x012 against
       release 1.4's 0x102.
     - major
     - Both revisions are parameters of the top. The folded RTL at two
       channels, all-layer revision 0 and metal revision 1 is proved equal to
       release 1.4's patched RTL with no exception and no output removed.
     - ``make fold-proof``, runs u1 (equivalent) and u5, u10 (all-layer
       revision 1: not proved, the target fails), run record ``fold_2_0``
   * - D2
     - The release 1.1 bench and sets left the lock on an argument from the
       fold, which changes sets but not the bench.
     - minor
     - The bench leaves the lock because it must reach the four-channel
       design. One bench source serves both configurations (a define picks
       the top), and each configuration has its own sets. The fold changed
       5 of the 26 two-channel sets (those that read ``BUILD``) and added
       ``clip_flag``, not 18 as the plan estimated.
     - bench, gate-level and coverage runs of both configurations in the
       sign-off, run record ``bench_duc4``
   * - D3
     - The releases table's rebuild commands fail the lock check on every
       older commit, since the lock now also holds the derivative's limits
       file, which those commits lack.
     - minor
     - The README says how an older release is judged: against the limits of
       its own commit, with the derivative's limits file copied in beside
       them.
     - lock check on a checkout of release 1.4's commit 185d0a3: fails
       without the file (1 of 2 locked files missing), passes with it
   * - D4
     - Nothing locked held the derivative's outline, so a die stretched to
       480 um would pass every locked check.
     - minor
     - The locked limits bound ``die_area_um2`` at 40,000 from the start; the
       exact die, 39,676.2624 um2, is a goal in the derivative's sign-off
       configuration from its outline freeze. The specification states why
       the 5:1 ratio cannot hold.
     - sign-off ``goals``; the floorplan check (312 rows, pin places and
       heights against release 1.1's pin table) with its bad-input cases
   * - W1
     - Watch item: the ``rst_n`` path, held by a maximum delay that ignores
       clock latency, had 19.3 ps at 420 um and loses slack one for one with
       insertion delay.
     - watch
     - Measured at the derivative's first clock tree: -41.8 ps with the
       SC-QAM SRAMs at the base's share of the strip, -15.1 ps with them at
       170 um, and +30.0 ps after routing.
     - runs d1, d3 and d8, run record ``derivative_layout``; sign-off
       ``slack``
   * - R63
     - A dry run of ``make signoff`` started both sign-off runs (run f8's
       first start). GNU make runs a recipe line that names ``$(MAKE)``
       under ``-n``, ``-t`` and ``-q``.
     - minor
     - Such lines begin with a guard that ends them in a dry run.
       ``tests/dry_run.sh`` runs every target under ``-n``, ``-n -j4``,
       ``--dry-run``, ``-t`` and ``-q`` with stub commands and fails on any
       call or written file.
     - run record ``dry_run`` (176 of 295 calls failed on the old Makefile,
       none of 320 now); CI step ``dry-run``
   * - R64
     - Repair warns about the spare tie cells in every stage, so a warning
       about a tie of the design's own logic would not stand out.
     - minor
     - Each stage checks its database (no own tie drives more than one pin,
       no more spare ties than the floorplan made) and its log (every such
       warning names a spare tie and counts no more than the spare ties that
       drive pins).
     - run record ``tie_warnings``, ``make check-tie-selftest`` in CI
   * - R65
     - Release 1.3 had 176 hold buffers on the coefficient chain's transport
       stages, where release 1.2 had none.
     - note
     - Traced: the 160 spare registers, as extra sinks, change the upper
       levels of the clock tree, and stages 2 and 3 of the chain land on
       branches that share only the tree's top, with 41 ps of skew. Placement
       and step length are unchanged by the spares. Hanging the spare clocks
       on leaf nets after the tree cut the buffers to 12 but broke the SRAM
       clock slew limit (64.1 ps against 60), so the flow is unchanged.
     - run record ``release_2_0``, Hold buffers
   * - R66
     - Nothing held the derivative's power with idle channels. A channel
       that is not running still gets a record at each read slot, and each
       record started 24 tap reads, a history write and 24 history reads.
     - minor
     - The idle-channel power is an own check of ``make signoff`` (``make
       idle-power``, at most 3% over the two-channel block). Records of a
       channel that is not running no longer touch the SC-QAM RAMs, the
       engine computes nothing for them, settings copies are clocked only
       while a setting changes, and mixer slots outside a run hold their
       operands.
     - ``make idle-power``, run record ``idle_power``: +9.0% before the
       fixes (run t3), +6.4% after the first (f10), +3.26% after the second
       (i1) and +1.02% after the third (i2); on the record layouts +1.89%
       (s15) and +0.72% (s16, the release layouts)
   * - R67
     - The derivative's specification said a 5:1 outline at 52% would need
       326 rows; the floorplan's own sizing gives 325.
     - note
     - Stated as 325 rows (87.75 um) by 8,126 sites, with the ratio taken on
       the core.
     - documents only
   * - R68
     - The plan's figures were for a shorter core (448 um, die 38,900 um2).
       At 457.056 um the clip chain's longest step is 96.1 um, close to the
       100 um rule, and the die is 323.7 um2 under the locked 40,000.
     - note
     - The specification gives the measured outline. A later growth of the
       west end must keep the clip chain's steps under 100 um, since its
       stage count is visible at the interface. The step reached 101.9 um at
       placement once (CI on 31b3105), when legalization pushed a stage off
       a capture SRAM's halo; the transport placement now moves a chain's
       head toward its sink when an even step would exceed 93 um, and the
       routed step is 93.0 um (s16).
     - ``checks/transport_spacing.py`` and the die-area goal on every
       derivative layout
   * - R69
     - A ``CTRL`` stop followed by an enable that executes before the stop's
       end slot lost the new run's first words: the end slot emptied the
       FIFO again after the enable had emptied it, and with a rate change
       the restart window dropped the new run's head as late, judged at the
       old run's rate. An enable with a finer rate that starts before that
       end slot also scaled the last frames of the old run at the new rate.
     - major
     - The end slot leaves the FIFO alone while the staged enable bit is
       set, the restart window numbers head words at the staged rate, and the
       CIC keeps the rate of the symbol that it integrates until the next
       symbol's first release. Channel control states the outcome.
     - vector set ``stop_enable`` (five segments, both channel types, rate
       changes both ways) in the run ``channels,restart_fed,restart_edges,stop_enable``
       at two and four channels: fails on release 2.0's RTL (w4), passes
       after the fix (w6); run record ``release_2_1``
   * - R70
     - ``scan_en`` was held by case analysis in both modes, so neither its
       input delay nor its arrival at the SE pins of the scan flops and the
       clock gates was timed, and the integration notes gave no figure for
       it.
     - minor
     - The shift constraints leave ``scan_en`` free, so it is timed with the
       scan and functional paths at 5 ns, and the flow repairs it there. The
       integration notes give its delay and slacks.
     - sign-off ``slack`` in the shift mode, and
       ``reports/scan_en_timing.txt`` of each routed layout (f17)
   * - R71
     - Seventeen points of the interface description and specification were
       open or disagreed: the frames of ``phi = 0`` and of ``m = 0`` after
       an end slot, the staged enable bit in the rate rule, the rate of a
       disabled channel's slots, a word written in a stop's end slot, drop
       counts, register bits that are ignored, ``PD_APPLY`` and arms that
       meet, flags of refused writes, the tap-access pipeline and the timing
       of register events. The sentence on clock gates in reset was false.
     - note
     - Each point is stated where a reader looks, and the event timing has
       its own table (interface, Event timing).
     - RTL reading and short simulations of the RTL (run record
       ``release_2_1``, Documents)

One proposal was not adopted: that the project drop its own clock skew and
insertion-delay measurement in favour of the sign-off command's figures.
Those figures count registers and not the SRAM clock pins, which sit on the
same tree here, so the project's own measurement stays.
