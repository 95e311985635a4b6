Release 1.4: a metal-only ECO on release 1.3
============================================

Release 1.4 adds ``CLIP`` in bit 6 of ``FLAGS`` and the metal revision 1 in
``BUILD[11:8]`` (Aquarius-DUC interface) to release 1.3's routed database,
with spare cells alone. Every cell of release 1.3 stays where it is with its
size, fill included; only wires and vias change.

The change
----------

The RTL, model and bench change is ``eco/01_clip_flag_rtl.patch`` and
``eco/02_clip_flag_bench.patch``, applied by ``make eco-src`` to a copy in
``build/eco/src``, whose 27 vector sets the patched model makes again. The
new set ``clip_flag`` (in the ``packet_cut`` run) sets, clears and sets
``CLIP`` again around resets of 1 to 8 cycles and bursts of clips, clears it
in the cycle of a clip, writes the other bits of ``FLAGS`` while it is set,
and reads ``BUILD`` beside registers whose bit 1 is set. The tree's RTL and
bench stay release 1.3's.

The layout change is ``eco/spare_patch.txt``, written by hand from the
patched RTL's synthesis at the nets of release 1.3's routed netlist. The
nets that it joins were found by their function with
``flow/net_signatures.py`` on the routed netlist and proved by the
sign-off's equivalence. The flag is ``spare_g23_flop_0``, whose QN is the
flag inverted and already drives its scan chain:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Nearest / farthest release cell on its nets (um)
   * - ``spare_g22_inv_0``
     - write of ``FLAGS``, inverted
     - 10.0 / 18.1
   * - ``spare_g22_nor_0``
     - the clear: the write with bit 6 set
     - 18.1 / 27.9
   * - ``spare_g23_oa_0``
     - no clip, and the flag clear or being cleared
     - 4.4 / 72.6 (the clip's buffer, whose wire passes the group)
   * - ``spare_g23_nor_0``
     - the flag's next state, low in reset
     - 13.2 / 52.3 (a buffer of the reset net)
   * - ``spare_g23_flop_0``
     - the flag
     - 0.9 / 23.2
   * - ``spare_g23_nor_1``
     - the flag where ``FLAGS`` is addressed
     - 2.4 / 11.4
   * - ``spare_g23_ao_0``
     - bit 6 of the read data in ``READ_NEXT``
     - 4.1 / 9.9
   * - ``spare_g24_nand_0``, ``spare_g24_nor_0``
     - ``READ_NEXT`` at address 0x0001
     - 23.7 / 29.5, 27.0 / 31.8
   * - ``spare_g24_ao_0``
     - bit 8 of the read data
     - 12.5 / 26.0

The stage ``flow/spare_eco.tcl`` connected the patch, took out the wires of
the touched nets and routed them again (run m2)::

    spare eco: 10 spares used, 2 release pins rewired, 24 nets touched
    spare eco: wires of 15 touched nets taken out
    spare eco: detailed route 7 s
    spare eco: 0 cells added, 0 removed, 0 resized, 0 moved against the release
    spare eco: 0 router violations, 0 nets without wire

The 24 nets are the 7 new nets, the 3 tie nets of the groups used and the
14 release nets that gain or lose a pin.

Touched paths
-------------

Slack into and out of the registers that the ECO uses or changes, on the
extracted layout, before (release 1.3) and after (``make eco-paths`` and
``eco-paths-before``), in ps. Setup is at SS and hold at FF in ``func``.

.. list-table::
   :header-rows: 1

   * - Register
     - Setup in
     - Hold in
     - Setup out
     - Hold out
   * - ``spare_g23_flop_0`` (``CLIP``)
     - unused, 270.7
     - unused, 41.3
     - 706.4, 617.7
     - 12.3, 18.7
   * - ``rsp_stage_data[6]``
     - 114.3, 52.7
     - 45.6, 41.3
     - 452.5, 452.4
     - 15.3, 15.3
   * - ``rsp_stage_data[8]``
     - 127.7, 51.1
     - 43.9, 63.9
     - 497.0, 461.5
     - 20.6, 20.6

Worst setup at SS and hold at FF through each net whose pins the patch
changed, in ps (the three tie nets carry no timed path):

.. list-table::
   :header-rows: 1

   * - Net
     - Before, setup / hold
     - After, setup / hold
   * - ``_000615_``
     - 463.4 / 26.6
     - 433.5 / 33.2
   * - ``_021063_``
     - 177.0 / 132.8
     - 127.0 / 109.3
   * - ``_038877_``
     - 110.8 / 88.5
     - 70.1 / 80.3
   * - ``_038883_``
     - 103.5 / 103.8
     - 54.8 / 68.2
   * - ``_044377_``
     - 402.7 / 91.0
     - 325.6 / 100.3
   * - ``_064796_``
     - 133.2 / 122.4
     - 121.5 / 99.9
   * - ``_064969_``
     - 290.8 / 98.6
     - 270.7 / 104.0
   * - ``_075384_``
     - 114.3 / 45.6
     - 52.7 / 61.6
   * - ``_075389_``
     - 127.7 / 43.9
     - 51.1 / 63.9
   * - ``eco_build_low``
     - new
     - 325.6 / 80.3
   * - ``eco_build_upper_n``
     - new
     - 325.6 / 80.3
   * - ``eco_clip_clear``
     - new
     - 270.7 / 65.4
   * - ``eco_clip_hold_n``
     - new
     - 270.7 / 41.3
   * - ``eco_clip_next``
     - new
     - 270.7 / 41.3
   * - ``eco_flags_read_clip``
     - new
     - 282.9 / 41.3
   * - ``eco_flags_write_n``
     - new
     - 270.7 / 128.4
   * - ``eco_rsp_data_6``
     - new
     - 52.7 / 41.3
   * - ``eco_rsp_data_8``
     - new
     - 51.1 / 63.9
   * - ``net12128``
     - 285.7 / 50.1
     - 265.5 / 51.1
   * - ``net8763``
     - 354.9 / 81.6
     - 350.8 / 81.8
   * - ``spare_g23_flop_0__qn``
     - 706.4 / 12.3
     - 617.7 / 18.7

The read paths lose 62 and 77 ps, the AO22 and the longer load of the old
next-state gate, within the 75 ps that the specification allows a patch's
two wires. The clip reaches the flag 72 um from its transport register
through the buffer that repair had put on that net, so the release's count
path keeps its slack (the first patch took the register's own output and
cost that path 95 ps, design review R59).

Masks
-----

``make eco-layers`` compares release 1.3's GDS with release 1.4's layer by
layer, flattened from the top cell, by a digest of each layer's shapes
(``flow/gds_layers.py``). In run f6 13 of 42 layers differ; these are the
masks that the ECO makes again. The base layers (well, fin, gate, active,
the local interconnect and V0) and M8, M9, V7 and V8 are unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, 1.3
     - Shapes, 1.4
   * - M1 (19/0)
     - 2,357,128
     - 2,357,136
   * - V1 (21/0)
     - 3,462,957
     - 3,462,965
   * - M2 (20/0)
     - 1,135,912
     - 1,136,032
   * - V2 (25/0)
     - 402,209
     - 402,285
   * - M3 (30/0)
     - 779,333
     - 779,543
   * - V3 (35/0)
     - 141,483
     - 141,549
   * - M4 (40/0)
     - 292,838
     - 292,991
   * - V4 (45/0)
     - 98,172
     - 98,205
   * - M5 (50/0)
     - 152,705
     - 152,809
   * - V5 (55/0)
     - 24,236
     - 24,256
   * - M6 (60/0)
     - 47,758
     - 47,800
   * - V6 (65/0)
     - 44,203
     - 44,211
   * - M7 (70/0)
     - 16,315
     - 16,327

The router relaid the touched nets on every signal layer it may use, so a
patch of 10 spares still re-makes all 13 signal masks; holding the untouched
layers would take a router limited to the layers that the patch needs.

Sign-off
--------

Run s9 judged release 1.4 (``signoff/aquarius_duc_eco.toml``) on f6's
layouts and wrote its figures to ``runs/signoff.csv``. Its run in the
release run f7 was killed for memory and f8 was cut off by the machine's
shutdown; the release run f9 judged it under the release bars with the same
figures: ``SIGNOFF PASS aquarius_duc_eco: 30 passed`` (Sign-off). Against
release 1.3 (run s8):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (s8)
     - 1.4 (s9)
   * - cells added, removed, moved, resized
     - --
     - 0, 0, 0, 0 (goals at 0)
   * - nets rerouted
     - --
     - 25 (goal at most 48)
   * - ``[frozen]`` (base layers with fill, ports, pins, pin order, outline, M8, M9, V7, V8)
     - --
     - 9 of 9 unchanged
   * - equivalence with the patched RTL's synthesis and with the patched RTL
     - --
     - proved (``equiv``, ``rtl``)
   * - power, workload at TT
     - 65.404 mW
     - 65.404 mW (goal 67.7)
   * - setup at SS, ``func``
     - +23.0 ps
     - +23.0 ps
   * - hold at FF
     - +6.2 ps
     - +6.2 ps
   * - port skew
     - 11.3 ps
     - 11.3 ps
   * - static IR drop
     - 1.05%
     - 1.05%
   * - wire length
     - 519,812 um
     - 520,049 um
   * - coverage, lines and branches
     - 99.84%, 99.18%
     - 99.84%, 99.18%
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - bench and gate-level runs
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24 (27 vector sets)

The own checks on the ECO layout passed in f6 as on release 1.3's: the
floorplan check with the spares in use allowed (the 77 untouched groups and
the unused cells of groups 22 to 24 still tied), SLVT 9.16%, the
predistorter's 12 stages, the transport steps (87.4, 85.5 and 64.6 um),
scan shift on all 12 chains, reset outputs known from edge 3, and the
clock-tree check, whose SRAM pins stayed at +9.0 and +5.4 ps from the mean
at SS, since the ECO touches no clock net. The worst paths are release
1.3's (Release 1.3, Worst paths): the ECO's paths keep 51.1 ps of setup and
41.3 ps of hold and are not among them. All 13 hand mutants of the new
logic were caught by the patched bench (``make eco-hand-mutants`` in f6).

What failed on the way
----------------------

- The first patch (run m1) took ``_077528_`` as the read of ``BUILD``. On
  random register values it matched, but the net is the read of any
  register whose bit 1 is 1, so a read of ``DROP_COUNT`` = 2 returned
  0x0102. The sign-off's equivalence found it (run m3: ``1 of 16751
  registers' next states differ from the synthesised netlist:
  u_config.rsp_stage_data[8]``), and so did the reading of the patch (R58).
  No release net decodes address 1 alone after repair restructured the
  decode, so the patch now builds it from three decodes and ``READ_NEXT``.
  Run m4 proved the routed netlist equal to the patched RTL's synthesis.
- The project's equivalence recipe, holding the routed ECO netlist to the
  patched RTL, gave no answer: 365 registers without a partner, the 160
  spare registers among them. The sign-off's checks are the proof.
- The vector sets would not have told the first patch's layout from the
  right one: their reads of ``BUILD`` come out the same, and no set read a
  register with bit 1 set beside it. The ``clip_flag`` set now does, and two
  hand mutants leak the revision into other reads.

Not checked
-----------

- The layout patch itself has no mutants; a wrong net in it is caught by
  the sign-off's equivalence, which takes about 15 minutes a run.
- The spare register now captures real data, so scan patterns made for
  release 1.3 change for release 1.4 (none are made in this project).
