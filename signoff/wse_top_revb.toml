include = "signoff/wse_top.limits.toml"
design = "designs/wse_top_revb.json"

# Time-outs
# The timing audit is one single-threaded session, and at the top it needs most of its default 60 minutes of a
# core. Beside the other configurations' runs it ran past that limit, so every time-out is doubled.
patience = 6

[files]
synth = "build/wse_top_revb/1_synth.v"
def = "build/wse_top_revb/6_final.def"
gds = "build/wse_top_revb/6_final.gds"

# Revision A's routed layout
# Revision B joins spare cells by wiring alone, so every cell, the fill, the clock tree and the pins stay
# where revision A put them. The touched nets are routed again on M1 to M7 and their vias, which may
# change, and the layers above the routing layers must stay as they are.
[frozen]
start = "build/wse_top/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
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
sdc = ["constraints/wse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wse_top_shift.sdc"]

# Memories
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"

# Hardened partition, revision B
# Gate simulation takes the partition's synthesized revision-B netlist as its model, which the partition's
# own run proves equal to its final netlist, since the final netlist holds fill cells that have no model.
[[macro]]
name = "wse_part"
lef = "build/wse_part_revb/views/wse_part.lef"
gds = "build/wse_part_revb/6_final.gds"
model = ["build/wse_part_revb/1_synth.v"]
lib = { slow = "build/wse_part_revb/views/wse_part_ss.lib", typical = "build/wse_part_revb/views/wse_part_tt.lib", fast = "build/wse_part_revb/views/wse_part_ff.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "wse_part/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL has no chains; the partitions' scan inputs, tied low in the RTL, are joined into the top's chains there, and a partition reads them only while scan_en is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
gated_by = ["u_rst_sync.history*", "u_rst_sync.stage2", "u_preset_sync.stage2"]
reason = "each pin clears the first stage of its own synchronizer, whose second stage changes on clock edges alone and resets the domain synchronously (on clk it holds itself low for three cycles at least through its own history), and both flops of a port gate chain of two beside it, whose first flop feeds only the second, and whose second flop closes the output ports with the synchronizer's second stage and loads no register"

# Start and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.start_request", "u_ctrl.start_acknowledge", "u_ctrl.u_status.request", "u_ctrl.u_status.acknowledge", "u_ctrl.u_status.synced", "u_ctrl.u_status.flush", "u_ctrl.u_status.flush_acknowledge"]
reason = "single-bit request, acknowledge, synced and flush flags of the start and status handshakes, each through a two-flop synchronizer"

# Starve flag
# The spare-cell change holds the flag in a spare flop, so the netlist knows it by the spare's name alone;
# the change's spare report names the flop that it took.
[[crossing]]
scheme = "synchroniser"
from = ["spare_65_1_flop_clk"]
reason = "the sticky starve flag, held in this spare clk flop, reaches pclk only through a two-flop synchronizer of spare pclk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_status.host_tag"]
to = ["u_ctrl.u_start_sync.stage1"]
reason = "the job tag toggles only with a new start request and goes through the same synchronizer as the request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_status.host_tag"]
to = ["u_ctrl.job_tag"]
reason = "the clk side takes the tag directly only while the synchronized start request is high, and the tag does not change until that request is acknowledged, and otherwise it takes the synchronized copy"

# Settings into the clk side's job registers
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.cur_base", "u_ctrl.prev_base", "u_ctrl.vel_base", "u_ctrl.out_base", "u_ctrl.tiles_x", "u_ctrl.tiles_y", "u_ctrl.nz", "u_ctrl.scale", "u_ctrl.vel_scale", "u_ctrl.budget", "u_ctrl.coef*"]
reason = "settings are pclk registers that a write cannot change while BUSY, and the clk side reads them only on the synchronized start request"

# Status word into the registers
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_status.word"]
reason = "the clk side loads the word only while the handshake is idle, which after a clk reset is once pclk has acknowledged a flush with the request seen low, holds it while its request is high, and pclk captures it only on the synchronized request"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Shift-mode port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional-mode scan ports
# The tester drives the scan ports only in shift mode, so in functional mode they are static and keep a
# budget of 100 ps.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Fixed AXI fields
[[allow]]
what = "constant_output"
names = ["axi_arid[2]", "axi_arid[3]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize", "axi_arburst",
         "axi_awid", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
         "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "bursts are INCR of whole 32-byte beats with full strobes, read IDs run 0 to 3, every write uses ID 0, reads are at most 16 beats and writes at most 4"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_rlast", "axi_bid", "apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "SLVERR and DECERR share bit 1 of the read response, each read stream counts its own beats, every write uses ID 0, registers are word aligned and protection is not decoded"
