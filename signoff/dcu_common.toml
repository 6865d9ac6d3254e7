design = "design.json"

[[mode]]
name = "func"
sdc = ["flow/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dcu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched after placement"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle"]
reason = "update request toggle from the ring, two flops in u_config"

[[crossing]]
scheme = "qualified"
from = ["u_ring.chain_configuration"]
reason = "the ring holds the chain while a request is open, and u_config copies it under the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge_toggle", "u_config.flags", "u_loader.active_set", "u_loader.active_valid"]
reason = "acknowledge toggle and slow status levels, one synchroniser per bit in u_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.reset_out"]
reason = "the ring's reset state, read by the core through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port drives only its reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift, and the reset synchronisers are off the chains"

# Hand-off views, written by flow/views.tcl (make views) and committed in views/.
[[rebuilt]]
committed = "views/dcu.lef"
built = "build/dcu/views/dcu.lef"

[[rebuilt]]
committed = "views/dcu_ss.lib"
built = "build/dcu/views/dcu_ss.lib"

[[rebuilt]]
committed = "views/dcu_ff.lib"
built = "build/dcu/views/dcu_ff.lib"

