include = ["signoff/bfr_top.limits.toml", "signoff/faults_top.toml", "signoff/bfr_top_sources.toml"]
design = "design.json"

[files]
synth = "build/bfr_top/synth.v"
odb = "build/bfr_top/final.odb"
gds = "build/bfr_top/final.gds"

# PORT BUDGETS IN THE OTHER MODES
# The SDC keeps every port's delay in every mode: ingress and egress at their functional budgets in shift, the
# idle register port at the scan pins' 2 ns in shift, and the scan pins at their shift budget in func and mbist,
# where case analysis leaves them no path.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["flow/bfr_top/bfr_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/bfr_top/bfr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bfr_top/bfr_top.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/sram/fakeram7_64x28.sv"]

[[macro]]
name = "bfr_part"
lef = "build/bfr_part/bfr_part.lef"
gds = "build/bfr_part/final.gds"
lib = { slow = "build/bfr_part/bfr_part_SS.lib", fast = "build/bfr_part/bfr_part_FF.lib", typical = "build/bfr_part/bfr_part_TT.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low"

[[allow]]
what = "unread_input"
names = ["in_desc[11]"]
reason = "ttl[0]: the only use of ttl is the drop check ttl <= 1 (interface document, Descriptor checks), which ttl[7:1] decides alone, so synthesis reads no gate from this bit"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "mbist"]
reason = "both reset pins are asynchronous and enter through their own two-stage reset synchronisers (u_rst_core and, for in_ready alone, u_rst_ready; u_rst_reg), which assert at once and release on their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["port_request*"]
reason = "the request level is registered in the register domain and enters the core through the two-stage bfr_sync u_reg_core.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_done*"]
reason = "the core's done level returns to the register domain through the two-stage bfr_sync u_reg_port.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["port_we*", "port_addr*", "port_wdata*"]
reason = "direction, address and write data are held in the register domain while the request is high, and the core captures them only in its idle state on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["core_rdata*"]
reason = "read data are held in the core while done is high, and the register domain captures them into reg_rdata only when the synchronised done rises"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "mbist"]
reason = "in func and mbist scan_en holds every scan flop on D at both levels, so the scan inputs passed on to the partitions are never captured there; the SDC times them against core_clk in shift alone"

# POWER
# The macro loads at full rate stand in the limits. Each partition counts with its own run's power.
# The window is the sustained stream of the workload run, as at the partition.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

