include = "signoff/aquarius_duc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/aquarius_duc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
modes = ["func", "shift"]
reason = "the chip's reset controller asserts and releases rst_n asynchronously; reset_sync takes it, in the shift mode too, where scan_en is free and the first stage's D input is timed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

[[retimed]]
registers = ["u_comp.*", "u_mixer.*", "u_pd.*"]
reason = "synthesis folds the constant coefficient bits of the composite interpolator and joins equal partial-product bits of the mixer and predistorter multipliers, so their registers no longer match one for one; the equivalence checker proves each netlist of the flow equal to the RTL"

# release 1.2 comes in at least 15% under release 1.1's 79.7 mW, on the same workload run, mode and corner
[[goal]]
figure = "power_mw"
max = 67.7
