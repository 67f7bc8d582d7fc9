include = "signoff/colfax_tbu.limits.toml"
design = "designs/colfax_tbu.json"

[files]
synth = "build/synth/colfax_tbu/synth.v"
def = "build/flow/colfax_tbu/final.def"
gds = "build/flow/colfax_tbu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/colfax_tbu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colfax_tbu_shift.sdc"]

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
name = "tbu_slice"
lef = "build/flow/tbu_slice/tbu_slice.lef"
gds = "build/flow/tbu_slice/final.gds"
lib = { slow = "build/flow/tbu_slice/tbu_slice_slow.lib", typical = "build/flow/tbu_slice/tbu_slice_typical.lib", fast = "build/flow/tbu_slice/tbu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan; the RTL drives scan_out low"
