include = ["signoff/rtu_slice.limits.toml", "signoff/rtu_slice.sources.toml"]
design = "designs/rtu_slice-eco.json"

[files]
synth = "build/eco_patch/rtu_slice/1_synth.v"
odb = "build/eco_patch/rtu_slice/6_final.odb"
gds = "build/eco_patch/rtu_slice/6_final.gds"

[frozen]
start = "build/rtu_slice/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO adds the window compare to the routed base slice, so macros, the clock tree, pins and every base cell stay where they are"

# At most 150 cells added or moved, the requirements' bound on the ECO.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 150

[[goal]]
figure = "cells_removed"
max = 0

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

# The base revision's scheduler, put back in the patched copy, must fail the ECO's bench, and so must a compare
# with either stage left out.
[[fault]]
name = "base_scheduler"
build = "cp rtl/rtu_bank_scheduler.v build/eco_patch/rtl/rtu_bank_scheduler.v"
fails = "bench"

[[fault]]
patch = "eco/faults/no_read_compare.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/no_data_compare.patch"
fails = "bench"
