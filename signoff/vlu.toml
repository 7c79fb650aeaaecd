include = "signoff/vlu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vlu/1_synth.v"
odb = "build/vlu/6_final.odb"
gds = "build/vlu/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vlu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlu_shift.sdc"]

# Macros: the kit's views, the project's own simulation model
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# Power on the sustained workload's steady state
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
