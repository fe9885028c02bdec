include = "signoff/auklet_tbtx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/auklet_tbtx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/auklet_tbtx/base/6_final.odb"
gds = "build/flow/results/asap7/auklet_tbtx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
