import re
import sys
from collections import Counter

from openroad import Design, Tech

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
LATCH = re.compile(r"^DLL")

database = sys.argv[1]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"scan_hops FAIL {database}: {message}")
    sys.exit(1)


def pin_location(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return x, y


def port_location(bterm):
    found, x, y = bterm.getFirstPinLocation()
    if not found:
        fail(f"port {bterm.getName()} has no pin")
    return x, y


# clock branch of a register: the clock gate or port that reaches its clock pin through buffers alone
branch_of_net = {}


def branch(inst):
    net = inst.findITerm("CLK").getNet()
    seen = []
    while net is not None and net.getName() not in branch_of_net:
        seen.append(net)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if drivers:
            source = drivers[0].getInst()
            name = source.getMaster().getName()
            if name.startswith("ICG"):
                result = source.getName()
                break
            if not BUFFER.match(name):
                fail(f"the clock of {inst.getName()} comes from {source.getName()} ({name})")
            net = source.findITerm("A").getNet()
            continue
        ports = list(net.getBTerms())
        if not ports:
            fail(f"the clock net {net.getName()} of {inst.getName()} has no driver")
        result = "port " + ports[0].getName()
        break
    else:
        result = branch_of_net[net.getName()] if net is not None else None
    if result is None:
        fail(f"{inst.getName()} has an unconnected clock pin")
    for visited in seen:
        branch_of_net[visited.getName()] = result
    return result


def next_stops(net):
    """Chain elements reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    while frontier:
        net, depth = frontier.pop()
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(("port", bterm, depth))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                if pin.startswith("scan_in"):
                    found.append(("block", iterm, depth))
            elif SCAN_FLOP.match(master.getName()) and pin == "SI":
                found.append(("flop", iterm, depth))
            elif LATCH.match(master.getName()) and pin == "D":
                found.append(("latch", iterm, depth))
            elif BUFFER.match(master.getName()) and pin == "A":
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    frontier.append((output, depth + 1))
    return found


hops = []
crossings = 0
latches = 0
latched_crossings = 0
bad = []
chains = 0
own_flops = 0
buffers = 0
index = 0
while block.findBTerm(f"scan_in[{index}]") is not None:
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet()
    if net is None:
        fail(f"scan_in[{index}] is unconnected")
    position = port_location(port)
    name = port.getName()
    last_branch = None
    latch_branch = None
    through_block = False
    length = 0
    chain_buffers = 0
    chain_hops = []
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            fail(f"chain {index} after position {length} reaches {len(stops)} elements")
        kind, item, depth = stops[0]
        chain_buffers += depth
        if kind == "port":
            if item.getName() != f"scan_out[{index}]":
                fail(f"chain {index} ends on {item.getName()}")
            chain_hops.append((position, port_location(item), name, item.getName()))
            break
        if kind == "block":
            through_block = True
            output = item.getInst().findITerm(item.getMTerm().getName().replace("scan_in", "scan_out"))
            if output is None or output.getNet() is None:
                fail(f"chain {index}: {item.getInst().getName()} has no matching scan output")
            chain_hops.append((position, pin_location(item), name, item.getInst().getName()))
            position = pin_location(output)
            name = item.getInst().getName()
            net = output.getNet()
            continue
        inst = item.getInst()
        chain_hops.append((position, pin_location(item), name, inst.getName()))
        name = inst.getName()
        here = branch(inst)
        if kind == "latch":
            latches += 1
            if last_branch is not None and here != last_branch:
                bad.append(f"lockup latch {inst.getName()} is clocked by {here}, its source by {last_branch}")
            latch_branch = here
            output = inst.findITerm("Q")
        else:
            length += 1
            if last_branch is not None and here != last_branch:
                crossings += 1
                if latch_branch is None:
                    bad.append(f"chain {index} crosses from {last_branch} to {here} at {inst.getName()} "
                               "without a lockup latch")
                else:
                    latched_crossings += 1
            last_branch = here
            latch_branch = None
            output = inst.findITerm("QN")
        position = pin_location(output)
        net = output.getNet()
        if net is None:
            fail(f"chain {index}: {inst.getName()} drives nothing")
        if length > 100000:
            fail(f"chain {index} does not end")
    chains += 1
    if not through_block:
        own_flops += length
        buffers += chain_buffers
        for start, end, source, target in chain_hops:
            hops.append((abs(start[0] - end[0]) / dbu + abs(start[1] - end[1]) / dbu, index, source, target))
    index += 1

if not chains:
    fail("no scan_in ports")
flop_count = sum(1 for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
if own_flops != flop_count:
    fail(f"{own_flops} flops on the own chains, {flop_count} in the block")

hops.sort()
longest = hops[-int(sys.argv[2]):] if len(sys.argv) > 2 else []
hops = [hop for hop, _, _, _ in hops]
count = len(hops)


def quantile(share):
    return hops[min(count - 1, int(share * count))]


print(f"scan_hops {block.getName()}: {chains} chains, {own_flops} own flops, {latches} lockup latches, "
      f"{crossings} branch crossings, {latched_crossings} of them latched, {buffers} buffers and inverters")
print(f"hops {count}: median {quantile(0.5):.1f} um, 90% {quantile(0.9):.1f} um, 99% {quantile(0.99):.1f} um, "
      f"longest {hops[-1]:.1f} um, total {sum(hops):.0f} um")
bins = [5, 10, 20, 50, 100, 200]
counts = Counter()
for hop in hops:
    counts[next((limit for limit in bins if hop <= limit), "over")] += 1
print("hop lengths: " + ", ".join(f"up to {limit} um {counts[limit]}" for limit in bins)
      + f", over {bins[-1]} um {counts['over']}")
for hop, index, source, target in reversed(longest):
    print(f"chain {index}: {hop:.1f} um from {source} to {target}")
for line in bad[:10]:
    print(line)
if bad:
    print(f"scan_hops FAIL {block.getName()}: {len(bad)} branch crossings without a lockup latch or with a wrong one")
    sys.exit(1)
print(f"scan_hops PASS {block.getName()}")
