import json
import math
import os
import sys

import odb

TARGET_UTILIZATION = 0.53
# logic-cell area of the routed tile over that of its synthesis, 8,475.9 against 6,831.8 um2 (run tile_route)
GROWTH = 1.24
ASPECT = 3.0
MARGIN = 2.16
X_GRID = 1.728
Y_GRID = 2.16
ROW_HEIGHT = 0.27
TAP_AREA = 0.0729
TAP_DISTANCE = 25.0
TAPS_PER_SPAN = 0.5
HOLD_BUFFERS_PER_PIN = 5
BUFFER_AREA = 0.0875
CHANNEL_DENSITY = 0.5
CHANNEL_ROUTING = 3.0
PIN_LAYER = "M4"
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
# the pins reach past the pin-access margin, a strip along the pin edge that the tile leaves free on M3 to M5 and its
# abstract leaves open, so that the top can drop vias onto the pins' outer part
PIN_LENGTH = 1.2
PIN_ACCESS_MARGIN = 0.96
PIN_ACCESS_LAYERS = ("M3", "M4", "M5")
PIN_WIDTH = 0.024
PIN_CLEARANCE = 0.072
GENERATOR_RAM = "fakeram7_256x32"
STATE_RAM = "fakeram_256x64"


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def microns(value, dbu):
    return value / dbu


def main():
    synth_odb, plan_dir = sys.argv[1], sys.argv[2]
    os.makedirs(plan_dir, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # cells and macros
    # the buffers that ABC left are not counted, because the flow removes them at the floorplan
    cell_area = 0.0
    buffer_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
        if master.isBlock():
            macros.append(inst)
        elif master.getName().startswith("BUF"):
            buffer_area += area
        else:
            cell_area += area
    generator = sorted((m for m in macros if m.getMaster().getName() == GENERATOR_RAM), key=lambda m: m.getName())
    state = sorted((m for m in macros if m.getMaster().getName() == STATE_RAM), key=lambda m: m.getName())
    if len(generator) != 3 or len(state) != 3 or len(macros) != 6:
        sys.exit(f"expected 3 {GENERATOR_RAM} and 3 {STATE_RAM}, found {[m.getMaster().getName() for m in macros]}")
    macro_area = sum(microns(m.getMaster().getWidth(), dbu) * microns(m.getMaster().getHeight(), dbu) for m in macros)

    # pin channels
    # each SRAM keeps a channel on its pin edge for about five hold buffers an input, at half density
    channels = []
    for inst in generator + state:
        master = inst.getMaster()
        inputs = sum(1 for term in master.getMTerms() if term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL")
        height = microns(master.getHeight(), dbu)
        width = inputs * HOLD_BUFFERS_PER_PIN * BUFFER_AREA / (height * CHANNEL_DENSITY) + CHANNEL_ROUTING
        channels.append(snap_up(width, X_GRID / 4))
    row_length = sum(channels) + sum(microns(m.getMaster().getWidth(), dbu) for m in generator + state)
    macro_height = max(microns(m.getMaster().getHeight(), dbu) for m in macros)

    # core size
    # taps are estimated from the rows of a first guess, then the grid pair closest to the target is taken
    planned_cells = cell_area * GROWTH
    guess = (planned_cells + macro_area) / TARGET_UTILIZATION
    guess_height = math.sqrt(guess / ASPECT)
    # the tap rule alternates its columns from row to row, so a row holds a tap every second span
    taps = (guess_height / ROW_HEIGHT) * (ASPECT * guess_height / TAP_DISTANCE * TAPS_PER_SPAN + 2) * TAP_AREA
    core_target = (planned_cells + macro_area + taps) / TARGET_UTILIZATION
    best = None
    for die_height in [Y_GRID * k for k in range(1, 200)]:
        core_height = die_height - 2 * MARGIN
        if core_height < macro_height + 10 * ROW_HEIGHT:
            continue
        core_width = snap_up(core_target / core_height + 2 * MARGIN, X_GRID) - 2 * MARGIN
        for die_width in (core_width + 2 * MARGIN, core_width + 2 * MARGIN - X_GRID):
            width = die_width - 2 * MARGIN
            if width < row_length + 10:
                continue
            utilization = core_target * TARGET_UTILIZATION / (width * core_height)
            score = abs(utilization - TARGET_UTILIZATION) * 20 + abs(math.log(width / core_height / ASPECT))
            if best is None or score < best[0]:
                best = (score, die_width, die_height)
    _, die_width, die_height = best
    core = (MARGIN, MARGIN, die_width - MARGIN, die_height - MARGIN)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # macros
    # the row sits on the south core edge, so no short rows are left below it, with the generator RAMs to the west
    # and the state RAMs towards the port edge, where the step unit will sit
    placements = []
    x = core[0]
    for inst, channel in zip(generator + state, channels):
        x = snap_up(x + channel, X_GRID / 4)
        width = microns(inst.getMaster().getWidth(), dbu)
        height = microns(inst.getMaster().getHeight(), dbu)
        placements.append({
            "name": inst.getName(),
            "master": inst.getMaster().getName(),
            "x": round(x, 4),
            "y": round(core[1], 4),
            "width": width,
            "height": height,
            "orientation": "R0",
            "channel": [round(x - channel, 4), round(core[1], 4), round(x, 4), round(core[1] + height, 4)],
        })
        x += width

    with open(os.path.join(plan_dir, "macros.tcl"), "w") as out:
        for place in placements:
            out.write(f"place_macro -macro_name {{{place['name']}}} -location {{{place['x']} {place['y']}}} "
                      f"-orientation R0\n")
        out.write("\n# pin channels\n")
        out.write("# a soft blockage keeps the global placer's logic out of each channel, and leaves it to the buffers\n")
        out.write("# that repair and legalization put there later\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set dbu [$block getDbUnitsPerMicron]\n")
        for place in placements:
            x1, y1, x2, y2 = place["channel"]
            out.write(f"set keepout [odb::dbBlockage_create $block [expr {{round({x1} * $dbu)}}] "
                      f"[expr {{round({y1} * $dbu)}}] [expr {{round({x2} * $dbu)}}] [expr {{round({y2} * $dbu)}}]]\n")
            out.write("$keepout setSoft\n")

    # pins
    # every signal port goes on the east edge, which faces the spine, spread evenly and on the M4 tracks
    # every signal port goes on the east edge, which faces the spine, spread evenly and on the M4 tracks.
    # clk sits in the middle, and each chain's scan_in and scan_out pair sits at the middle of its quarter.
    ports = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    by_name = {term.getName(): term for term in ports}
    scan_pairs = []
    for index in range(4):
        pair = [by_name.get(f"scan_in[{index}]"), by_name.get(f"scan_out[{index}]")]
        scan_pairs.append([term for term in pair if term is not None])
    special = {term.getName() for pair in scan_pairs for term in pair} | {"clk"}
    order = {"INPUT": 0, "OUTPUT": 1}
    others = sorted((term for term in ports if term.getName() not in special),
                    key=lambda term: (order.get(term.getIoType(), 2), term.getName()))
    others.insert(len(others) // 2, by_name["clk"])
    for index, pair in reversed(list(enumerate(scan_pairs))):
        position = round((index + 0.5) * len(others) / 4)
        others[position:position] = pair
    ports = others
    usable_low = core[1] + 1.0
    usable_high = core[3] - 1.0
    step = (usable_high - usable_low) / max(len(ports) - 1, 1)
    pins = []
    with open(os.path.join(plan_dir, "pins.tcl"), "w") as out:
        for index, term in enumerate(ports):
            y = usable_low + index * step
            y = snap_down(y - PIN_OFFSET, PIN_PITCH) + PIN_OFFSET
            pins.append({"name": term.getName(), "side": "east", "y": round(y, 4)})
            out.write(f"place_pin -pin_name {{{term.getName()}}} -layer {PIN_LAYER} -location {{{die_width:.3f} {y:.3f}}} "
                      f"-pin_size {{{PIN_LENGTH} {PIN_WIDTH}}} -force_to_die_boundary\n")

    # pin-access margin
    # the strip is blocked on M3 and M5 and between the pins on M4, so that nothing of the tile's own but its pins
    # lies where the abstract leaves the top room
    strip = (die_width - PIN_ACCESS_MARGIN, die_width)
    with open(os.path.join(plan_dir, "macros.tcl"), "a") as out:
        out.write("\n# pin-access margin\n")
        for layer in PIN_ACCESS_LAYERS:
            out.write(f"set layer [[$block getTech] findLayer {layer}]\n")
            if layer == PIN_LAYER:
                edges = [0.0] + [edge for pin in pins for edge in (pin["y"] - PIN_WIDTH / 2 - PIN_CLEARANCE,
                                                                   pin["y"] + PIN_WIDTH / 2 + PIN_CLEARANCE)]
                edges.append(die_height)
                spans = [(edges[k], edges[k + 1]) for k in range(0, len(edges), 2) if edges[k + 1] > edges[k]]
            else:
                spans = [(0.0, die_height)]
            for low, high in spans:
                out.write(f"odb::dbObstruction_create $block $layer [expr {{round({strip[0]:.4f} * $dbu)}}] "
                          f"[expr {{round({low:.4f} * $dbu)}}] [expr {{round({strip[1]:.4f} * $dbu)}}] "
                          f"[expr {{round({high:.4f} * $dbu)}}]\n")

    with open(os.path.join(plan_dir, "floorplan.mk"), "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    plan = {
        "design": block.getName(),
        "die": [0, 0, round(die_width, 4), round(die_height, 4)],
        "core": [round(v, 4) for v in core],
        "synth_cell_area_um2": round(cell_area, 2),
        "synth_buffer_area_um2": round(buffer_area, 2),
        "growth": GROWTH,
        "planned_cell_area_um2": round(planned_cells, 2),
        "macro_area_um2": round(macro_area, 2),
        "tap_area_um2": round(taps, 2),
        "target_utilization": TARGET_UTILIZATION,
        "planned_utilization": round((planned_cells + macro_area + taps) / (core_width * core_height), 4),
        "macros": placements,
        "pin_side": "east",
        "pin_layer": PIN_LAYER,
        "pin_access": {"margin": PIN_ACCESS_MARGIN, "layers": list(PIN_ACCESS_LAYERS), "pin_length": PIN_LENGTH},
        "pins": pins,
        "min_routing_layer": "M2",
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
    }
    with open(os.path.join(plan_dir, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    print(f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"planned utilization {plan['planned_utilization']:.3f}")


main()
