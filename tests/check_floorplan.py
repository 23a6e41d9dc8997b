#!/usr/bin/env python3
import bisect
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGETS = {
    "psc_tile": {"utilization": 0.53, "tolerance": 0.01, "aspect": (2.6, 3.4), "layers": ("M2", "M6"),
                 "supply_layer": "M6", "chains": 4, "first_port": 0},
    "psc_cluster": {"layers": ("M2", "M7"), "supply_layer": "M9", "chains": 4, "first_port": 32,
                    "max_channel": 12.0},
}
TAP_DISTANCE = 30.0
MAX_CHAIN = 4000
EDGE_TOLERANCE = 0.25
STAGES = ("3_place", "4_cts", "5_route", "6_final")
ROUTED = ("5_route", "6_final")


class CheckFailed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


def figure(plan, key):
    require(key in plan, f"plan has no figure '{key}'")
    return plan[key]


def flow_setting(design, name, default=None):
    path = os.path.join(ROOT, "flow", design, "config.mk")
    require(os.path.exists(path), f"{path} is missing")
    with open(path) as config:
        for line in config:
            match = re.match(rf"\s*export\s+{name}\s*\??=\s*(.*)$", line)
            if match:
                return match.group(1).strip()
    if default is not None:
        return default
    raise CheckFailed(f"{name} is not set in {path}")


def run(design, odb_path, plan_path, stage):
    import odb

    targets = TARGETS[design]
    with open(plan_path) as handle:
        plan = json.load(handle)
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    require(db.getChip() is not None, f"{odb_path} holds no design")
    block = db.getChip().getBlock()
    require(block.getName() == design, f"{odb_path} holds {block.getName()}, not {design}")
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    results = []

    def passed(name, text):
        results.append(f"pass  {name}: {text}")

    # outline
    die = block.getDieArea()
    core = block.getCoreArea()
    die_box = [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())]
    planned_width = figure(plan, "die")[2] if design == "psc_tile" else figure(plan, "width")
    require(abs(die_box[2] - planned_width) < 0.01, f"die width {die_box[2]} differs from the plan's {planned_width}")
    passed("outline", f"die {die_box[2]:.3f} x {die_box[3]:.3f} um")

    # routing layers
    low, high = targets["layers"]
    require(flow_setting(design, "MIN_ROUTING_LAYER") == low, f"MIN_ROUTING_LAYER is not {low}")
    require(flow_setting(design, "MAX_ROUTING_LAYER") == high, f"MAX_ROUTING_LAYER is not {high}")
    supply_layers = set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
    require(supply_layers == {targets["supply_layer"]},
            f"supply pins on {sorted(supply_layers) or 'no layer'}, expected {targets['supply_layer']}")
    passed("layers", f"signals {low} to {high}, supply pins on {targets['supply_layer']}")

    # macros
    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    planned = figure(plan, "macros")
    require(len(planned) == len(macros), f"{len(macros)} macros in the database, {len(planned)} planned")
    for place in planned:
        inst = macros.get(place["name"])
        require(inst is not None, f"macro {place['name']} is missing")
        require(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{place['name']} is not fixed")
        orientation = inst.getOrient()
        require(orientation == place["orientation"], f"{place['name']} is {orientation}, planned {place['orientation']}")
        box = inst.getBBox()
        require(abs(um(box.xMin()) - place["x"]) < 0.01 and abs(um(box.yMin()) - place["y"]) < 0.01,
                f"{place['name']} at ({um(box.xMin())}, {um(box.yMin())}), planned ({place['x']}, {place['y']})")
    boxes = [inst.getBBox() for inst in macros.values()]
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            require(not overlap, "two macros overlap")
    passed("macros", f"{len(macros)} placed as planned, fixed, no overlap")

    # pins
    pins = figure(plan, "pins")
    moved_pins = []
    for pin in pins:
        term = block.findBTerm(pin["name"])
        require(term is not None, f"port {pin['name']} is missing")
        found, x, y = term.getFirstPinLocation()
        require(found, f"port {pin['name']} is not placed")
        # a pin is judged by its outer end, since the tile's pins reach inwards past the pin-access margin
        box = term.getBBox()
        x, y = um(box.xMax()), um(box.yMax())
        if pin["side"] == "east":
            require(abs(x - die_box[2]) < EDGE_TOLERANCE, f"{pin['name']} at x {x}, not on the east edge")
        elif pin["side"] == "notch":
            require(abs(x - figure(plan, "notch")[0]) < EDGE_TOLERANCE and y < figure(plan, "notch")[3],
                    f"{pin['name']} at ({x}, {y}), not on the notch's east-facing edge")
        elif pin["side"] == "north":
            require(abs(y - die_box[3]) < EDGE_TOLERANCE, f"{pin['name']} at y {y}, not on the north edge")
        elif pin["side"] == "notch_south":
            # the late change's edge (flow/eco_plan.py): the pin stands on the notch's south-facing edge, within
            # span_um of the inner corner, and is judged by its lower end, which lies on the edge
            notch = figure(plan, "notch")
            low_x, low_y = um(box.xMin()), um(box.yMin())
            require(abs(low_y - notch[3]) < EDGE_TOLERANCE and low_x > notch[0] - EDGE_TOLERANCE
                    and x - notch[0] <= pin["span_um"] + EDGE_TOLERANCE,
                    f"{pin['name']} at ({low_x}, {low_y}), not on the notch's south-facing edge within "
                    f"{pin['span_um']} um of the inner corner at x {notch[0]}")
            moved_pins.append((low_x, pin["order"], pin["name"]))
        else:
            require(False, f"{pin['name']} has an unknown side {pin['side']}")
    # the moved ports keep their base order along the new edge, from the inner corner outwards
    by_position = [name for _, _, name in sorted(moved_pins)]
    by_order = [name for _, _, name in sorted(moved_pins, key=lambda entry: entry[1])]
    require(by_position == by_order, "the ports on the notch's south-facing edge are not in their base order: "
            + ", ".join(f"{a} where {b}" for a, b in zip(by_position, by_order) if a != b)[:300])
    signal_ports = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    require(len(signal_ports) == len(pins), f"{len(signal_ports)} signal ports, {len(pins)} planned")
    passed("pins", f"{len(pins)} ports on their planned edges")

    # area
    cell_area = tap_area = macro_area = 0.0
    taps_by_row = {}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
            continue
        require(inst.isPlaced(), f"{inst.getName()} is not placed")
        box = inst.getBBox()
        if master.getType() == "CORE_WELLTAP":
            tap_area += area
            taps_by_row.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) // 2)
        elif not master.isFiller():
            cell_area += area
            cells.append(((box.xMin() + box.xMax()) // 2, box.yMin()))
    if design == "psc_tile":
        core_area = um(core.dx()) * um(core.dy())
        actual = (cell_area + tap_area + macro_area) / core_area
        planned_cells = figure(plan, "planned_cell_area_um2")
        planned_taps = figure(plan, "tap_area_um2")
        planned_util = (planned_cells + planned_taps + macro_area) / core_area
        target = targets["utilization"]
        tolerance = targets["tolerance"]
        require(abs(planned_util - target) <= tolerance,
                f"planned utilization {planned_util:.3f} is outside {target} +- {tolerance}")
        if stage in ROUTED:
            require(abs(actual - target) <= tolerance,
                    f"utilization {actual:.3f} at {stage} is outside {target} +- {tolerance}")
        else:
            require(actual <= target + tolerance, f"utilization {actual:.3f} already exceeds {target + tolerance}")
        aspect = um(core.dx()) / um(core.dy())
        require(targets["aspect"][0] <= aspect <= targets["aspect"][1], f"aspect ratio {aspect:.2f}")
        passed("utilization", f"planned {planned_util:.3f} at the final stage, {actual:.3f} in this {stage} database, "
               f"aspect {aspect:.2f}")
    else:
        widths = channel_widths(block, figure(plan, "top_slot"), dbu)
        widest = max(widths, key=lambda item: item[1])
        require(widest[1] <= targets["max_channel"],
                f"the channel {widest[0]} is {widest[1]:.3f} um wide, over {targets['max_channel']} um")
        spine = [width for name, width in widths if name.startswith("west of")]
        slots = [width for name, width in widths if name.startswith("below")]
        passed("channels", f"{len(widths)} channels measured, slots {min(slots):.3f} to {max(slots):.3f} um apart, "
               f"spine {min(spine):.3f} to {max(spine):.3f} um")

    # keep-outs
    if design == "psc_tile":
        soft = [b for b in block.getBlockages() if b.isSoft()]
        require(len(soft) >= len(macros), f"{len(soft)} soft blockages for {len(macros)} SRAM pin channels")
        for inst in macros.values():
            box = inst.getBBox()
            touching = [b for b in soft if b.getBBox().xMax() == box.xMin() and b.getBBox().yMin() <= box.yMin()]
            require(touching, f"{inst.getName()} has no keep-out on its pin edge")
            require(box.yMin() == core.yMin(), f"{inst.getName()} is not flush with the south core edge")
        passed("keep-outs", "every SRAM pin edge has its channel, every SRAM sits on the core edge")
    else:
        notch = [int(round(v * dbu)) for v in figure(plan, "notch")]
        inside = lambda box: box.xMax() > notch[0] and box.yMin() < notch[3]
        require(not any(inside(inst.getBBox()) for inst in block.getInsts()), "an instance lies in the notch")
        require(not any(inside(row.getBBox()) for row in block.getRows()), "a row lies in the notch")
        for net in block.getNets():
            for special in net.getSWires():
                for wire in special.getWires():
                    require(not (wire.xMax() > notch[0] and wire.yMin() < notch[3]),
                            f"supply metal of {net.getName()} lies in the notch")
        wired = 0
        for net in block.getNets():
            wire = net.getWire()
            if wire is None:
                continue
            wired += 1
            # the wire's own bounding box is not readable from Python, so every segment is decoded
            for box in wire_boxes(odb, wire):
                require(not inside(box), f"a wire of {net.getName()} lies in the notch at "
                        f"({um(box.xMin())}, {um(box.yMin())})")
        for fill in block.getFills():
            require(not inside(fill.getRect()), "metal fill lies in the notch")
        if stage in ROUTED:
            require(wired > 0, f"{stage} holds no routed wire")
        passed("keep-outs", f"no cell, row, supply metal or wire of {wired} routed nets in the notch")

        # channels between tiles
        # soft blockages leave room for repair buffers, and fill and decap cells go wherever rows are free, so only
        # other cells count
        boxes = [[int(round(v * dbu)) for v in box] for box in figure(plan, "blocked_channels")]
        blockages = {(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
                     for b in block.getBlockages() if b.isSoft()}
        for box in boxes:
            require(tuple(box) in blockages, f"no soft blockage over the channel {box}")
        intruders = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP" \
                    or re.match(r"^(BUF|INV|HB)", master.getName()):
                continue
            cell = inst.getBBox()
            for box in boxes:
                if cell.xMin() < box[2] and box[0] < cell.xMax() and cell.yMin() < box[3] and box[1] < cell.yMax():
                    intruders += 1
        require(intruders == 0, f"{intruders} logic cells lie in the channels between tiles")
        passed("channels", f"{len(boxes)} channels between tiles hold no logic")

    # taps
    rows = sorted(taps_by_row)
    for row in taps_by_row:
        taps_by_row[row].sort()
    far = 0
    for x, y in cells:
        index = bisect.bisect_left(rows, y)
        best = None
        for neighbour in rows[max(index - 1, 0):index + 2]:
            line = taps_by_row[neighbour]
            position = bisect.bisect_left(line, x)
            for tap in line[max(position - 1, 0):position + 1]:
                distance = abs(tap - x)
                best = distance if best is None else min(best, distance)
        if best is None or um(best) > TAP_DISTANCE:
            far += 1
    require(far == 0, f"{far} cells lie more than {TAP_DISTANCE} um from a tap")
    passed("taps", f"{len(cells)} cells within {TAP_DISTANCE} um of a tap")

    # scan chains
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    require(not plain_flops, f"{len(plain_flops)} flops were not swapped, for example {plain_flops[:3]}")
    stitched = [inst for inst in scan_flops.values() if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        passed("scan", f"{len(scan_flops)} scan flops, chains not stitched yet")
    else:
        first_stages = synchronizer_first_stages(block, flow_setting(design, "SCAN_ASYNC_PORTS", "").split())
        covered = 0
        for chain in range(targets["chains"]):
            index = targets["first_port"] + chain
            scan_in = block.findBTerm(f"scan_in[{index}]")
            scan_out = block.findBTerm(f"scan_out[{index}]")
            require(scan_in is not None and scan_out is not None, f"scan ports of chain {index} are missing")
            net = scan_in.getNet()
            length = 0
            last = None
            while True:
                require(net is not None, f"chain {index} is broken after {length} flops")
                loads, ports = downstream(net)
                if not loads:
                    break
                require(len(loads) == 1, f"chain {index} forks after {length} flops")
                last = loads[0].getInst()
                length += 1
                require(length <= MAX_CHAIN, f"chain {index} is longer than {MAX_CHAIN}")
                net = last.findITerm("QN").getNet()
            require(length > 0 and scan_out.getName() in [port.getName() for port in ports],
                    f"chain {index} does not reach scan_out[{index}]")
            require(last.getName() not in first_stages, f"chain {index} ends on synchronizer stage {last.getName()}")
            covered += length
        require(covered == len(scan_flops), f"chains hold {covered} of {len(scan_flops)} scan flops")
        passed("scan", f"{targets['chains']} chains hold all {covered} scan flops")

    for line in results:
        print(line)


def channel_widths(block, top_slot, dbu):
    # gaps between the tile copies of each column and across the spine; the top slot stands in the west column
    tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "psc_tile"]
    require(len(tiles) == 8, f"{len(tiles)} tile copies in the database, expected 8")
    slot = [int(round(value * dbu)) for value in top_slot]
    middle = (min(box.xMin() for box in tiles) + max(box.xMax() for box in tiles)) / 2
    west = sorted([box for box in tiles if box.xMax() <= middle], key=lambda box: box.yMin())
    east = sorted([box for box in tiles if box.xMin() >= middle], key=lambda box: box.yMin())
    require(len(west) == 5 and len(east) == 3, f"{len(west)} tiles in the west column and {len(east)} in the east")
    column = sorted([(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in west] + [tuple(slot)],
                    key=lambda box: box[1])
    widths = []
    for lower, upper in zip(column, column[1:]):
        gap = (upper[1] - lower[3]) / dbu
        require(gap > 0, f"slots at y {lower[1] / dbu} and {upper[1] / dbu} overlap")
        widths.append((f"below the west slot at y {upper[1] / dbu:.3f}", gap))
    for lower, upper in zip(east, east[1:]):
        gap = (upper.yMin() - lower.yMax()) / dbu
        require(gap > 0, f"east tiles at y {lower.yMin() / dbu} and {upper.yMin() / dbu} overlap")
        widths.append((f"below the east tile at y {upper.yMin() / dbu:.3f}", gap))
    west_edge = max(box[2] for box in column)
    for box in east:
        facing = [other for other in column if other[1] < box.yMax() and box.yMin() < other[3]]
        require(facing, f"no west slot faces the east tile at y {box.yMin() / dbu}")
        widths.append((f"west of the east tile at y {box.yMin() / dbu:.3f}", (box.xMin() - west_edge) / dbu))
    return widths


def wire_boxes(odb, wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            shapes.append(shape.shape.getBox())
    require(shapes or wire.length() == 0, f"the wire of {wire.getNet().getName()} could not be decoded")
    return shapes


def downstream(net):
    # scan inputs and ports that a net reaches through buffers, inverters and the lockup latches that the stitching
    # puts where a chain changes clock branch (D to Q)
    loads, ports, nets = [], [], [net]
    while nets:
        net = nets.pop()
        ports.extend(net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                loads.append(iterm)
            elif re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) or \
                    (re.match(r"^DLL", inst.getMaster().getName()) and iterm.getMTerm().getName() == "D"):
                nets.extend(output.getNet() for output in inst.getITerms()
                            if output.isOutputSignal() and output.getNet() is not None)
    return loads, ports


def synchronizer_first_stages(block, async_ports):
    found = set()
    nets = []
    for name in async_ports:
        port = block.findBTerm(name)
        require(port is not None, f"asynchronous port {name} is missing")
        if port.getNet() is not None:
            nets.append(port.getNet())
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if name.startswith("SDFH") and iterm.getMTerm().getName() == "D":
                found.add(inst.getName())
            elif re.match(r"^(BUF|INV|HB)", name):
                nets.extend(output.getNet() for output in inst.getITerms()
                            if output.isOutputSignal() and output.getNet() is not None)
    return found


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in TARGETS:
        print(f"usage: {sys.argv[0]} psc_tile|psc_cluster ODB PLAN_JSON [STAGE]", file=sys.stderr)
        return 1
    design, odb_path, plan_path = sys.argv[1:4]
    stage = sys.argv[4] if len(sys.argv) == 5 else os.path.basename(odb_path).removesuffix(".odb")
    if stage not in STAGES:
        print(f"FAIL  stage {stage} is not one of {', '.join(STAGES)}", file=sys.stderr)
        return 1
    for path in (odb_path, plan_path):
        if not os.path.exists(path):
            print(f"FAIL  {path} is missing", file=sys.stderr)
            return 1
    try:
        import odb  # noqa: F401
    except ImportError:
        # odb is only importable inside OpenROAD, so the checks run in a child process there
        try:
            child = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]],
                                   capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  openroad could not run: {error}", file=sys.stderr)
            return 1
        output = [line for line in child.stdout.splitlines() if line.startswith(("pass", "FAIL"))]
        print("\n".join(output))
        if child.returncode != 0 or not output or any(line.startswith("FAIL") for line in output):
            if not output:
                print(child.stdout[-2000:] + child.stderr[-2000:], file=sys.stderr)
            print("check_floorplan: FAIL")
            return 1
        print("check_floorplan: PASS")
        return 0
    try:
        run(design, odb_path, plan_path, stage)
    except CheckFailed as error:
        print(f"FAIL  {error}")
        return 1
    except Exception as error:
        print(f"FAIL  the check could not run: {error!r}")
        return 1
    return 0


sys.exit(main())
