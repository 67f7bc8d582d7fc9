include = "signoff/tbu_slice_gpu.limits.toml"
design = "designs/tbu_slice_gpu.json"

[files]
synth = "build/gpu/synth/tbu_slice/synth.v"
def = "build/gpu/flow/tbu_slice/final.def"
gds = "build/gpu/flow/tbu_slice/final.gds"

# The derivative's outline is sized so that the routed slice lands between
# 52.0 and 53.0% (specification, "GPU derivative")
[[goal]]
figure = "utilisation_pct"
min = 52.0
max = 53.0

[[mode]]
name = "func"
sdc = ["constraints/tbu_slice_gpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbu_slice_gpu_shift.sdc"]

# Port budgets of the slice, from the plan's clock section: the master ports
# get the top's budget plus the top's buffer and wire, and every port to or
# from the top's own logic leaves 70% of the period outside.
[[timing.port]]
name = ["m_req_valid", "m_req_va", "m_req_ctx", "m_rsp_ready"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["m_rsp_valid", "m_rsp_pa", "m_rsp_attr", "m_rsp_fault", "m_req_ready"]
modes = ["func"]
output_ns = [0.0, 0.590]

# The reset from the top's stage beside the slice also gates m_req_ready at
# the port, so it gets what that path leaves after the master output's budget
[[timing.port]]
name = ["rst_tbu_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

# Scan ports in the functional mode: nobody reads the chain ends while
# scan_en is low, so the top's wire to the west edge gets the period
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan; the RTL drives scan_out low"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied to a constant by the top for each copy"

[[allow]]
what = "unread_input"
names = ["fill_desc[40]", "fill_desc[41]", "fill_desc[42]", "fill_desc[43]", "fill_desc[44]", "fill_desc[45]", "fill_desc[46]", "fill_desc[47]", "fill_desc[48]", "fill_desc[49]", "fill_desc[50]", "fill_desc[51]", "fill_desc[52]", "fill_desc[53]", "fill_desc[54]", "fill_desc[55]", "fill_desc[56]", "fill_desc[57]", "fill_desc[58]", "fill_desc[59]", "fill_desc[60]", "fill_desc[61]", "fill_desc[62]", "fill_desc[63]"]
reason = "bits 63:40 of a walk descriptor are reserved and ignored, as the interface specifies"
