SC-QAM channel count
====================

The block was first estimated at about 50,000 standard cells, and
``SCQAM_CHANNELS`` may be 2 to 6. The build takes the count whose synthesized
netlist comes nearest 50,000 cells. The specification now gives the size
measured at that count as the planned size (Aquarius-DUC specification,
Units, Size by unit).

The counts below come from synthesis runs of the committed RTL (aea681b) with
``SCQAM_CHANNELS`` set to each value, at the SS corner, with the synthesis
settings in force at the time of this record. Cells exclude the six macros.

========  ======
Channels  Cells
========  ======
2         74,111
3         75,455
4         80,619
5         90,605
6         93,629
========  ======

Every count is above 50,000, so the smallest, 2 channels, is taken. The
Makefile default and the top's parameter default are 2.

Runs t1 and p1 synthesized the same RTL at 2 channels again and gave 74,111
cells, 16,038 of them registers, 5.4% SLVT. The RTL of 66788dc changed the
configuration decoder, the FIFO and the input channel, and gave 72,672 cells
at 2 channels in run p2, so the choice stands.
