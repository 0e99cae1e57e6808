include = ["signoff/bfr_part.limits.toml", "signoff/faults_part.toml"]
design = "designs/bfr_part.json"

# A saved database can be judged with -D build=FOLDER.
[vars]
build = "build/bfr_part"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# PORT BUDGETS
# The partition's budgets are the project's own, derived from the top floorplan in the integration notes.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "seg_*"
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "cp_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.57]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.57]

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.57]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.5]

[[mode]]
name = "func"
sdc = ["flow/bfr_part/bfr_part.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/bfr_part/bfr_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bfr_part/bfr_part.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/sram/fakeram7_64x28.sv"]

# The top's macros, for the bench that tests the partition where it stands.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low"

# POWER
# The window is the workload run's stream of varied segment sizes, from 150 cycles after its first copy to
# its last accepted descriptor, so table loading, the equal-size phase and the drain are left out.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
