Register clones (c1, c2, e1 to e11, n11, n12, g6, s7)
=====================================================

The clone stage (``make clone``, ``flow/clone.tcl``) reads the repaired
placement and copies registers whose output reaches many input pins. Fanout
here counts the input pins reached from the register output through buffers
and inverters. A register of a group is copied when this fanout exceeds the
group's target and, for the coefficient words, when its worst setup slack at
placement is under 80 ps, about a tenth of the period. The selects and the
predistorter input bank are copied by fanout alone, because their nets cross
whole units and lose most when the clock tree and routing lengthen them.

The loads are sorted along the strip (by x, then y) and cut into as many runs
of equal size as there are copies. The original keeps the run nearest to it,
and each copy is placed at the centre of its own run. Loads that sat behind an
odd number of inverters get one new inverter per copy. The old buffer tree is
removed, and repair of limits, setup repair and legalization follow. A copy takes the
same data, scan input, scan enable and clock nets as its original, so it holds
the same value from the first clock edge on, in both modes.

Groups in release 1.2's layout
------------------------------

Release 1.2 is rebuilt from the RTL with its clock gates, so the clone stage
chose again. In s7 (the layout of commit 6dcd83f, which the release run
rebuilds) 159 of the 296 registers of the groups were copied, with 187 new
registers. The columns are those of the table below. The clone check found
the copies equal to their originals (159 registers, 187 copies, 4,353 loads,
0 faults).

============  ==========  =======  ======  ========  ======  ======  ======
Group         Copied      Fanout   Copies  Fanout    Before  After   Routed
              of group    before   each    per copy  ps      ps      ps
============  ==========  =======  ======  ========  ======  ======  ======
pd_input      16 of 16    18-23    3       6-9       32.6    27.5    47.7
comp_select   1 of 2      48       3       17-22     173.9   156.3   311.2
mixer_select  2 of 2      30, 169  2, 4    15-44     201.5   296.0   256.2
comp_coef     32 of 168   18-48    2, 3    9-17      17.3    25.8    34.6
pd_coef       108 of 108  20-32    2       10-17     18.9    19.3    30.8
============  ==========  =======  ======  ========  ======  ======  ======

The copies of ``coef_active`` sit behind the coefficient bank's clock gate
with their originals, since a copy takes its original's clock net. The
worst setup path of the layout no longer starts in ``pd_coef`` (30.8 ps).

Groups in release 1.0's layout, kept by release 1.1
---------------------------------------------------

The RTL change of c29b28b moved the placement, so the clone stage chose again.
In g6, 158 of the 296 registers of the groups were copied, with 189 new
registers. "Before" and "after" are at placement with ideal clocks, before
and after the clone stage, and "routed" is the flow's routed timing with
extracted parasitics (``build/pnr/reports/final_timing.txt``).

============  ==========  =======  ======  ========  ======  ======  ======
Group         Copied      Fanout   Copies  Fanout    Before  After   Routed
              of group    before   each    per copy  ps      ps      ps
============  ==========  =======  ======  ========  ======  ======  ======
pd_input      16 of 16    18-26    3, 4    6-9       31.0    15.6    51.1
comp_select   1 of 2      48       3       17-22     259.2   258.6   283.1
mixer_select  2 of 2      31, 162  2, 4    15-42     213.8   209.7   225.3
comp_coef     31 of 168   17-46    2, 3    8-17      17.6    29.9    21.2
pd_coef       108 of 108  21-34    2, 3    11-17     20.0    16.7    13.7
============  ==========  =======  ======  ========  ======  ======  ======

The copies per register count the original, as in the tables below. The
clone stage writes every copied register's row to
``build/pnr/reports/clone_groups.txt``, and the clone check found the copies
equal to their originals cell by cell (158 registers, 189 copies, 4,347
loads, 0 faults). The slack of ``pd_input`` fell at the clone stage (31.0 to
15.6 ps at placement) and recovered after the tree and routing (51.1 ps), and
``pd_coef`` is the group nearest its limit after routing, at 13.7 ps, the
worst setup path of the layout.

The layout signed off before c29b28b (runs g5, f1 and f2) copied 160 of the
296 registers, with 191 new registers: ``pd_input`` 16, ``comp_select`` 1,
``mixer_select`` 2, ``comp_coef`` 33 and ``pd_coef`` 108, with routed slacks
of 59.0, 210.7, 177.9, 57.9 and 61.5 ps.

Groups at the first clone runs
------------------------------

The slack is the worst setup slack at SS in ``func`` through the output of any
register of the group or its copies. "Before" and "after" are at placement
with ideal clocks, before and after the clone stage (run c2). "Routed" is
after routing with extracted parasitics and the built tree (run g3).

============  =================================  ==========  =======  ======  ========  ======  ======  ======
Group         Registers                          Copied      Fanout   Copies  Fanout    Before  After   Routed
                                                 of group    before   each    per copy  ps      ps      ps
============  =================================  ==========  =======  ======  ========  ======  ======  ======
pd_input      ``u_pd.x_input[0..15]``            16 of 16    18-22    3       5-9       27.2    28.9    78.3
comp_select   ``u_comp.frame_phase[1]``          1 of 2      48       3       16-21     251.1   187.2   225.1
mixer_select  ``u_mixer.frame_phase[0..1]``      2 of 2      32, 159  2, 4    16-40     175.8   175.3   234.4
comp_coef     ``u_comp.g_tap[*].real_coef[*]``,  27 of 168   17-50    2-4     8-16      24.9    36.6    69.7
              ``u_comp.g_tap[*].imag_coef[*]``
pd_coef       ``u_pd.coef_active[0..5][0..17]``  108 of 108  21-35    2-3     10-17     17.8    18.4    70.3
============  =================================  ==========  =======  ======  ========  ======  ======  ======

In all, 154 of the 296 registers of the groups were copied, with 183 new
registers. ``u_comp.frame_phase[0]`` drives 6 pins and was left alone. The
``pd_input`` bank feeds the six basis multipliers and the first delay tap,
and the two ``frame_phase`` registers of the mixer select the slot of each
lane. Run c2 ended at a placed worst slack of +18.4 ps, against +6.8 ps in
the placement of p2.

The predistorter input bank and the selects, register by register (c2):

===================================  ======  ======  ===========  ======  ======
Register                             Fanout  Copies  Per copy     Before  After
                                                                  ps      ps
===================================  ======  ======  ===========  ======  ======
``u_pd.x_input[0]``                  19      3       7/7/5        27.2    52.7
``u_pd.x_input[1]``                  21      3       7/7/7        45.7    28.9
``u_pd.x_input[2]``                  20      3       9/7/6        32.7    61.2
``u_pd.x_input[3]``                  18      3       6/6/6        60.1    44.1
``u_pd.x_input[4]``                  18      3       7/7/6        32.1    41.8
``u_pd.x_input[5]``                  19      3       7/7/5        52.2    46.4
``u_pd.x_input[6]``                  20      3       7/7/6        52.6    59.0
``u_pd.x_input[7]``                  18      3       6/6/6        61.4    57.5
``u_pd.x_input[8]``                  20      3       8/8/6        51.5    58.4
``u_pd.x_input[9]``                  18      3       6/6/6        45.2    37.0
``u_pd.x_input[10]``                 22      3       8/8/6        46.4    56.6
``u_pd.x_input[11]``                 21      3       7/7/7        28.8    55.0
``u_pd.x_input[12]``                 18      3       7/7/6        38.4    60.3
``u_pd.x_input[13]``                 18      3       6/6/6        54.0    47.3
``u_pd.x_input[14]``                 18      3       6/6/6        43.0    56.9
``u_pd.x_input[15]``                 18      3       8/6/6        55.1    30.9
``u_comp.frame_phase[1]``            48      3       16/21/18     251.1   187.2
``u_mixer.frame_phase[0]``           32      2       16/16        211.5   240.0
``u_mixer.frame_phase[1]``           159     4       39/40/40/40  175.8   175.3
===================================  ======  ======  ===========  ======  ======

The slack of a single register moves both ways, because the repair after
cloning resizes cells across the whole design. The clone stage writes every
row of this kind, for all 154 registers, to
``build/pnr/reports/clone_groups.txt``.

First rule (c1)
---------------

Run c1 copied by fanout alone. It copied 166 registers into 198 copies, every
coefficient word with more than 16 loads among them, and ended at +16.2 ps.
The slack bound of run c2 leaves out the coefficient words that had 80 ps or
more in hand, so 12 registers and 15 copies fewer, and the placed slack rose
to +18.4 ps.

Equivalence
-----------

The equivalence checker gave no answer on any netlist with copies held to
the RTL, nor on the netlist of c2 held to the placed netlist of p2. The copies
are therefore covered in three steps, two proofs of the checker around a
structural check by script. The placed netlist of p2 is proved equal
to the RTL (``make equivalence-ci``). The clone stage writes the netlist with the
copies before any repair (``build/pnr/clone_copies.v``), and ``make
check-clones`` holds it to the placed netlist cell by cell and pin by pin
(``flow/clone_check.py``). The repaired netlist of the clone stage and the
routed netlist are then proved equal to that netlist with the copies, gate
level on both sides with ``scan_en`` free (``make equivalence-clone``, ``make
equivalence-final``).

The clone check passes only if these hold:

* Every cell of the placed netlist is still there, except the buffers and
  inverters between a copied register and its loads, and every new cell is
  a copy of a register of the same master or an inverter of a copy.
* The data, scan input, scan enable and clock pins of each copy reach, through
  buffers and inverters, the same register or net with the same parity as
  those of its original, where a copy counts as its original.
* Every load that a copied register reached in the placed netlist reaches that
  register or one of its copies, with the same parity of inverters.
* Every other pin keeps its net, and the continuous assignments (the scan
  outputs) are the same.

The check reads the two netlists as the place-and-route tool wrote them. It
is no proof by the checker, so the step from the placed netlist to the copies
rests on this script.

::

    clone check: 154 registers, 183 copies, 4208 loads, 360 repeaters removed, 0 faults

===  ================================================  ==========  =================================
Run  Netlists                                          Mode        Result
===  ================================================  ==========  =================================
e1   c2 against the RTL                                replace     no answer (exit 2), about 4 min
e2   c2 against the RTL                                settled     no answer (exit 2), about 7 min
e3   routed netlist of g2 against the RTL              settled     no answer (exit 2), 6 min 20 s
e4   c2 against the placed netlist of p2               settled     search budget spent at 796 s
e5   copies of c2 before repair against the RTL        settled     no answer (exit 2), about 6 min
e6   copies of ``pd_input`` alone against the RTL      settled     no answer (exit 2), about 7 min
e7   as e6                                             reset       stopped after 5 min, no answer
e8   placed netlist of p2 against the RTL              replace     equivalent, 44 s
e9   c2 against its copies before repair               replace     equivalent, 8 s of checking
e10  routed netlist of g2 against the copies of c2     replace     equivalent, 8 s
e11  routed netlist of g3 against the copies of c2     replace     equivalent, 8 s
===  ================================================  ==========  =================================

Runs e4 and e9 to e11 leave ``scan_en`` free, the others hold it at 0. In e1
to e3, e5 and e6 the checker reported registers of the RTL without a partner
(``u_pd.x_delay[1]`` among them, even in e6, where only the input bank was
copied), paired registers that differed in its runs with no port that showed
it, and suspects at the data of ``u_input.in_ready`` and ``u_pd.dac_data``.
It found no trace that reaches a port. In e4 it counted the 183 copies as
registers without a partner. Runs e5 and e6 were made to find the cause. E5
shows that the repair after cloning is not it, and e6 that a few copies are
enough. Run e7, with ``rst_n`` held low for 8 cycles, was stopped once the routed
netlist of g2 had passed against the copies with ``scan_en`` held at 0. Runs
e9 and e10 passed that way too, before ``scan_en`` was freed.

Runs n11 and n12 show the clone check and the netlist recipe failing:

====  ============================================  ==============================================
Run   Broken input                                  Result
====  ============================================  ==============================================
n11   netlist with copies where the data pin of     ``clone check: ... _clone1/D takes
      one copy of ``u_pd.x_input[3]`` takes that    ('\\u_comp.comp_r[4]$_DFF_P_', 1) where ...
      of ``u_pd.x_input[4]``; one where a load of   takes ('\\u_comp.comp_r[3]$_DFF_P_', 1)``,
      a copy of ``u_comp.frame_phase[1]`` sits      exit 1; ``_106635_/B sees ... with
      behind the copy's inverter; one where         parity 1``, exit 1; ``the continuous
      ``scan_out[0]`` is assigned another net       assignments differ``, exit 1
n12   routed netlist of g2 with one ``XOR2x2``      not equivalent (exit 1) in 47 s, so the recipe
      turned into ``XNOR2x2``                       fails; with ``scan_en`` held at 0 the checker
                                                    gave no answer (exit 2), which fails as well
====  ============================================  ==============================================
