Runs
====

Every run of the flow that decided something is listed here, failed ones
too. Slack is at SS in ``func`` with ideal clocks after placement. Overflow
counts tracks over the adjusted capacity of the global route that placement
runs and drops. DRC counts router violations of the trial route of one
capture SRAM. Area is the design area after placement, and cells are placed
standard cells without taps (synthesized cells where the run stopped
earlier). The records beside this table hold the report lines, the diagnosis
and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 4 8 18 12 6 6 7 7 6 7 8 20

   * - Run
     - Date
     - Commit or state
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Cells
     - Note
   * - r1
     - 2026-12-19
     - aea681b with uncommitted RTL edits; flow before this change
     - trial route, failed
     - --
     - --
     - --
     - --
     - 534
     - --
     - 73,096 synth.
     - turned capture SRAMs (Trial route of a turned capture SRAM)
   * - r2
     - 2026-12-19
     - RTL as in r1; upright floorplan
     - placement, trial route
     - +9.6
     - 0
     - not printed
     - 15
     - 0
     - 18,917
     - 78,743
     - first placement at 2 channels (Placement at 2 channels)
   * - n1 to n5
     - 2026-12-19
     - netlist of r2, one input broken in each
     - floorplan or placement, stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - each check fails once (CI flow and its checks)
   * - t1
     - 2026-12-19
     - aea681b RTL; flow before this change
     - trial route, failed
     - --
     - --
     - --
     - --
     - 534
     - --
     - 74,111 synth.
     - turned capture SRAMs on the committed RTL
   * - p1
     - 2026-12-19
     - aea681b RTL; this flow
     - ci-flow, eqcheck-ci, early sign-off
     - +24.1
     - 0
     - -7.8
     - 8
     - 0
     - 18,997
     - 79,818
     - equivalence proved, early sign-off PARTIAL with no failure, 9.9% SLVT
   * - n6
     - 2026-12-19
     - placed netlist of p1 with one gate inverted
     - equivalence, not proved
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - exit 2 after 15.5 minutes, so the recipe fails
   * - p2
     - 2026-12-20
     - 4156b6e (RTL of 66788dc); this flow
     - ci-flow, eqcheck-ci, early sign-off
     - +6.8
     - 0
     - -7.0
     - 63
     - 0
     - 18,901
     - 78,404
     - current layout; equivalence proved, early sign-off PARTIAL with no
       failure, 9.7% SLVT; picture in doc/
   * - h1
     - 2026-12-20
     - netlist of p2, 56% utilization target
     - floorplan
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - core raised from 300 to 312 rows, 53.8% at the start

Records
-------

* SC-QAM channel count: the synthesis sweep that sets 2 channels.
* Trial route of a turned capture SRAM: runs t1 and r1.
* Trial route of an upright capture SRAM: runs r2, p1, p2 and h1, with the
  core height and the channel widths.
* Placement at 2 channels: runs r2, p1 and p2, and why no timing fix was made.
* CI flow and its checks: p1, p2 and n1 to n6, the target times, the
  equivalence and the early sign-off.

``doc/layout.png`` is the placement picture of p2.
