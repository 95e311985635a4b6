Release 2.0: two configurations from one source
===============================================

Release 2.0 builds two configurations of one RTL and lays out both from one
checkout: ``aquarius_duc``, the two-channel block in release 1.0's outline
and pins, and ``aquarius_duc4``, the derivative with four SC-QAM channels
in a longer strip with the same west and east edges. Release 1.4's ``CLIP``
flag and metal revision are folded into the source, and ``BUILD`` gains an
all-layer revision (run record ``fold_2_0``). The derivative's bench and
vector sets are in run record ``bench_duc4``, its outline and first layouts
in ``derivative_layout``. This record holds the record runs s10 to s13 and the
release run f10 of both configurations, the derivative's first sign-off
and its fixes, the two-channel layout against release 1.3, the hold buffers
of the transport chains, and the power of the derivative with two channels
idle.

The record run s10 was ``make signoff SIGNOFF_ARGS=--record`` at commit
be6ad3c (the RTL of 0d60e45). It built both configurations from the RTL to
their hand-off views, one after the other, ran the sign-off command on
each, one at a time, and wrote their figures to ``runs/signoff.csv``. It
was stopped after the two sign-off runs, since the derivative had failed.
The derivative was then fixed and recorded alone (s11, s13). ``runs/signoff.csv``
holds ``aquarius_duc`` from s10 and ``aquarius_duc4`` from s13.

First sign-off of the derivative
--------------------------------

In the record run s10 ``aquarius_duc`` passed (28 passed), and the
derivative failed two checks::

    FAIL  electrical   11 of 13 items passed, 874 s
            fail slew/func/SS: 29 pins over; worst u_scqam.u_shaper.g_line[1].symbols[165]$_SDFFE_PP0P_/SE 0.3745 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 883 s
            fail setup/func/SS: -0.000261 ns (at least 0), rst_n to u_reset_sync.rst_meta_n$_DFF_P_/D

``rst_n`` is bounded by a maximum delay of one period without clock
latency, but its input delay counted from the tree's mean arrival, 396 ps
at SS on the derivative against 387 ps on the two-channel block, so the
bound lost slack one for one with insertion delay, as the design review's
watch item W1 expected. Its first synchronizer stage also sat 64 um from
the pin. A trial that placed that stage at the pin (run of the fix4 build,
not kept) gained the wire but lost more to a tree that came out 16 ps
slower. As an asynchronous input timed by ``set_max_delay`` alone,
``rst_n`` has no port budget (the sign-off notes "timed by set_max_delay
alone, with no port budget: rst_n"), so its input delay now counts from the
clock source in both modes, and the bound holds the wire from the pin to
the synchronizer to one period less 370 ps.

The slew misses are all on the ``scan_en`` tree. Case analysis holds
``scan_en`` in both modes, so the timer gives its tree no slew, and no repair
after placement saw it. A margin of 20% on the route stage's repair alone
(run s11) made it worse, with 103 pins up to 453 ps. With ``scan_en``
freed, the flow's own extraction of s11's layout shows 139 pins up to 462
ps at SS, where the sign-off saw 103 up to 453 ps. The derivative's route
stage now frees ``scan_en`` in both modes for ``repair_design`` and holds
it again before the timing repair. The repair then found 165 slew
violations, and the routed layout has none with ``scan_en`` free. The
two-channel block passes the limit without this step, and its flow is
unchanged, so that its record from s10 stands.

.. list-table:: Sign-off of the derivative (``aquarius_duc4``)
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup SS
     - Hold FF
     - Slew misses at SS
     - Power
   * - s10
     - as released to s10 (0d60e45)
     - FAIL: slack, electrical
     - -0.3 ps (``rst_n``)
     - +4.1 ps
     - 29, worst 375 ps
     - 75.00 mW
   * - s11
     - ``rst_n`` from the clock source, route margin 20%
     - FAIL: electrical
     - +23.1 ps
     - +4.9 ps
     - 103, worst 453 ps
     - 73.48 mW
   * - s13
     - ``scan_en`` freed for the route repair (13e5fc4)
     - PASS, 27 passed
     - +23.8 ps
     - +4.9 ps
     - none
     - 73.57 mW

Idle channels
-------------

The derivative must take at most 3% more than ``aquarius_duc`` on the
two-channel workload, with SC-QAM channels 2 and 3 never started, because
clock gates on idle channels are a requirement. ``make idle-power`` runs the
sign-off's own power step on the derivative with the bench run
``+test=idle_channels +case_dir=tests/cases/duc4`` as the workload (the
two-channel workload's traffic, whose DAC output equals the two-channel
block's), and ``flow/power_breakdown.py --max-excess 3`` compares it with
the two-channel block's sign-off run. Both use the same corner (TT), mode
and activity method.

The first measurement, run t3 on the trial layout d8 with the RTL before
0d60e45, read 71.31 mW against release 1.3's 65.40 mW, 9.0% over. By unit
(``flow/power_breakdown.py --compare``), registers and macros took 3.13 mW
of the 5.90 mW excess, and logic, repair buffers and the clock tree the
rest:

.. list-table:: Run t3 against release 1.3 (mW)
   :header-rows: 1

   * - Unit or group
     - 1.3
     - derivative, channels 2 and 3 idle
     - change
   * - history RAM
     - 0.84
     - 1.55
     - +0.70
   * - tap RAM
     - 0.83
     - 1.51
     - +0.68
   * - mixer lanes (six slots in place of four)
     - 5.05
     - 5.44
     - +0.39
   * - comb history
     - 0.51
     - 0.83
     - +0.32
   * - mixer settings transport and frame delay line
     - 0.59
     - 0.89
     - +0.30
   * - CIC lanes (two in place of one)
     - 1.66
     - 1.88
     - +0.22
   * - shaper symbol lines
     - 0.89
     - 1.06
     - +0.17
   * - input channels
     - 0.14
     - 0.27
     - +0.14
   * - logic (flat, unit not known)
     - 14.29
     - 16.00
     - +1.70
   * - repair buffers
     - 2.27
     - 2.93
     - +0.66
   * - clock buffers
     - 7.59
     - 8.09
     - +0.50

The largest single cause was the SC-QAM RAMs. A channel that is not
running still gets a record at each of its read slots, which keeps the
engine's schedule fixed, and each record started 24 tap reads, a history
write and 24 history reads. Commit 0d60e45 makes such records touch
neither RAM and gives them a zero symbol; their data never reached the
DAC, and the bench on both configurations passed unchanged. The other
causes are the engine's time sharing itself: the mixer, comb, CIC and
shaper clock each slot whether its channel runs or not, and the registers
of the two added slots sit on the free clock (mixer settings transport)
or behind gates that open for every slot. Gating them needs the idle state
carried along every stage of the engine, which was not done in this
release.

In the release run f10, after the RAM fix, the derivative took 69.60 mW
against the two-channel block's 65.40 mW, 6.4% more::

    FAIL power excess +6.42% (69.598 against 65.401 mW, at most +3.00%)

The bound is missed and stands in ``signoff/pending`` with this figure.
Only one attempt was made; the next would carry the idle state along the
mixer, comb, CIC and shaper, so that an idle slot neither clocks nor
computes, and move the mixer's settings transport of an idle channel off
the free clock.

Two channels against release 1.3
--------------------------------

``aquarius_duc`` of release 2.0 is release 1.3's RTL with release 1.4's
function folded in, the revision fields of ``BUILD``, the idle-record
change of the equalizer and ``rst_n`` timed from the clock source, in
release 1.0's outline and pins with release 1.3's spare plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (s8)
     - 2.0 (f10)
   * - synthesized cells
     - 73,450
     - 73,264
   * - placed cells
     - 85,074
     - 84,613
   * - standard-cell area
     - 13,305.0 um2
     - 13,265.6 um2
   * - wire length
     - 519,812 um
     - 537,493 um
   * - power, workload at TT
     - 65.40 mW
     - 65.40 mW
   * - setup at SS, ``func``
     - +23.0 ps
     - +19.2 ps
   * - hold at FF
     - +6.2 ps
     - +6.5 ps
   * - hold buffers
     - 5,664
     - 5,569
   * - IR drop, worse rail
     - 1.05%
     - 0.88%

Worst paths of release 2.0's ``aquarius_duc`` from the sign-off's own
timing reports of run f10 (``flow/worst_paths.py``):

.. list-table:: Worst paths of build/signoff/aquarius_duc (ps)
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack
     - Data path
     - Largest stages
     - Clock
     - Limited by
   * - setup func SS
     - ``u_scqam.u_shaper.coefficient_q[3]$_DFF_P_``
     - ``u_scqam.u_shaper.u_mult_q.low_product[23]$_DFF_P_``
     - 19.2
     - 712.9 in 22 stages
     - ``start/QN`` SDFHx1 64.7, ``_081445_/Y`` AO222x2 57.0
     - skew -52.4, CRPR 22.2, uncertainty 25.0, setup time 26.5
     - ``start/QN`` SDFHx1 64.7
   * - setup func SS
     - ``u_scqam.u_shaper.coefficient_q[3]$_DFF_P_``
     - ``u_scqam.u_shaper.u_mult_q.low_product[24]$_DFF_P_``
     - 19.5
     - 712.9 in 22 stages
     - ``start/QN`` SDFHx1 64.7, ``_081445_/Y`` AO222x2 57.0
     - skew -52.1, CRPR 22.2, uncertainty 25.0, setup time 26.5
     - ``start/QN`` SDFHx1 64.7
   * - setup func SS
     - ``u_scqam.u_shaper.coefficient_q[3]$_DFF_P_``
     - ``u_scqam.u_shaper.u_mult_q.low_product[22]$_DFF_P_``
     - 21.5
     - 715.1 in 23 stages
     - ``start/QN`` SDFHx1 64.7, ``_081445_/Y`` AO222x2 57.0
     - skew -51.9, CRPR 22.2, uncertainty 25.0, setup time 22.5
     - ``start/QN`` SDFHx1 64.7
   * - hold func FF
     - ``u_config.u_config_fifo.entries[504]$_DFFE_PP_``
     - ``u_input.g_ofdma[1].u_channel.u_fifo.entries[37]$_DFFE_PP_``
     - 6.5
     - 33.1 in 1 stage
     - ``start/QN`` SDFHx1 33.0, ``end/SI`` SDFHx1 0.1
     - skew +31.8, CRPR 19.7, uncertainty 8.0, hold time 6.5
     - skew 12.1
   * - hold func FF
     - ``u_comp.line_real[1][1]$_DFFE_PP_``
     - ``u_comp.line_imag[1][0]$_DFFE_PP_``
     - 6.8
     - 26.5 in 1 stage
     - ``start/QN`` SDFHx1 26.4, ``end/SI`` SDFHx2 0.1
     - skew +28.2, CRPR 23.4, uncertainty 8.0, hold time 6.9
     - uncertainty 8.0
   * - hold func FF
     - ``spare_g78_flop_0``
     - ``spare_g78_flop_1``
     - 7.0
     - 27.6 in 1 stage
     - ``start/QN`` SDFHx1 27.5, ``end/SI`` SDFHx1 0.0
     - skew +27.7, CRPR 21.4, uncertainty 8.0, hold time 6.3
     - uncertainty 8.0
   * - setup shift SS
     - ``rsp_ready``
     - ``u_config.u_response_fifo.entries[280]$_SDFFE_PP0P_``
     - 2648.9
     - 2254.1 in 9 stages
     - input delay 2000.0, ``_117214_/Y`` AO221x2 75.0
     - skew -49.4, CRPR 0.0, uncertainty 25.0, setup time 22.6
     - input delay 2000.0
   * - hold shift FF
     - ``u_config.u_config_fifo.entries[504]$_DFFE_PP_``
     - ``u_input.g_ofdma[1].u_channel.u_fifo.entries[37]$_DFFE_PP_``
     - 6.5
     - 33.1 in 1 stage
     - ``start/QN`` SDFHx1 33.0, ``end/SI`` SDFHx1 0.1
     - skew +31.8, CRPR 19.7, uncertainty 8.0, hold time 6.5
     - skew 12.1

The reports hold the worst paths of each path group with the clock paths expanded. Skew is the capture clock arrival less the launch clock arrival, before the reconvergence credit (CRPR). Limited by names the largest term that takes slack away: at setup a stage delay, the skew after the credit, the uncertainty or the setup time, at hold the skew after the credit, the uncertainty or the hold time.

Worst paths of ``aquarius_duc4`` from run f10:

.. list-table:: Worst paths of build/signoff/aquarius_duc4 (ps)
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack
     - Data path
     - Largest stages
     - Clock
     - Limited by
   * - setup func SS
     - ``u_scqam.u_equalizer.symbol_i[1]$_DFF_P_``
     - ``u_scqam.u_equalizer.u_mult_ii.low_product[22]$_DFF_P_``
     - 23.8
     - 732.4 in 22 stages
     - ``start/QN`` SDFHx1 93.7, ``_121824_/Y`` OR2x2 59.7
     - skew -49.9, CRPR 42.0, uncertainty 25.0, setup time 24.7
     - ``start/QN`` SDFHx1 93.7
   * - setup func SS
     - ``u_scqam.u_equalizer.symbol_i[1]$_DFF_P_``
     - ``u_scqam.u_equalizer.u_mult_ii.low_product[21]$_DFF_P_``
     - 23.8
     - 732.4 in 22 stages
     - ``start/QN`` SDFHx1 93.7, ``_121824_/Y`` OR2x2 59.7
     - skew -49.9, CRPR 42.0, uncertainty 25.0, setup time 24.7
     - ``start/QN`` SDFHx1 93.7
   * - setup func SS
     - ``u_scqam.u_equalizer.u_mult_iq.low_product[6]$_DFF_P_``
     - ``u_scqam.u_equalizer.u_mult_iq.p[26]$_DFF_P_``
     - 24.1
     - 731.6 in 24 stages
     - ``start/QN`` SDFHx1 73.7, ``_142228_/SN`` FAx1 47.0
     - skew -45.1, CRPR 35.4, uncertainty 25.0, setup time 23.5
     - ``start/QN`` SDFHx1 73.7
   * - hold func FF
     - ``spare_g01_flop_0``
     - ``u_input.g_scqam[2].u_channel.u_fifo.entries[37]$_DFFE_PP_``
     - 4.9
     - 30.7 in 1 stage
     - ``start/QN`` SDFHx1 30.3, ``end/SI`` SDFHx1 0.4
     - skew +34.5, CRPR 22.3, uncertainty 8.0, hold time 5.5
     - skew 12.2
   * - hold func FF
     - ``u_ofdma.g_channel[0].u_halfband.history[328]$_SDFF_PP0_``
     - ``u_config.rsp_stage_data[18]$_SDFFE_PP0P_``
     - 5.7
     - 30.9 in 1 stage
     - ``start/QN`` SDFHx1 30.7, ``end/SI`` SDFHx1 0.2
     - skew +29.2, CRPR 18.9, uncertainty 8.0, hold time 6.8
     - skew 10.3
   * - hold func FF
     - ``u_pd.x_delay[5][14]$_DFF_P_``
     - ``u_capture.u_cap_ram3.rdata[83]$_DFFE_PP_``
     - 6.0
     - 39.0 in 1 stage
     - ``start/QN`` SDFHx1 37.8, ``end/SI`` SDFHx1 1.2
     - skew +29.9, CRPR 10.3, uncertainty 8.0, hold time 5.5
     - skew 19.6
   * - setup shift SS
     - ``rsp_ready``
     - ``u_config.u_response_fifo.entries[423]$_SDFFE_PP0P_``
     - 2643.8
     - 2253.2 in 8 stages
     - input delay 2000.0, ``remap17666/Y`` AND3x2 65.8
     - skew -55.1, CRPR 0.0, uncertainty 25.0, setup time 22.9
     - input delay 2000.0
   * - hold shift FF
     - ``spare_g01_flop_0``
     - ``u_input.g_scqam[2].u_channel.u_fifo.entries[37]$_DFFE_PP_``
     - 4.9
     - 30.7 in 1 stage
     - ``start/QN`` SDFHx1 30.3, ``end/SI`` SDFHx1 0.4
     - skew +34.5, CRPR 22.3, uncertainty 8.0, hold time 5.5
     - skew 12.2

The reports hold the worst paths of each path group with the clock paths expanded. Skew is the capture clock arrival less the launch clock arrival, before the reconvergence credit (CRPR). Limited by names the largest term that takes slack away: at setup a stage delay, the skew after the credit, the uncertainty or the setup time, at hold the skew after the credit, the uncertainty or the hold time.

Hold buffers
------------

Hold buffers by the class of the endpoints they feed (``flow/hold_buffers.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3 (f9)
     - 2.0 ``aquarius_duc`` (f10)
     - 2.0 ``aquarius_duc4`` (f10)
   * - transport chains
     - 176
     - 0
     - 0
   * - scan shift
     - 3,459
     - 3,457
     - 5,175
   * - SRAM inputs
     - 1,131
     - 1,382
     - 1,180
   * - other
     - 898
     - 730
     - 728
   * - all
     - 5,664
     - 5,569
     - 7,083

Release 1.3's 176 buffers on the transport chains were traced on copies
of its databases. Release 2.0's layouts have none there.

All 176 hold buffers that the hold-buffer count gives to the transport
chains in release 1.3 are on the coefficient chain. They sit on two of its
five steps. The clip flag chain and the load strobe chain have none.
Every one of them was added by the hold repair of the route stage, on
global-route wires. The placement, clone and clock stages added none: the
clock stage's database has no hold buffer on any transport path, and the
final database has all 176. The route stage was replayed on a copy of the
clock stage's database and gave the same 1,426 buffers and the same number
of buffers at each transport endpoint as the final database, so the slacks
below are those that the repair saw.

Before the route stage's repairs, one transport endpoint missed the 5 ps
hold margin, ``u_pd.g_transport[3].words[5]`` at +4.4 ps. The hold pass
inside the setup repair gave it 2 buffers. The other 174 buffers went to
endpoints that already met the margin. The repair keeps slack in hand at
ends that meet the margin, and on these two steps it padded every endpoint
that had less than about 17.7 ps, and none above that. The buffers are
therefore the result of a small slack on two steps, not of a failing path.

.. list-table:: Coefficient chain, hold at FF in ``func``. Slack before repair is on global-route estimates before the route stage's repairs, slack after is on the final extraction. Skew is the capture clock's late arrival less the launch clock's early arrival, mean over the 108 bits.
   :header-rows: 1

   * - Step
     - Buffers (endpoints)
     - Slack before, min / mean (ps)
     - Slack after, min (ps)
     - Skew (ps)
     - Data path, mean (ps)
     - Step length, mean (um)
     - Without spares: slack min / skew (ps)
   * - ``pd_coef`` to stage 0
     - 0
     - 21.0 / 37.2
     - 17.5
     - 30.7
     - 69.7
     - 68.1
     - 31.0 / 29.6
   * - stage 0 to stage 1
     - 0
     - 28.8 / 45.9
     - 28.0
     - 18.5
     - 67.2
     - 68.7
     - 32.6 / 19.2
   * - stage 1 to stage 2
     - 20 (20)
     - 13.9 / 26.6
     - 16.6
     - 37.6
     - 61.6
     - 67.7
     - 22.3 / 33.5
   * - stage 2 to stage 3
     - 156 (81)
     - 4.4 / 13.6
     - 21.5
     - 41.3
     - 57.5
     - 61.5
     - 27.7 / 22.4
   * - stage 3 to ``coef_next``
     - 0
     - 30.3 / 46.1
     - 30.1
     - 27.7
     - 75.5
     - 74.0
     - 32.6 / 31.4

The clip flag chain's steps have 48.6 ps or more of hold slack before
repair, and the load strobe chain's 32.8 ps or more. The last step of the
load strobe chain, from ``load_transport[2]`` to
``g_transport[3].words[0]``, is not a timing path: the strobe ends at the
enable of stage 3's clock gate.

On the clone stage's database, with ideal clocks, every coefficient step has
41.8 ps or more of hold slack. The data paths are short and all alike, a
register output, one inverter and about 60 to 75 um of wire, 57 to 76 ps
on average at FF. The step lengths are well inside the 100 um of the specification. The
slack is lost to clock skew. Each coefficient stage has a clock gate of its
own, each gate is fed by a leaf buffer that drives little else, and the gates of neighbouring
stages hang on different branches of the tree. At stage 2 to stage 3 the
two branches part below the first level, so that almost the whole insertion
delay counts in the early and late derates and little comes back as
reconvergence credit::

     37.45  104.93 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
     27.41  183.40 ^ clkbuf_leaf_19_clk/Y (BUFx12_ASAP7_75t_L)
     10.44  193.84 ^ u_pd.g_transport[2].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
      0.70  214.12 ^ u_pd.g_transport[2].words[74]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ...
     37.75  113.88 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
     46.50  160.38 ^ clkbuf_3_6__f_clk/Y (BUFx12_ASAP7_75t_L)
     17.69  219.59 ^ clkbuf_leaf_20_clk/Y (BUFx12_ASAP7_75t_L)
     12.37  231.96 ^ u_pd.g_transport[3].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
      1.14  255.97 ^ u_pd.g_transport[3].words[74]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
     -8.65  255.31   clock reconvergence pessimism
              5.84   slack (MET)

In a trial of release 1.3's flow with the spare step left out, everything
else unchanged, the two gates share the tree down to ``clkbuf_3_1_0_clk``.
Stage 3's registers are clocked at 232.4 ps instead of 256.0 ps, the
reconvergence credit is 14.1 ps instead of 8.7 ps, and the same path has
36.8 ps of slack. The route stage's hold repair then puts no buffer on any
transport path (none of the 1,338 buffers of that stage).

The spares do not act through placement. The even-step target of stage 3
lies for most bits on the capture SRAM ``u_cap_ram1``. Legalization moves
all 108 registers of the stage into the 5 um channel between ``u_cap_ram0``
and ``u_cap_ram1``, at x = 316.8 um, by 5.8 um on average and 15.9 um at
most. This happens to the same extent without spares (5.84 um on average).
The eight spare groups that were moved off these two SRAMs sit in the same
channel, but they push no stage register. Step lengths and data path delays
match to within 2 ps with and without spares. No spare register shares a
leaf net with the stage gates.
The spares act through the clock tree. They add 160 sinks, and the tree
builder then divides the strip differently at its upper levels. Stages 2
and 3 end up on separate level-two branches, and stage 3's registers are
clocked about 24 ps later at FF than in the trial.

Release 1.2 is not available as a build. Its flow differs from the trial above mainly by the SRAM gate taps of the clock stage,
and its record counts no hold buffer on the transport chains, which is
consistent with this cause.

A change to the clock stage was tried. The spare registers' clock pins were
taken off before the tree was built and then connected to the nearest leaf
that clocks registers. With that change, 12 transport buffers were added
instead of 176 (9 at stage 0 to stage 1, 3 at stage 2 to stage 3), and
5,047 hold buffers in all instead of 5,664. The change is not ready as it
stands. The SRAM feed buffers, which copy the nearest leaf driver, gave
64.1 ps of clock slew at ``u_cap_ram0`` (two pins over the 60 ps limit),
and the register arrival spread at SS grew from 16.2 to 34.8 ps. The skew
between neighbouring stage gates is still left to the tree. Taps chosen
for the stage gates by arrival, as is done for the SRAM gates, might bound
it whatever sinks are added, but this was not tried.

Only the stages up to the route stage's hold repair were rerun. Detailed
routing, extraction and sign-off were not rerun for the trial without
spares or for the clock stage change. Hold was read at FF in ``func``
alone, and the ``shift`` mode was not examined for these paths. The
reconstruction of release 1.2 is by reasoning from its flow and record,
not by a build.


Release run
-----------

The release run f10 was ``make signoff SIGNOFF_ARGS=--release`` on a fresh
clone of commit 6909ef3 beside the lock, with CI's own run (``.ci/run`` on
another fresh clone) beside it for its first 12 minutes. It built
``aquarius_duc`` and then ``aquarius_duc4`` from the RTL to GDS and their
views, ran the sign-off command on each, one at a time, then the own checks
of both layouts and of their bad inputs, the hand mutants, the idle-channel
power and the fold proof, in 84 minutes::

    SIGNOFF PASS aquarius_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aquarius_duc4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    hand-mutants: 0 of 20 mutants not caught
    FAIL power excess +6.42% (69.598 against 65.401 mW, at most +3.00%)

Both record checks passed 16 of 16. The derivative's routed DEF equals that
of s13 byte for byte. The two-channel block's record is s10's, whose layout
differs from f10's by the ``rst_n`` input delay alone: setup came out +19.2
ps against s10's +17.4 ps and power 65.40 mW against 65.47 mW, within the
record's 2%. The make target ended with an error, for two of its steps.
The idle-channel power missed its bound (next section). The fold proof
failed at the history RAM's write enable::

    [eqcheck] Found difference for PO: u_scqam.u_hist_ram.u_macro.we_in (index 0)
    [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)

The proof took the folded RTL from the tree, whose equalizer has changed
since the fold (0d60e45), and it compares the macros at their pins. Taken
from the fold's commit beff1a0 (8a76be8), it passed again in 33 s (run
u11). Every own check passed on both layouts: floorplan (rows, pin
places, spares, layers), SLVT share, predistorter depth, transport
spacing, scan shift through all 12 chains, the reset simulation on the
synthesized netlist and the RTL of each configuration, and the clock tree
at SS and FF, with their bad-input cases (scan shift 5 of 5, reset 2 of 2,
clock tree 5 of 5).

Release run after the idle-channel change
-----------------------------------------

The derivative missed the idle-channel power bound in f10. Two more
changes to the RTL followed (run record ``idle_power``), and they moved
both layouts, so both configurations were recorded and released again.

- s14 (d573dd8, ``--record``) was stopped after the two-channel sign-off:
  ``rtl`` could not read the comb history, which the new per-channel gates
  had made a memory, and ``electrical`` found 71 ``scan_en`` pins over the
  slew limit. The history arrays were packed (b106c27), and the route
  repair frees ``scan_en`` on both configurations (e36dce7).
- s15 (e36dce7, ``--record``) passed both sign-offs and the idle-channel
  power (+1.89%), and its figures are in ``runs/signoff.csv`` at b036ece.
  The derivative's floorplan check failed on one scan link, which the
  route repair had passed through a ``CKINVDCx20`` clock inverter that the
  check did not follow as a buffer. The check follows clock inverters from
  31b3105, with a case that fails without the fix.
- f11 (b036ece) and f12 (31b3105) were stopped, f11 for the check above
  and f12 when CI on its commit failed the transport spacing of the
  derivative's placement::

      FAIL transport spacing: u_pd.clip, 1 bits, 3 stages over 383.5 um, longest step 101.9 um (u_pd.clip to u_config.clip_transport[0]), limit 100 um, longest with y added 115.7 um

  The clip flag stood at the east edge (x 455.8 um), so the first stage's
  even place, 359.9 um, fell on the halo of capture SRAM 1, and
  legalization pushed it west to 353.9 um. The routed layout had passed
  with 96.1 um, since the clock tree stage moved the flag 8 um west. From
  223b672 the transport placement pulls a chain's head toward its sink
  when the even step would exceed 93 um. The derivative's clip flag moves
  11.5 um west and its chain has 93.0 um steps at placement. The two-channel
  block, whose steps are 84.6 um, places exactly as before.
- f13, a fresh clone of 223b672 run with ``--release --record``, was cut
  off when its machine was shut down, and nothing of it is kept.
- f14, the same on a new machine, built both configurations and was
  stopped at the sign-off, which refuses the two options together::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The record and the release are runs of their own from then on: s16
  writes the record, and f15 judges against it.
- CI on 223b672 through ``.ci/run`` with a bare PATH (the system's Python
  3.13) failed the floorplan check's cases: their figures name the widest
  spare group, and under Python 3.13, whose ``sum()`` rounds otherwise,
  another of the groups tied at 2.0 um came out widest. From 094d412 the
  check sums exactly and rounds spreads to 1 nm, so that a tie resolves by
  the group's number on every Python; one case's figure changed from group
  80 to 87. CI then passed 12 of 12 in 951 s of ``make ci`` (953 s in all)
  beside s16.
- s16, a fresh clone of 094d412 with ``--record``, passed both sign-offs
  (``SIGNOFF PASS``, 28 passed each, the record written), the own checks
  on both layouts with their bad inputs, the 28 hand mutants and the fold
  proof, and the idle-channel power::

      PASS power excess +0.72% (63.471 against 63.017 mW, at most +3.00%)

  It took 161 minutes, beside CI and, from its derivative sign-off on,
  beside f15. Its two-channel figures equal s15's; the derivative's layout
  of 223b672 has 94,918 cells (96,136 in s15), 70.30 mW (71.14), setup
  +22.8 ps (+19.5) and hold +6.4 ps (+5.6). Its record is commit 8e3771f.
- f15, a fresh clone of 8e3771f with ``--release``, built both
  configurations again to the same layouts as s16 and judged them under the
  release bars::

      SIGNOFF PASS aquarius_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS aquarius_duc4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      PASS power excess +0.72% (63.471 against 63.017 mW, at most +3.00%)

  The records passed 16 of 16 on each, the own checks passed on both
  layouts with their bad inputs (scan shift 5 of 5, reset 2 of 2, clock
  tree 5 of 5), the 28 hand mutants were caught and the fold proof passed.
  It took 145 minutes (``make`` exit 0 after 8,710 s), the first 55 beside
  s16.

What failed and what was not checked
------------------------------------

- The derivative's first sign-off (s10) failed ``slack`` and
  ``electrical``, and the second (s11) ``electrical``; both causes are
  described above, and s13 and f10 passed.
- Run t4, which placed the first synchronizer stage at the ``rst_n`` pin,
  was not kept: a slower tree took more than the wire gave back.
- The two-channel block's record was not made again after the ``rst_n``
  change: a record run on that layout was started and stopped, to give the
  machine to the derivative's s13. f10's record check passed against s10's
  figures.
- The derivative's idle-channel power missed its bound of 3% (+6.4% in
  f10) after one fix. Two more changes met it (Release run after the
  idle-channel change).
- The derivative's general mutant draw stood at 26 of 30, the bar, in
  f10; its four survivors are in run record ``bench_duc4``. After the
  idle-channel change it catches 27 of 30 (run record ``mutants_2_0``).
- The route stage's repair with ``scan_en`` freed ran on the derivative
  only in f10. After the idle-channel change the two-channel block needed
  it too (s14), and it runs on both from e36dce7.
- The hold-buffer trace ran on release 1.3's databases. Release 2.0's
  layouts have no hold buffer on the transport chains, so the trace was not
  repeated; the change to the clock stage that it suggests was not made.
- The lock check is not applicable in the record runs s11 and s13, made in
  separate checkouts without the lock beside them; f10 judged it.
- The ECO stage, now parameterized for either configuration, was run only
  as far as its guards, since ``eco/`` holds no ECO.
