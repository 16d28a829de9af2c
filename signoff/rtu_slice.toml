include = ["signoff/rtu_slice.limits.toml", "signoff/rtu_slice.sources.toml"]
design = "designs/rtu_slice.json"

[files]
synth = "build/rtu_slice/1_synth.v"
odb = "build/rtu_slice/6_final.odb"
gds = "build/rtu_slice/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/rtu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL declares the ports only"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5622]
output_ns = [0.0, 0.5622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
