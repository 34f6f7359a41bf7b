# Scan swap and stitch
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
chain_limit = int(os.environ["CHAIN_LIMIT"])
tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def driver_of(net):
    # The port or the output pin that drives a net
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_flop(inst):
    return re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None


def through_buffers(net):
    # Follow a net back through buffers and inverters to the first other driver
    driver = driver_of(net)
    while isinstance(driver, odb.dbITerm):
        name = driver.getInst().getMaster().getName()
        if not re.match(r"(BUF|INV|CKINV|HB)\w*_ASAP7", name):
            break
        driver = driver_of(driver.getInst().findITerm("A").getNet())
    return driver


def clock_root(inst):
    # Trace a flop's clock through gates and buffers back to a port
    driver = driver_of(inst.findITerm("CLK").getNet())
    while isinstance(driver, odb.dbITerm):
        gate = driver.getInst()
        if gate.getMaster().getName().startswith("ICG"):
            driver = driver_of(gate.findITerm("CLK").getNet())
        elif gate.findITerm("A") is not None:
            driver = driver_of(gate.findITerm("A").getNet())
        else:
            return "?" + gate.getName()
    return driver.getName() if driver is not None else "?"


def remove_dead(net):
    # Remove the buffers and tie cells that drove a net which now has no load
    if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    driver = driver_of(net)
    odb.dbNet_destroy(net)
    if driver is None:
        return
    inst = driver.getInst()
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
    odb.dbInst_destroy(inst)
    for input_net in inputs:
        remove_dead(input_net)


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def net_of(iterm):
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, f"scan_{iterm.getInst().getName()}_{iterm.getMTerm().getName()}")
        iterm.connect(net)
    return iterm.getNet()


def port_net(bterm):
    if bterm.getNet() is None:
        net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(net)
    return bterm.getNet()


# Swap every DFFHQN for the SDFH of the same drive and Vt, keeping its name and place
swapped = []
kept = []
for inst in list(block.getInsts()):
    master = inst.getMaster()
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
    if not match:
        if is_flop(inst):
            kept.append(inst)
        continue
    scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    name = inst.getName()
    scan_inst = odb.dbInst_create(block, scan_master, name + "_scan")
    for pin in ("CLK", "D", "QN"):
        net = inst.findITerm(pin).getNet()
        if net is not None:
            scan_inst.findITerm(pin).connect(net)
    location = inst.getLocation()
    scan_inst.setOrient(inst.getOrient())
    scan_inst.setLocation(location[0], location[1])
    scan_inst.setPlacementStatus(inst.getPlacementStatus())
    # A flop in a placement region (the top's host control) keeps it
    group = inst.getGroup()
    if group is not None:
        group.addInst(scan_inst)
    odb.dbInst_destroy(inst)
    scan_inst.rename(name)
    swapped.append(scan_inst)
print(f"scan: {len(swapped)} flops swapped to SDFH, {len(kept)} other sequential cells left out")
for inst in kept:
    print(f"scan:   left out {inst.getName()} ({inst.getMaster().getName()})")

# Sort the scan flops by clock domain
domains = {}
for inst in swapped:
    domains.setdefault(clock_root(inst), []).append(inst)
for root, flops in sorted(domains.items()):
    print(f"scan: domain {root}: {len(flops)} flops")
unknown = [root for root in domains if root.startswith("?")]
if unknown:
    sys.exit(f"scan: clocks that reach no port: {unknown}")

# A first synchronizer stage takes its D from a flop of another domain, or from a reset pin, which
# the other domain's running flag samples
domain_of = {inst.getName(): root for root, flops in domains.items() for inst in flops}
first_stages = set()
for inst in swapped:
    source = through_buffers(inst.findITerm("D").getNet())
    if isinstance(source, odb.dbBTerm) and source.getName().startswith("rst_"):
        first_stages.add(inst.getName())
    elif isinstance(source, odb.dbITerm) and is_flop(source.getInst()):
        source_root = domain_of.get(source.getInst().getName(), clock_root(source.getInst()))
        if source_root != domain_of[inst.getName()]:
            first_stages.add(inst.getName())
print(f"scan: {len(first_stages)} first synchronizer stages")

# Take the scan ports that the netlist leaves free: inputs without loads, outputs tied off
scan_in = {}
scan_out = {}
for bterm in block.getBTerms():
    base, index = re.match(r"(\w+?)(?:\[(\d+)\])?$", bterm.getName()).groups()
    index = int(index or 0)
    net = bterm.getNet()
    if base == "scan_in" and (net is None or not net.getITerms()):
        scan_in[index] = bterm
    if base == "scan_out":
        driver = through_buffers(net)
        if driver is None or driver.getInst().getMaster().getName().startswith("TIE"):
            scan_out[index] = bterm
chain_ports = sorted(set(scan_in) & set(scan_out))
if not chain_ports or set(scan_in) != set(scan_out):
    sys.exit(f"scan: free scan_in bits {sorted(scan_in)} and scan_out bits {sorted(scan_out)} differ")
print(f"scan: {len(chain_ports)} chains on scan_in/scan_out bits {chain_ports[0]} to {chain_ports[-1]}")

def pin_center(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distance(inst, point):
    x, y = center(inst)
    return math.hypot(x - point[0], y - point[1])


# Share the chains among the domains by size, at least one each
total = len(swapped)
shares = {root: max(1, round(len(chain_ports) * len(flops) / total)) for root, flops in domains.items()}
while sum(shares.values()) > len(chain_ports):
    shares[max(shares, key=lambda root: shares[root])] -= 1
while sum(shares.values()) < len(chain_ports):
    shares[max(shares, key=lambda root: len(domains[root]) / shares[root])] += 1

scan_enable = port_net(block.findBTerm("scan_en"))
die_height = block.getDieArea().dy() / dbu
chains = []

# Give a domain the ports that the level's constraints time against its clock, as in clk_fab=73
free_ports = list(chain_ports)
domain_ports = {}
for assignment in os.environ.get("SCAN_PORTS", "").split():
    root, bits = assignment.split("=")
    bits = sorted(int(bit) for bit in bits.split(","))
    if root not in domains or len(bits) != shares[root] or not set(bits) <= set(free_ports):
        sys.exit(f"scan: SCAN_PORTS gives {root} the bits {bits}, but it needs {shares.get(root)} free chain ports")
    domain_ports[root] = bits
    free_ports = [index for index in free_ports if index not in bits]
    print(f"scan: domain {root} takes chain ports {bits}")

# Give each other domain, the smallest first, the ports nearest its flops
for root in sorted((root for root in domains if root not in domain_ports), key=lambda root: len(domains[root])):
    middle_x = sum(center(inst)[0] for inst in domains[root]) / len(domains[root])
    middle_y = sum(center(inst)[1] for inst in domains[root]) / len(domains[root])
    free_ports.sort(key=lambda index: math.hypot(pin_center(scan_in[index])[0] - middle_x,
                                                 pin_center(scan_in[index])[1] - middle_y))
    domain_ports[root] = sorted(free_ports[:shares[root]])
    free_ports = free_ports[shares[root]:]

for root in sorted(domains):
    count = shares[root]
    ports = domain_ports[root]
    flops = domains[root]
    lengths = [len(flops) // count + (1 if number < len(flops) % count else 0) for number in range(count)]
    if max(lengths) > chain_limit:
        sys.exit(f"scan: domain {root} needs chains of {max(lengths)} flops, over {chain_limit}")

    # Cut the domain into one piece a chain, each reaching out from its ports. Ports spread along
    # an edge get bands across the die at their own height. Ports gathered in one place get
    # wedges around it, so that no chain starts or ends far from its pins.
    heights = [pin_center(scan_in[index])[1] for index in ports]
    if count > 1 and max(heights) - min(heights) > die_height / 2:
        def sweep(inst):
            return center(inst)[1]
        ports.sort(key=lambda index: pin_center(scan_in[index])[1])
    else:
        hub_x = sum(pin_center(scan_in[index])[0] for index in ports) / count
        hub_y = sum(heights) / count

        def sweep(inst):
            x, y = center(inst)
            return math.atan2(y - hub_y, x - hub_x) % (2 * math.pi)
    flops = sorted(flops, key=sweep)
    start = 0
    for length, index in zip(lengths, ports):
        piece = flops[start:start + length]
        start += length

        # Run out along the half of the piece nearer the scan_in pin and back along the other half
        entry = pin_center(scan_in[index])
        outlet = pin_center(scan_out[index])
        middle = sorted(sweep(inst) for inst in piece)[len(piece) // 2]
        lower = [inst for inst in piece if sweep(inst) < middle]
        upper = [inst for inst in piece if sweep(inst) >= middle]
        if sum(distance(inst, entry) for inst in upper) * len(lower) < \
                sum(distance(inst, entry) for inst in lower) * len(upper):
            lower, upper = upper, lower
        order = sorted(lower, key=lambda inst: distance(inst, entry)) + \
            sorted(upper, key=lambda inst: -distance(inst, outlet))

        # Never end a chain on a first synchronizer stage
        if order[-1].getName() in first_stages:
            for position in range(len(order) - 2, -1, -1):
                if order[position].getName() not in first_stages:
                    order[position], order[-1] = order[-1], order[position]
                    break
        chains.append((index, root, order))

# Move each chain's ends onto the free flops of its domain nearest its two pins. At the top every
# flop stands a bank's width from the east edge, and an end taken from the chain's own piece could
# lie 100 um further still and miss the 355 ps port budget. The flop that an end gives up goes
# where it lengthens another chain least, so every chain keeps its length.
ends = {order[0].getName() for _, _, order in chains} | {order[-1].getName() for _, _, order in chains}
holder = {inst.getName(): order for _, _, order in chains for inst in order}


def added_length(order, position, inst):
    before, after, here = center(order[position - 1]), center(order[position]), center(inst)
    return math.dist(before, here) + math.dist(here, after) - math.dist(before, after)


moved = 0
for index, root, order in chains:
    for pin, last in ((pin_center(scan_out[index]), True), (pin_center(scan_in[index]), False)):
        current = order[-1] if last else order[0]
        free = [inst for inst in domains[root] if inst.getName() not in ends
                and not (last and inst.getName() in first_stages)]
        if not free:
            continue
        nearest = min(free, key=lambda inst: distance(inst, pin))
        if distance(nearest, pin) >= distance(current, pin):
            continue
        other = holder[nearest.getName()]
        del other[[inst.getName() for inst in other].index(nearest.getName())]
        if last:
            order[-1] = nearest
        else:
            order[0] = nearest
        position = min(range(1, len(other)), key=lambda position: added_length(other, position, current))
        other.insert(position, current)
        holder[nearest.getName()] = order
        holder[current.getName()] = other
        ends.discard(current.getName())
        ends.add(nearest.getName())
        moved += 1
        print(f"scan: chain {index:2d} {'ends' if last else 'starts'} {distance(nearest, pin):.1f} um "
              f"from its pin, was {distance(current, pin):.1f} um")
print(f"scan: {moved} chain ends moved nearer their pins")

# Stitch each chain: SI from the previous QN, the last QN to scan_out, SE on scan_en
for index, root, order in chains:
    previous = port_net(scan_in[index])
    for inst in order:
        inst.findITerm("SI").connect(previous)
        inst.findITerm("SE").connect(scan_enable)
        previous = net_of(inst.findITerm("QN"))
    old = scan_out[index].getNet()
    scan_out[index].disconnect()
    remove_dead(old)
    scan_out[index].connect(previous)
    print(f"scan: chain {index:2d} {root}: {len(order)} flops, {order[0].getName()} to {order[-1].getName()}")

def netlist_name(inst):
    # The instance name as the netlist spells it, without the database's escapes
    return inst.getName().replace("\\", "")


# Write the chain map. SDFH has only QN, so every stage inverts and a chain of odd length
# returns its scan_in data inverted at scan_out.
with open(os.environ["CHAIN_MAP"], "w") as report:
    report.write(f"# {level} scan chains: every SDFH stage inverts\n")
    report.write("chain level clock length inverting first last\n")
    for index, root, order in chains:
        report.write(f"{index} {level} {root} {len(order)} {'yes' if len(order) % 2 else 'no'} "
                     f"{netlist_name(order[0])} {netlist_name(order[-1])}\n")
with open(os.environ["CHAIN_ORDER"], "w") as report:
    report.write("chain position flop\n")
    for index, root, order in chains:
        for position, inst in enumerate(order):
            report.write(f"{index} {position} {netlist_name(inst)}\n")
print(f"scan: chain map in {os.environ['CHAIN_MAP']}")

design.writeDb(os.environ["OUTPUT"])
