# BIST and chain maps against the netlist
import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("level", help="top module of the netlist")
parser.add_argument("--odb", default=os.environ.get("INPUT"), help="layout database; default $INPUT")
parser.add_argument("--netlist", help="a Verilog netlist read in place of the database")
parser.add_argument("--bist-map", default="doc/bist_map.txt")
parser.add_argument("--chains", help="chain map; default build/LEVEL/scan_chains.txt")
args = parser.parse_args()
chain_map = args.chains or f"build/{args.level}/scan_chains.txt"
misses = []


def check(condition, message):
    print(f"maps: {'ok  ' if condition else 'MISS'} {message}")
    if not condition:
        misses.append(message)


def fail(message):
    print(f"maps: FAIL {message}")
    sys.exit(1)


def plain(name):
    # The name as the netlist means it. The database escapes brackets in a flattened name
    # (a\[3\]), and a Verilog escaped identifier starts with a backslash, so drop every escape.
    return re.sub(r"\\(.)", r"\1", name.strip())


def find_inst(path):
    return block.findInst(path) or block.findInst(re.sub(r"([\[\]])", r"\\\1", plain(path)))


# Read the netlist, from the database or from Verilog on the kit's abstracts
tech = Tech()
design = Design(tech)
if args.netlist:
    for lef in [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["SRAM_LEFS"].split():
        tech.readLef(lef)
    design.readVerilog(args.netlist)
    design.link(args.level)
    source = args.netlist
elif args.odb and os.path.exists(args.odb):
    design.readDb(args.odb)
    source = args.odb
else:
    fail(f"no database of {args.level} (given {args.odb!r})")
block = design.getBlock()
if block is None or block.getName() != args.level:
    fail(f"{source} holds no block {args.level}")
print(f"maps: {args.level} from {source}, {len(block.getInsts())} instances")

# Check each macro of the BIST map that lies in this level
if not os.path.exists(args.bist_map):
    fail(f"no BIST map {args.bist_map}")
rows = []
for line in open(args.bist_map):
    fields = line.split()
    if not fields or fields[0].startswith("#") or fields[0] == "bit":
        continue
    if len(fields) != 4 or not fields[0].isdigit():
        fail(f"{args.bist_map}: unparsed line {line.strip()!r}")
    rows.append((int(fields[0]), fields[1], fields[2], fields[3]))
check(sorted(row[0] for row in rows) == list(range(len(rows))), f"{len(rows)} macros on fail bits 0 to {len(rows) - 1}")
engines = {inst.getName().split(".")[0] for inst in block.getInsts()}
partitions = {}
for bit, master, engine, path in rows:
    partition, _, inner = path.rpartition("/")
    if partition and args.level == "wcb_top":
        # A bank macro lies inside a partition, which the top holds as one instance
        inst = find_inst(partition)
        check(inst is not None and inst.getMaster().getName() == "wcb_bank",
              f"bit {bit}: partition {partition} of {path}")
    elif partition:
        partitions.setdefault(partition, set()).add((master, engine.rpartition("/")[2], inner))
    elif args.level != "wcb_bank":
        inst = find_inst(path)
        check(inst is not None and inst.getMaster().getName() == master, f"bit {bit}: {master} {path}")
        check(engine in engines, f"bit {bit}: engine {engine}")

# Every copy of the partition lists the same macros, which must lie in its netlist
if partitions and args.level != "wcb_top":
    copies = list(partitions.values())
    check(all(copy == copies[0] for copy in copies), f"{len(copies)} partition copies list the same macros")
    for master, engine, path in sorted(copies[0]):
        inst = find_inst(path)
        check(inst is not None and inst.getMaster().getName() == master, f"{master} {path}")
        check(engine in engines, f"engine {engine} of {path}")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_buffer(inst):
    return re.match(r"(BUF|HB)\w*_ASAP7", inst.getMaster().getName()) is not None


def is_inverter(inst):
    return re.match(r"(INV|CKINV)\w*_ASAP7", inst.getMaster().getName()) is not None


def next_stages(net, inverters, seen):
    # Scan inputs and ports reached from a net, through buffers and inverters
    found = []
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append((bterm, inverters))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if is_scan_flop(inst):
            if pin == "SI":
                found.append((inst, inverters))
            continue
        if inst.getName() in seen:
            continue
        if is_buffer(inst) or is_inverter(inst):
            seen.add(inst.getName())
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0].getNet()
            if output is not None:
                found += next_stages(output, inverters + is_inverter(inst), seen)
    return found


# Trace each chain of the map from its scan_in port
if not os.path.exists(chain_map):
    fail(f"no chain map {chain_map}")
for line in open(chain_map):
    fields = line.split()
    if not fields or fields[0].startswith("#") or fields[0] == "chain":
        continue
    if len(fields) != 7 or not fields[0].isdigit() or not fields[3].isdigit():
        fail(f"{chain_map}: unparsed line {line.strip()!r}")
    index, length, inverting = int(fields[0]), int(fields[3]), fields[4]
    first, last = plain(fields[5]), plain(fields[6])
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        check(False, f"chain {index}: scan_in[{index}] is missing or unconnected")
        continue
    flops = []
    inverters = 0
    net = scan_in.getNet()
    ending = None
    while ending is None:
        stages = next_stages(net, inverters, set())
        if len(stages) != 1:
            names = [plain(stage.getName()) for stage, _ in stages]
            after = flops[-1] if flops else f"scan_in[{index}]"
            ending = f"{'forks' if stages else 'stops'} after {after}{': ' + ', '.join(names[:4]) if names else ''}"
            break
        stage, inverters = stages[0]
        if isinstance(stage, odb.dbBTerm):
            ending = stage.getName()
            break
        if plain(stage.getName()) in flops or len(flops) > 10000:
            ending = f"loops at {plain(stage.getName())}"
            break
        flops.append(plain(stage.getName()))
        net = stage.findITerm("QN").getNet() if stage.findITerm("QN") else stage.findITerm("Q").getNet()
        inverters += stage.findITerm("QN") is not None
        if net is None:
            ending = f"stops at the unconnected output of {plain(stage.getName())}"
    if ending != f"scan_out[{index}]":
        check(False, f"chain {index}: {ending}")
        continue
    traced = "yes" if inverters % 2 else "no"
    agrees = len(flops) == length and flops[0] == first and flops[-1] == last and traced == inverting
    check(agrees, f"chain {index}: {len(flops)} flops from {flops[0]} to {flops[-1]}, inverting {traced}" +
          ("" if agrees else f"; the map says {length} from {first} to {last}, inverting {inverting}"))

if misses:
    fail(f"{len(misses)} entries of {args.bist_map} or {chain_map} disagree with the netlist")
print("maps: PASS")
