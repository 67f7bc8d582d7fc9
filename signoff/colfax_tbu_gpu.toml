include = "signoff/colfax_tbu_gpu.limits.toml"
design = "designs/colfax_tbu_gpu.json"

[files]
synth = "build/gpu/synth/colfax_tbu/synth.v"
def = "build/gpu/flow/colfax_tbu/final.def"
gds = "build/gpu/flow/colfax_tbu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/colfax_tbu_gpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colfax_tbu_gpu_shift.sdc"]

# Scan ports in functional mode. The chain ends are ordinary flops whose
# values nobody reads while scan_en is low, so the tester's side gets a short
# budget and the chains may run across the die to the west edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "tbu_slice_gpu"
lef = "build/gpu/flow/tbu_slice/tbu_slice.lef"
gds = "build/gpu/flow/tbu_slice/final.gds"
lib = { slow = "build/gpu/flow/tbu_slice/tbu_slice_slow.lib", typical = "build/gpu/flow/tbu_slice/tbu_slice_typical.lib", fast = "build/gpu/flow/tbu_slice/tbu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan; the RTL drives scan_out low"

# Crossings, as the crossing inventory lists them
[[crossing]]
scheme = "reset"
from = ["rst_tbu_n"]
to = ["u_rst.u_tbu_rst_sync.stage1", "u_rst.u_tbu_rst_sync.stage2"]
reason = "asynchronous reset input, asserted at once and released through the clk_tbu reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_rst.u_fab_rst_sync.stage1", "u_rst.u_fab_rst_sync.stage2"]
reason = "asynchronous reset input, asserted at once and released through the clk_fab reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_request", "u_regs.tbu_ack", "u_regs.tbu_run"]
gated_by = ["u_regs.cross_reset_n"]
reason = "four-phase request and acknowledge of the register crossing, and the clk_tbu run state for the register block, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_word", "u_regs.cross_write", "u_regs.cross_wdata"]
reason = "address, write flag and write data held by clk_fab registers while the request is high, taken in clk_tbu after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tbu_rdata", "u_regs.tbu_error"]
reason = "read data and error held by clk_tbu registers while the acknowledge is high, taken in clk_fab after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer, so only bit 1 of HTRANS is read"

[[allow]]
what = "unread_input"
names = ["walk_rsp_desc[40]", "walk_rsp_desc[41]", "walk_rsp_desc[42]", "walk_rsp_desc[43]", "walk_rsp_desc[44]", "walk_rsp_desc[45]", "walk_rsp_desc[46]", "walk_rsp_desc[47]", "walk_rsp_desc[48]", "walk_rsp_desc[49]", "walk_rsp_desc[50]", "walk_rsp_desc[51]", "walk_rsp_desc[52]", "walk_rsp_desc[53]", "walk_rsp_desc[54]", "walk_rsp_desc[55]", "walk_rsp_desc[56]", "walk_rsp_desc[57]", "walk_rsp_desc[58]", "walk_rsp_desc[59]", "walk_rsp_desc[60]", "walk_rsp_desc[61]", "walk_rsp_desc[62]", "walk_rsp_desc[63]"]
reason = "bits 63:40 of a walk descriptor are reserved and ignored, as the interface specifies"
