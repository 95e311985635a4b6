include = ["signoff/aquarius_duc.limits.toml", "signoff/aquarius_duc_eco.except.toml"]
name = "aquarius_duc_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/aquarius_duc.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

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

# the ECO starts from release 1.0's routed database and keeps its ports, pins, outline and placement;
# the exceptions, in the included file that the ECO stage writes, are the cells of the old cones
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the cones that fed the changed registers in release 1.0 are removed, because nothing reads them once the registers take their new cones"

[[rebuilt]]
committed = "signoff/aquarius_duc_eco.except.toml"
built = "build/eco/pnr/frozen_except.toml"

# targets of the ECO: no release cell moved or resized, and the change no larger than its cones.
# The cones copied from the patched netlist hold 513 gates and 20 flops; repair may add half as many
# again. The old cones of the 17 changed registers held about 400 gates of release 1.0, with their
# repair buffers. Each added or removed cell has about three signal pins, and every net on such a pin
# is routed again, so at most three nets for each of the 800 and 500 cells above, about 3,900.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "nets_rerouted"
max = 3900
