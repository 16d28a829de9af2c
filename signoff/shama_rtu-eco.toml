include = "signoff/shama_rtu.limits.toml"
design = "designs/shama_rtu-eco.json"
patience = 4

# The top's netlist and layout are the base revision's. Only the slices change, so the top's database is the base
# top's final layout read again on the ECO slice's abstract (eco/top_layout.tcl), its GDS holds the ECO slice's
# GDS, and the top is judged on the ECO slice's views.
[files]
synth = "build/shama_rtu/1_synth.v"
odb = "build/eco_patch/shama_rtu/6_final.odb"
gds = "build/eco_patch/shama_rtu/6_final.gds"

[frozen]
start = "build/shama_rtu/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO changes only the logic inside the slices; the top keeps its netlist, placement, tree and wiring"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "rtu_slice"
lef = "build/eco_patch/rtu_slice/views/rtu_slice.lef"
gds = "build/eco_patch/rtu_slice/6_final.gds"
report = "build/signoff/rtu_slice-eco/report.json"
lib = { slow = "build/eco_patch/rtu_slice/views/rtu_slice_SS.lib", fast = "build/eco_patch/rtu_slice/views/rtu_slice_FF.lib", typical = "build/eco_patch/rtu_slice/views/rtu_slice_TT.lib" }

[[mode]]
name = "func"
sdc = ["constraints/shama_rtu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shama_rtu_shift.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1, transparent while the clock is low) where each cluster chain passes between the top's flops and a slice's segment, inserted by the top's scan stage (flow/top_scan.tcl)"

[[crossing]]
scheme = "reset"
from = ["gather_rst_n", "rst_n"]
to = ["u_reset_sync.u_first", "u_reset_sync.u_second", "u_result_reset_sync.u_first", "u_result_reset_sync.u_second"]
modes = ["func"]
reason = "the two reset inputs are joined (rtl/rtu_reset_join.v), and each of the two reset synchronizers (rtl/rtu_reset_sync.v) asserts at once and releases through its two flops on clk"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL declares the ports and joins the slices' chains, and the top's scan stage feeds each slice's first scan input through a lockup latch, so the slices' scan inputs, which functional mode does not read, are held at 0 in both designs"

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

[[fault]]
name = "base_scheduler"
build = "cp rtl/rtu_bank_scheduler.v build/eco_patch/rtl/rtu_bank_scheduler.v"
fails = "bench"
