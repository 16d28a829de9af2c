#!/usr/bin/env python3
# Usage: scripts/scan_shift_sim.py --level rtu_slice --odb DB --out DIR [--clock clk] [--hold PORT=VALUE ...]
#        [--block MASTER=RUN_DIR ...] [--trace-only] [--seed N] [--jobs N]
import argparse
import fcntl
import glob
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

STEP_TIMEOUT = 900
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
SRAM_MODEL = "sim/fakeram7_64x256.v"
PERIOD_NS = 10.0


def fail(message):
    print(f"FAIL {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# Each step runs in a process group of its own, so that a time-out also ends the compiler behind Verilator's
# wrapper script, which went on running alone after its parent was killed.
def run(step, command, log, env=None):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=env, start_new_session=True)
        try:
            status = process.wait(timeout=STEP_TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{step} ran past {STEP_TIMEOUT} s ({log})")
    if status != 0:
        with open(log) as stream:
            print("".join(stream.readlines()[-15:]), end="")
        fail(f"{step} stopped with status {status} ({log})")


def digest(paths, settings):
    hashed = hashlib.sha256(" ".join(settings).encode())
    for path in paths:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hashed.update(block)
    return hashed.hexdigest()


arguments = argparse.ArgumentParser()
arguments.add_argument("--level", required=True)
arguments.add_argument("--odb", required=True)
arguments.add_argument("--out", required=True)
arguments.add_argument("--clock", default="clk")
arguments.add_argument("--hold", nargs="*", default=["test_mode=1", "scan_en=1", "rst_n=1"])
arguments.add_argument("--block", nargs="*", default=[])
arguments.add_argument("--trace-only", action="store_true")
arguments.add_argument("--seed", type=int, default=1)
arguments.add_argument("--jobs", type=int, default=8)
options = arguments.parse_args()
started = time.time()

# INPUTS
for tool in ("openroad", "yosys", "verilator"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
if not os.path.isfile(options.odb):
    fail(f"no database {options.odb}")
if not os.path.isfile(SRAM_MODEL):
    fail(f"no SRAM model {SRAM_MODEL}")
libraries = sorted(
    path for path in glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_TT_nldm_*.lib*"))
    if re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_(LVT|RVT|SLVT)_TT_", path))
if len(libraries) != 15:
    fail(f"found {len(libraries)} of the 15 TT Liberty files in {LIBERTY}")
blocks = []
for entry in options.block:
    master, run_dir = entry.split("=")
    for name in ("netlist.v", "chains.txt"):
        if not os.path.isfile(os.path.join(run_dir, name)):
            fail(f"no {name} in {run_dir} for {master}")
    blocks.append((master, run_dir))
os.makedirs(options.out, exist_ok=True)
out = options.out

# NETLIST AND CHAIN TRACE
netlist = os.path.join(out, "netlist.v")
chain_table = os.path.join(out, "chains.txt")
for stale in (netlist, chain_table):
    if os.path.exists(stale):
        os.remove(stale)
environment = dict(os.environ, LEVEL=options.level, ODB=options.odb, NETLIST=netlist, CHAINS=chain_table,
                   BLOCK_CHAINS=" ".join(f"{master}={run_dir}/chains.txt" for master, run_dir in blocks))
trace_log = os.path.join(out, "write_netlist.log")
run("openroad", ["openroad", "-threads", str(options.jobs), "-exit", "-no_init", "scripts/write_netlist.tcl"],
    trace_log, environment)
with open(trace_log) as stream:
    trace_lines = [line.rstrip() for line in stream if re.match(r"(FAIL|TRACE|chain|traced) ", line)]
if not any(line.startswith("TRACE ") for line in trace_lines):
    fail(f"the chain trace did not finish ({trace_log})")
for line in trace_lines:
    print(line)

ports = {}
chains = []
with open(chain_table) as stream:
    for line in stream:
        fields = line.split()
        if fields[0] == "port":
            ports[fields[1]] = (fields[2], int(fields[3]))
        elif fields[0] == "chain":
            start, flops, inversions = fields[2], int(fields[4]), int(fields[5])
            chains.append((flops if start.startswith("scan_in[") else -1, inversions % 2))
if not chains:
    fail("the trace found no chains")
if ports.get("scan_in", (None, 0))[1] != len(chains):
    fail(f"scan_in has {ports.get('scan_in', (None, 0))[1]} bits for {len(chains)} chains")
if options.clock not in ports:
    fail(f"no clock port {options.clock}")

# BLOCK CHAINS
# A block's chains must each be passed exactly once for every instance, so the chains together hold the level's own
# scan flops and every instance's chains. A chain that bypasses a block, or a block chain passed twice, changes
# that sum even where every chain starts at its own scan_in.
traced = [int(count) for line in trace_lines for count in re.findall(r"^traced \d+ of (\d+) scan flops", line)]
block_failures = 0
if blocks and traced and "TRACE PASS" in trace_lines[-1]:
    with open(netlist) as stream:
        netlist_text = stream.read()
    expected = traced[0]
    parts = [f"{traced[0]} of {options.level}"]
    for master, run_dir in blocks:
        instances = len(re.findall(rf"^\s*{re.escape(master)}\s+\S+\s*\(", netlist_text, re.MULTILINE))
        with open(os.path.join(run_dir, "chains.txt")) as stream:
            block_flops = sum(int(line.split()[4]) for line in stream if line.startswith("chain "))
        expected += instances * block_flops
        parts.append(f"{instances} x {block_flops} of {master}")
    total = sum(length for length, _ in chains if length > 0)
    if total != expected:
        print(f"FAIL the chains hold {total} flops, where {' and '.join(parts)} make {expected}")
        block_failures += 1
    else:
        print(f"block chains: {total} flops on the chains, {' and '.join(parts)}")

if options.trace_only:
    passed = "TRACE PASS" in trace_lines[-1] and block_failures == 0
    print(f"SCAN TRACE {'PASS' if passed else 'FAIL'} {options.level} on {options.odb}: {len(chains)} chains, "
          f"{time.time() - started:.0f} s")
    sys.exit(0 if passed else 1)

# CELL MODELS
# Yosys writes functional models from the Liberty files. It leaves out the clock gates, whose function is a
# statetable, so each ICG gets a latch that is open while CLK is low, and an AND.
models = os.path.join(out, "cells.v")
script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries) + f" write_verilog -noattr {models}"
run("yosys", ["yosys", "-q", "-p", script], os.path.join(out, "yosys.log"))
gates = set()
for path in libraries:
    text = subprocess.run(["zcat", "-f", path], capture_output=True, text=True, check=True).stdout
    gates.update(re.findall(r"cell\s*\(\s*(ICGx\w+_ASAP7_75t_\w+)\s*\)", text))
if not gates:
    fail("no ICG cell in the Liberty files")
gate_models = os.path.join(out, "clock_gates.v")
with open(gate_models, "w") as stream:
    for gate in sorted(gates):
        stream.write(f"module {gate} (output GCLK, input ENA, input SE, input CLK);\n"
                     "  reg enable;\n"
                     "  always @* if (!CLK) enable = ENA | SE;\n"
                     "  assign GCLK = CLK & enable;\n"
                     "endmodule\n")

# BENCH
# Every chain shifts at once: zeros until the longest chain is flushed, a single 1, a gap, a random word and zeros
# again. Bit n at scan_out[k] must equal bit n - L of scan_in[k], inverted where the traced path inverts. The 1's
# arrival and the level before it measure the length and the polarity apart from the trace. Chain k sends its 1 k
# cycles after chain 0, so that a crossed chain shows as a wrong length.
holds = {}
for entry in options.hold:
    name, value = entry.split("=")
    if name not in ports:
        fail(f"no port {name} to hold")
    holds[name] = int(value)
connections = []
for name, (direction, width) in sorted(ports.items()):
    if name == "scan_in":
        signal = "scan_in"
    elif name == "scan_out":
        signal = "scan_out"
    elif name == options.clock:
        signal = "shift_clock"
    elif direction == "input":
        signal = f"{width}'d{holds.get(name, 0)}"
    else:
        signal = ""
    connections.append(f"    .{name}({signal})")

generator = random.Random(options.seed)
longest = max([length for length, _ in chains] + [1])
settings = []
for k, (length, inverted) in enumerate(chains):
    settings.append(f"    traced_length[{k}] = {length};\n"
                    f"    traced_inverted[{k}] = {inverted};\n"
                    f"    word[{k}] = 64'h{generator.getrandbits(64):016x};")

bench = os.path.join(out, "scan_shift_bench.v")
with open(bench, "w") as stream:
    stream.write(f"""`timescale 1ns / 1ps

module scan_shift_bench;

  localparam CHAINS = {len(chains)};
  localparam FLUSH = {longest} + 16;
  localparam WORD_START = FLUSH + CHAINS + 16;
  localparam CYCLES = WORD_START + 64 + {longest} + 16;

  reg shift_clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {{CHAINS{{1'b0}}}};
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] sent [0:CYCLES-1];
  reg [63:0] word [0:CHAINS-1];
  reg [CHAINS-1:0] background;
  reg [CHAINS-1:0] traced_inverted;
  integer traced_length [0:CHAINS-1];
  integer arrival [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer differing [0:CHAINS-1];
  integer first_difference [0:CHAINS-1];
  integer cycle;
  integer k;
  integer failures;
  reg expected;

  {options.level} dut (
{(","+chr(10)).join(connections)}
  );

  always #{PERIOD_NS / 2} shift_clock = ~shift_clock;

  function stimulus;
    input integer chain;
    input integer n;
    begin
      if (n == FLUSH + chain)
        stimulus = 1'b1;
      else if (n >= WORD_START && n < WORD_START + 64)
        stimulus = word[chain][n - WORD_START];
      else
        stimulus = 1'b0;
    end
  endfunction

  initial begin
{chr(10).join(settings)}
    for (k = 0; k < CHAINS; k = k + 1) begin
      arrival[k] = -1;
      checked[k] = 0;
      differing[k] = 0;
      first_difference[k] = -1;
    end
    failures = 0;

    // SHIFT
    // scan_out is sampled on the falling edge before scan_in changes, so it shows the chain after the last rise.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge shift_clock);
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (cycle == FLUSH)
          background[k] = scan_out[k];
        if (cycle > FLUSH && arrival[k] < 0 && scan_out[k] !== background[k])
          arrival[k] = cycle - FLUSH - k;
        if (traced_length[k] > 0 && cycle >= traced_length[k]) begin
          expected = sent[cycle - traced_length[k]][k] ^ traced_inverted[k];
          checked[k] = checked[k] + 1;
          if (scan_out[k] !== expected) begin
            if (differing[k] == 0)
              first_difference[k] = cycle;
            differing[k] = differing[k] + 1;
          end
        end
        scan_in[k] = stimulus(k, cycle);
      end
      sent[cycle] = scan_in;
    end

    // RESULTS
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (traced_length[k] <= 0) begin
        $display("FAIL chain %0d: no traced path to scan_out[%0d], marker after %0d cycles", k, k, arrival[k]);
        failures = failures + 1;
      end else if (arrival[k] != traced_length[k]) begin
        $display("FAIL chain %0d: marker reached scan_out[%0d] after %0d cycles, %0d flops traced", k, k,
                 arrival[k], traced_length[k]);
        failures = failures + 1;
      end else if (background[k] !== traced_inverted[k]) begin
        $display("FAIL chain %0d: scan_out[%0d] polarity %0d, traced %0d", k, k, background[k], traced_inverted[k]);
        failures = failures + 1;
      end else if (differing[k] != 0) begin
        $display("FAIL chain %0d: %0d of %0d bits at scan_out[%0d] differ, first at cycle %0d", k, differing[k],
                 checked[k], k, first_difference[k]);
        failures = failures + 1;
      end else begin
        $display("chain %0d: %0d flops traced and measured, %0s, %0d bits match", k, arrival[k],
                 traced_inverted[k] ? "inverting" : "not inverting", checked[k]);
      end
    end
    if (failures == 0)
      $display("SHIFT PASS %0d chains in %0d cycles", CHAINS, CYCLES);
    else
      $display("SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
""")

# BUILD
# Verilator randomizes every start value, so that the flush is tested too.
flags = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
         "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"]
sources = [bench, netlist, models, gate_models, SRAM_MODEL]

# Verilator had not finished the top with eight slices flattened after 25 minutes, so each block is compiled once
# into a library of its own, which all its instances share. The library is kept in the block's run folder and
# built again only when its netlist, cell models or flags change.
for master, run_dir in blocks:
    library = os.path.abspath(os.path.join(run_dir, "library"))
    os.makedirs(library, exist_ok=True)
    inputs = [os.path.join(run_dir, "netlist.v"), models, gate_models, SRAM_MODEL]
    key = digest(inputs, flags)
    with open(os.path.join(library, "lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        stamp = os.path.join(library, "inputs.sha256")
        built = [os.path.join(library, name) for name in (f"{master}.sv", f"lib{master}.a")]
        current = os.path.isfile(stamp) and open(stamp).read().strip() == key
        if not (current and all(os.path.isfile(path) for path in built)):
            if os.path.exists(stamp):
                os.remove(stamp)
            run(f"verilator library {master}",
                ["verilator", "--cc", "--build", "-j", str(options.jobs), "--lib-create", master,
                 "--top-module", master] + flags + ["-Mdir", library] + inputs,
                os.path.join(out, f"verilator_{master}.log"))
            with open(stamp, "w") as stream:
                stream.write(key + "\n")
            print(f"{master}: library built in {library}")
        else:
            print(f"{master}: library reused from {library}")
    sources += built

objects = os.path.join(out, "obj")
shutil.rmtree(objects, ignore_errors=True)
run("verilator", ["verilator", "--binary", "-j", str(options.jobs), "--top-module", "scan_shift_bench"] + flags +
    ["-Mdir", objects, "-o", "scan_shift_bench"] + sources, os.path.join(out, "verilator.log"))

# SHIFT
simulation_log = os.path.join(out, "simulation.log")
run("simulation", [os.path.join(objects, "scan_shift_bench"), f"+verilator+seed+{options.seed}",
                   "+verilator+rand+reset+2"], simulation_log)
with open(simulation_log) as stream:
    results = [line.rstrip() for line in stream if re.match(r"(FAIL|SHIFT|chain) ", line)]
for line in results:
    print(line)
if not any(line.startswith("SHIFT ") for line in results):
    fail(f"the bench did not finish ({simulation_log})")

elapsed = time.time() - started
lengths = ", ".join(str(length) for length, _ in chains)
passed = "SHIFT PASS" in results[-1] and "TRACE PASS" in trace_lines[-1] and block_failures == 0
verdict = "PASS" if passed else "FAIL"
print(f"SCAN SHIFT {verdict} {options.level} on {options.odb}: {len(chains)} chains of {lengths} flops, "
      f"{elapsed:.0f} s")
sys.exit(0 if passed else 1)
