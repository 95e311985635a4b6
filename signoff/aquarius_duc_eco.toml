include = "signoff/aquarius_duc.limits.toml"
name = "aquarius_duc_eco"
design = "$eco_dir/design.json"

# the patched copy; -D eco_dir=... judges another copy
[vars]
eco_dir = "build/eco"

[files]
synth = "$eco_dir/synth/aquarius_duc.v"
def = "$eco_dir/pnr/final.def"
gds = "$eco_dir/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aquarius_duc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aquarius_duc.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the chip's reset controller asserts and releases rst_n asynchronously; reset_sync takes it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement; the ECO's flops join the chains as scan flops"

[[retimed]]
registers = ["u_comp.*", "u_mixer.*", "u_pd.*"]
reason = "synthesis folds the constant coefficient bits of the composite interpolator and joins equal partial-product bits of the mixer and predistorter multipliers, so their registers no longer match one for one; the equivalence checker proves each netlist of the flow equal to the RTL"

# release 1.2 comes in at least 15% under release 1.1's 79.7 mW, on the same workload run, mode and corner
[[goal]]
figure = "power_mw"
max = 67.7

# the ECO starts from release 1.3's routed layout and changes wires and vias alone: every cell stays where
# it is, fill included, with the ports, pins and outline, and the supply straps on M8 and M9 with their vias
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.4 is a metal-only ECO of release 1.3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch changes the pins of 24 nets (7 new, the tie nets of the 3 groups used and 14 of the
# release's), and each is routed again whole; the detailed router may move at most one neighbour for
# each, so at most 48 (run m4 counted 25)
[[goal]]
figure = "nets_rerouted"
max = 48
