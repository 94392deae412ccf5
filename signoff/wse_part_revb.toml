include = "signoff/wse_part.limits.toml"
design = "designs/wse_part_revb.json"

# Time-outs
# The timing audit is one single-threaded session, and at the top it needs most of its default 60 minutes of a
# core. Beside the other configurations' runs it ran past that limit, so every time-out is doubled.
patience = 6

[files]
synth = "build/wse_part_revb/1_synth.v"
def = "build/wse_part_revb/6_final.def"
gds = "build/wse_part_revb/6_final.gds"

# Revision A's routed layout
# Revision B joins spare cells by wiring alone, so every cell, the fill, the clock tree and the pins stay
# where revision A put them. The touched nets are routed again on M1 to M6 and their vias, which may
# change, and the layers above the routing layers must stay as they are.
[frozen]
start = "build/wse_part/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision B is a metal-only change on revision A's masks below M1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
