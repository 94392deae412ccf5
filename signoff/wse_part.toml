include = "signoff/wse_part.limits.toml"
design = "designs/wse_part.json"

# Time-outs
# The timing audit is one single-threaded session, and at the top it needs most of its default 60 minutes of a
# core. Beside the other configurations' runs it ran past that limit, so every time-out is doubled.
patience = 6

[files]
synth = "build/wse_part/1_synth.v"
def = "build/wse_part/6_final.def"
gds = "build/wse_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wse_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wse_part_shift.sdc"]

# Brick-buffer banks
[[macro]]
name = "fakeram_256x128"

# Memories of the top, which the bench builds around the partition
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL has no chains"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Port budgets
# Each port is registered on both sides; the top's share of the cycle is
# derived in the specification, section "Partition port budgets".
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
