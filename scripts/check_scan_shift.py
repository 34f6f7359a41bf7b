# Scan shift simulation
import argparse
import glob
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("top", help="module of the netlist to shift through (wcb_bank or wcb_top)")
parser.add_argument("--netlist", action="append", help="netlist files; default build/checks/TOP.v")
parser.add_argument("--chains", help="chain map; default build/TOP/scan_chains.txt")
parser.add_argument("--bank-chains", default="build/wcb_bank/scan_chains.txt")
parser.add_argument("--out", help="work folder; default build/checks/scan_TOP")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
netlists = args.netlist or [f"build/checks/{args.top}.v"] + \
    (["build/checks/wcb_bank.v"] if args.top == "wcb_top" else [])
chain_map = args.chains or f"build/{args.top}/scan_chains.txt"
out = args.out or f"build/checks/scan_{args.top}"
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
cell_models = sorted(glob.glob(f"{flow_home}/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"))
sram_models = ["tb/models/sram_model_pkg.sv", "tb/models/sram_model.sv"] + \
    [f"tb/models/{name}.sv" for name in ("fakeram7_64x256", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x34")]


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def read_chains(path, offset=0, prefix=""):
    # One chain a line: chain level clock length inverting first last
    if not os.path.exists(path):
        fail(f"no chain map {path}")
    chains = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "chain":
            continue
        if len(fields) != 7 or not fields[0].isdigit() or not fields[3].isdigit() or fields[4] not in ("yes", "no"):
            fail(f"{path}: unparsed line {line.strip()!r}")
        chains.append({"bit": offset + int(fields[0]), "name": f"{prefix}chain {fields[0]}",
                       "length": int(fields[3]), "inverting": fields[4] == "yes"})
    if not chains:
        fail(f"{path} lists no chain")
    return chains


# Gather the chains. At the top each bank's chains sit on its own slice of the scan ports.
chains = read_chains(chain_map)
if args.top == "wcb_top":
    package = open("rtl/wcb_pkg.sv").read()
    bank_chains = int(re.search(r"BANK_CHAINS\s*=\s*(\d+)", package).group(1))
    banks = int(re.search(r"NUM_BANKS\s*=\s*(\d+)", package).group(1))
    for bank in range(banks):
        chains += read_chains(args.bank_chains, bank * bank_chains, f"u_bank{bank} ")
print(f"scan: {len(chains)} chains from {chain_map}" +
      (f" and {args.bank_chains}" if args.top == "wcb_top" else ""))

# Read the ports of the netlist's top module
for path in netlists + cell_models + sram_models:
    if not os.path.exists(path):
        fail(f"missing {path}")
text = open(netlists[0]).read()
header = re.search(rf"^module {args.top}\b(.*?)^endmodule", text, re.M | re.S)
if header is None:
    fail(f"{netlists[0]} holds no module {args.top}")
ports = {}
for direction, msb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", header.group(1), re.M):
    ports[name] = (direction, int(msb) + 1 if msb else 1)
for needed in ("scan_in", "scan_out", "scan_en", "test_mode"):
    if needed not in ports:
        fail(f"{args.top} has no port {needed}")
width = ports["scan_in"][1]
bits = sorted(chain["bit"] for chain in chains)
if len(set(bits)) != len(bits) or bits[-1] >= width:
    fail(f"chain bits {bits} do not fit {width} scan ports once each")

# Give every flop output a clock-to-output delay. The kit's models have no delays, so a clock that
# passes more buffers reaches its flop later in the same time step, and that flop then takes the
# data that its scan predecessor has just launched.
clock_to_output_ns = 0.1
sequential_cell = re.compile(r"^(\s*(?:DFF|SDF|DHL|DLL)\w*_ASAP7_75t_R\s+(?:\\\S+|\w+)\s*\()(.*?)(\);)", re.M | re.S)
output_pin = re.compile(r"\.(QN?)\(([^()]*?)\s*\)")
delayed = []


def delay_outputs(module):
    wires = []
    assigns = []

    def reconnect(pin):
        if not pin.group(2).strip():
            return pin.group(0)
        wire = f"clock_to_output_{len(wires)}"
        wires.append(f" wire {wire};\n")
        assigns.append(f" assign #{clock_to_output_ns} {pin.group(2).strip()} = {wire};\n")
        return f".{pin.group(1)}({wire})"

    module = sequential_cell.sub(lambda cell: cell.group(1) + output_pin.sub(reconnect, cell.group(2)) + cell.group(3),
                                 module)
    delayed.append(len(wires))
    header = module.index(");") + 3
    return module[:header] + "".join(wires) + module[header:module.rindex("endmodule")] + "".join(assigns) + "endmodule"


# Map every Vt flavour to the kit's RVT models, which have the same function
os.makedirs(out, exist_ok=True)
mapped = []
for path in netlists:
    target = os.path.join(out, os.path.basename(path))
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", open(path).read())
    text = re.sub(r"^module\b.*?^endmodule", lambda module: delay_outputs(module.group(0)), text, flags=re.M | re.S)
    with open(target, "w") as copy:
        copy.write("`timescale 1ns / 1ps\n" + text)
    mapped.append(target)
print(f"scan: {len(mapped)} netlists with every cell on the kit's RVT models")
if not sum(delayed):
    fail("the netlists hold no flop to delay")
print(f"scan: {sum(delayed)} flop outputs delayed by {clock_to_output_ns} ns after the clock")

# Build the stimulus: a 0011 flush, then a walking one, then a walking zero
longest = max(chain["length"] for chain in chains)
span = longest + 16
cycles = 3 * span
stimulus = []
for cycle in range(cycles):
    if cycle < span:
        value = (cycle // 2) % 2
    elif cycle < 2 * span:
        value = 1 if cycle == span else 0
    else:
        value = 0 if cycle == 2 * span else 1
    stimulus.append(value)
with open(os.path.join(out, "stimulus.mem"), "w") as memory:
    for value in stimulus:
        memory.write(("1" if value else "0") * width + "\n")

# Write the bench: scan and test enabled, every clock on one shift clock, resets released, other inputs low
connections = []
for name, (direction, size) in ports.items():
    if name in ("scan_en", "test_mode") or direction == "input" and name.startswith("rst"):
        connections.append(f"    .{name}(1'b1)")
    elif name == "scan_in":
        connections.append(f"    .{name}(scan_in)")
    elif name == "scan_out":
        connections.append(f"    .{name}(scan_out)")
    elif direction == "input" and name.startswith("clk"):
        connections.append(f"    .{name}(clk)")
    elif direction == "input":
        connections.append(f"    .{name}({size}'d0)")
bench = f"""// Scan shift bench of {args.top}, written by scripts/check_scan_shift.py
`timescale 1ns / 1ps
module wcb_scan_tb;
  reg clk = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  {args.top} dut (
{(","+chr(10)).join(connections)}
  );
  always #5 clk = ~clk;
  initial begin
    $readmemb("{out}/stimulus.mem", stimulus);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
with open(os.path.join(out, "scan_tb.sv"), "w") as bench_file:
    bench_file.write(bench)

# Compile and run under Icarus
image = os.path.join(out, "scan.vvp")
print(f"scan: compiling {args.top} with {len(cell_models)} kit model files")
try:
    build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "wcb_scan_tb",
                            os.path.join(out, "scan_tb.sv")] + mapped + cell_models + sram_models,
                           capture_output=True, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"iverilog did not run: {error}")
with open(os.path.join(out, "compile.log"), "w") as log:
    log.write(build.stdout + build.stderr)
if build.returncode != 0:
    fail(f"iverilog stopped with code {build.returncode}, see {out}/compile.log")
print(f"scan: shifting {cycles} cycles with test_mode and scan_en high")
try:
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"vvp did not finish: {error}")
with open(os.path.join(out, "run.log"), "w") as log:
    log.write(run.stdout + run.stderr)
samples = {}
for line in run.stdout.splitlines():
    match = re.match(r"OUT (\d+) ([01xzXZ]+)$", line)
    if match:
        samples[int(match.group(1))] = match.group(2).lower()[::-1]
if run.returncode != 0 or "SHIFT DONE" not in run.stdout or len(samples) != cycles:
    fail(f"the shift run did not finish ({len(samples)} of {cycles} cycles), see {out}/run.log")


def observed(bit, inverting, delay):
    # Cycles at which scan_out differs from scan_in delayed and inverted as given
    return [cycle for cycle in range(delay, cycles)
            if samples[cycle][bit] != str(stimulus[cycle - delay] ^ inverting)]


# Compare each scan_out with its scan_in delayed by the chain's length
misses = 0
for chain in sorted(chains, key=lambda item: item["bit"]):
    bit, length, inverting = chain["bit"], chain["length"], chain["inverting"]
    label = f"{chain['name']} on bit {bit}: {length} flops, {'inverting' if inverting else 'not inverting'}"
    wrong = observed(bit, inverting, length)
    if not wrong:
        print(f"scan: ok   {label}")
        continue
    misses += 1
    found = [(delay, flip) for delay in range(1, 2 * span) for flip in (0, 1) if not observed(bit, flip, delay)]
    seen = ", ".join(f"{delay} flops {'inverting' if flip else 'not inverting'}" for delay, flip in found) \
        or "no length and polarity"
    print(f"scan: MISS {label}; {len(wrong)} wrong cycles from cycle {wrong[0]} "
          f"(read {samples[wrong[0]][bit]}); the shift matches {seen}")

if misses:
    fail(f"{misses} of {len(chains)} chains do not shift as the chain map says")
print(f"scan: PASS {len(chains)} chains, longest {longest} flops")
