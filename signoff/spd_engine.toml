# Sign-off configuration of the spike-detection engine. The specification's limits are in
# the included file; everything below follows the implementation.
include = "signoff/spd_engine.limits.toml"
design = "design.json"

[vars]
workload = "test=workload"
stage = "final"                 # -D stage=recover signs off the released database

# Implementation files
[files]
synth = "build/flow/synth/spd_engine.v"
odb = "build/flow/$stage/spd_engine.odb"
gds = "build/flow/$stage/spd_engine.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/spd_engine.sdc"]
vars = { SPD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/spd_engine.sdc"]
vars = { SPD_MODE = "shift" }

# Memories of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# Scan: the flow swaps every flop for its scan twin and stitches eight chains after
# global placement. scan_out is tied low in the RTL and rewired to the chains' last flops.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; scan_en low is the functional mode"

# Clock gate cases beyond the twelve runs in design.json
[[extra_bench]]
top = "spd_engine_tb"
files = ["tb/spd_engine_tb.sv"]
plusargs = [
  "+test=reset +cases=tests/cases/gate",
  "+test=config +cases=tests/cases/gate",
  "+test=backpressure +cases=tests/cases/gate",
  "+test=pause +cases=tests/cases/gate",
]

# Power workload, each load on its own window: the bench's load_start_ns and
# load_end_ns leave out reset, the clear and the configuration before it
[power]
workload = "$workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
