include = "signoff/aquarius_duc4.limits.toml"
design = "designs/aquarius_duc4.json"

[files]
synth = "build/aquarius_duc4/synth/aquarius_duc4.v"
def = "build/aquarius_duc4/pnr/final.def"
gds = "build/aquarius_duc4/pnr/final.gds"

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
registers = ["u_core.u_comp.*", "u_core.u_mixer.*", "u_core.u_pd.*"]
reason = "synthesis folds the constant coefficient bits of the composite interpolator and joins equal partial-product bits of the mixer and predistorter multipliers, so their registers no longer match one for one; the equivalence checker proves each netlist of the flow equal to the RTL"


# outline frozen for the derivative: 312 rows of 8,464 sites at 52.0% starting utilization,
# die 459.216 x 86.400 um
[[goal]]
figure = "die_area_um2"
max = 39676.2624

# the run whose activity gives power; the idle-channel comparison (make idle-power) plays the two-channel
# workload on the derivative instead
[vars]
power_workload = "+test=workload +case_dir=tests/cases/duc4"

[power]
workload = "$power_workload"
