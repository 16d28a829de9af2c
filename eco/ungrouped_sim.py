import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
SRAM_MODEL = "sim/fakeram7_64x256.v"
BENCH = "build/eco_patch/tb/shama_rtu_tb.sv"
PERIOD_NS = 0.937


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, environment=None):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        fail(f"{command[0]} stopped with status {status} (see {log})")


arguments = argparse.ArgumentParser(description="Runs the ungrouped cases on one revision of the cluster.")
arguments.add_argument("--rtl", required=True, help="folder of the revision's RTL")
arguments.add_argument("--odb", help="final slice database, simulated at gate level in every slice instance")
arguments.add_argument("--expect", choices=["pass", "fail"], required=True)
arguments.add_argument("--out", required=True)
arguments.add_argument("--tests", nargs="+", default=["eco_lost_update", "eco_window"])
arguments.add_argument("--jobs", type=int, default=4)
options = arguments.parse_args()
started = time.time()

# INPUTS
for tool in ("verilator", "yosys") + (("openroad",) if options.odb else ()):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
for path in [BENCH, SRAM_MODEL] + ([options.odb] if options.odb else []):
    if not os.path.isfile(path):
        fail(f"no {path}")
libraries = sorted(
    path for path in glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_TT_nldm_*.lib*"))
    if re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_(LVT|RVT|SLVT)_TT_", path))
if len(libraries) != 15:
    fail(f"found {len(libraries)} of the 15 TT Liberty files in {LIBERTY}")
os.makedirs(options.out, exist_ok=True)
out = options.out

# SOURCES
# The cluster's RTL in the order of its design description. With a database, the slice's own modules give way to
# its final netlist, which every slice instance then runs. The SRAM and clock gate wrappers stay, since the top
# uses them too.
slice_files = json.load(open("designs/rtu_slice.json"))["files"]
top_files = json.load(open("designs/shama_rtu.json"))["files"]
wrappers = {"rtl/rtu_sram_64x256.v", "rtl/rtu_clock_gate.v"}
sources = []
for path in top_files:
    if options.odb and path in slice_files and path not in wrappers:
        continue
    sources.append(os.path.join(options.rtl, os.path.relpath(path, "rtl")))
for path in sources:
    if not os.path.isfile(path):
        fail(f"no {path}")

if options.odb:
    netlist = os.path.join(out, "netlist.v")
    environment = dict(os.environ, LEVEL="rtu_slice", ODB=options.odb, NETLIST=netlist,
                       CHAINS=os.path.join(out, "chains.txt"))
    run(["openroad", "-threads", str(options.jobs), "-exit", "-no_init", "scripts/write_netlist.tcl"],
        os.path.join(out, "write_netlist.log"), environment)
    sources.append(netlist)

# CELL MODELS
# Yosys writes functional models from the TT Liberty files, without delays. The clock gates' function is a
# statetable, which it leaves out, so each ICG gets a latch that is open while CLK is low, and an AND.
models = os.path.join(out, "cells.v")
script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries) + f" write_verilog -noattr {models}"
run(["yosys", "-q", "-p", script], os.path.join(out, "yosys.log"))
gates = set()
for path in libraries:
    text = subprocess.run(["zcat", "-f", path], capture_output=True, text=True, check=True).stdout
    gates.update(re.findall(r"cell\s*\(\s*(ICGx\w+_ASAP7_75t_\w+)\s*\)", text))
gate_models = os.path.join(out, "clock_gates.v")
with open(gate_models, "w") as stream:
    for gate in sorted(gates):
        stream.write(f"module {gate} (output GCLK, input ENA, input SE, input CLK);\n"
                     "  reg enable;\n"
                     "  always @* if (!CLK) enable = ENA | SE;\n"
                     "  assign GCLK = CLK & enable;\n"
                     "endmodule\n")

# BUILD
objects = os.path.join(out, "obj")
shutil.rmtree(objects, ignore_errors=True)
flags = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
         "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique", "-j", str(options.jobs),
         "--top-module", "shama_rtu_tb", "-Mdir", objects, "-o", "bench"]
run(["verilator"] + flags + [models, gate_models, SRAM_MODEL] + sources + [BENCH], os.path.join(out, "verilator.log"))

# RUNS
# A run passes when it prints BENCH PASS and no BENCH FAIL or error.
failures = 0
for test in options.tests:
    log = os.path.join(out, f"{test}.log")
    with open(log, "w") as stream:
        status = subprocess.run([os.path.join(objects, "bench"), f"+test={test}", "+verilator+rand+reset+2",
                                 "+verilator+seed+1", f"+period_ns={PERIOD_NS}"],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = [line.rstrip() for line in open(log) if line.strip()]
    passed = status == 0 and "BENCH PASS" in lines and \
        not any("BENCH FAIL" in line or "%Error" in line for line in lines)
    # A run expected to fail must fail in the bench on the lost update of destination 0, not in a crash.
    lost = any("BENCH FAIL" in line for line in lines) and \
        any(re.match(r"ERROR cycle \d+: result \d+: data of destination 0 differ", line) for line in lines)
    first_error = next((line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line), "no result")
    outcome = "passes" if passed else "loses an update" if lost else "fails"
    print(f"{test}: {outcome}" + ("" if passed else f" ({first_error})"))
    if not (passed if options.expect == "pass" else lost):
        failures += 1

revision = f"{options.rtl}" + (f" with the netlist of {options.odb}" if options.odb else "")
verdict = "PASS" if failures == 0 else "FAIL"
print(f"UNGROUPED {verdict} on {revision}: {len(options.tests) - failures} of {len(options.tests)} runs "
      f"{'pass' if options.expect == 'pass' else 'fail'} as expected, {time.time() - started:.0f} s")
sys.exit(0 if failures == 0 else 1)
