include = "signoff/nabeul_agg.limits.toml"
design = "design.json"

[vars]
layout = "build/nabeul_agg"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[files]
synth = "build/nabeul_agg/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nabeul_agg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nabeul_agg.shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and scan_out gates are added after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stage of its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*_crossing.request", "*_crossing.acknowledge"]
reason = "handshake request and acknowledge, each sampled by a two-flop synchronizer in the other clock domain"

[[crossing]]
scheme = "qualified"
from = ["*_crossing.held_data"]
reason = "held data, loaded only when a transfer starts and captured under a clock gate enabled from the request synchronizer"
