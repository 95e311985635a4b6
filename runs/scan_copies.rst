Scan copies on the chains (g4)
==============================

The scan shift check on the routed netlist of g3 passed all twelve chains
but failed coverage:

::

    PASS chain 0: 1337 stages, 257 bits out after exactly 1337 shifts, all as shifted in
    FAIL scan coverage: 183 of 16221 scan flops are on no chain, 120 of them share the scan
         input of a chain member: u_pd.coef_active[3][14]$_SDFFE_PP0P__clone1 ...

The clone stage runs after the chains are stitched at placement. A copy takes
its original's pins, scan input included, so the 183 copies were loaded in
shift but never observed. Full scan was not met, and the floorplan check's
chain item also reported 17 links not wired as listed.

The clone stage now stitches the chains again by location once the copies are
placed, writes the netlist with the new chains as the reference for the
equivalence of the repaired and routed netlists, and rewrites the chain list.
The structural clone check still compares the netlist with the copies before
the new stitch, so it sees each copy with its original's pins.

=============================  ===================  ===================
Figure                         g3                   g4
=============================  ===================  ===================
flops on the chains            16,038 of 16,221     16,221 of 16,221
chain lengths                  1,336 to 1,337       1,351 to 1,352
routed WNS at SS, ``func``     +19.3 ps             +13.9 ps
hold at FF, both modes         +7.8 ps              +8.4 ps
router violations              0                    0
SLVT share                     15.5%                9.7%
=============================  ===================  ===================

The routed netlist of g4 is proved equal to the netlist with the new chains,
with ``scan_en`` free, and the scan shift check passes on it:

::

    PASS scan coverage: all 16221 scan flops of the netlist are on a chain
    PASS chain 11: 1351 stages, 258 bits out after exactly 1351 shifts, all as shifted in
    PASS scan shift: final.v, 12 chains, log build/checks/scan_shift/sim.log

The four-state reset check no longer requires ``scan_out`` to be known after
reset. In functional mode it shows the last flop of each chain, which may be a
FIFO entry without reset, and the specification defines it only in shift. The
shift check covers it.
