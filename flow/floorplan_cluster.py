import json
import os
import re
import sys

import odb

MARGIN = 2.16
SLOT_CHANNEL = 10.8
# the spine carries every northern tile's bus and the result stream, so it takes the full 12 um that a channel may
# have (222 placement sites); at 10.368 um global routing overflowed there in cluster_grt_1
SPINE = 11.988
GROWTH = 1.25
NOTCH_PIN_LAYERS = ("M4", "M6")
NORTH_PIN_LAYER = "M7"
PIN_PITCHES = {"M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
PIN_OFFSETS = {"M4": 0.012, "M5": 0.012, "M6": 0.016, "M7": 0.016}
PIN_LENGTH = 0.192
PIN_WIDTHS = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
TILE_MASTER = "psc_tile"
WEST_SLOTS = {0: 0, 1: 1, 2: 3, 3: 4, 4: 5}
EAST_SLOTS = {5: 3, 6: 4, 7: 5}
TOP_SLOT = 2
# result registers at the inner corner, between the north pins of the base and the notch's south-facing edge of the
# late change. The box stays inside the top slot's north-east corner, because every upper tile's bus turns out of the
# spine there, and a box across the spine's mouth and the channel drove global routing into the notch and over the
# tiles (cluster_grt_7).
RESULT_BOX = (24.0, 16.0)
RESULT_PATTERN = r"^u_res_out\."
# the far tiles' register stages sit in the top slot below the result box. In the spine (halfway along their buses,
# 330 flops in 8 um boxes) they took the spine's tracks for their own pins: with the result nets taken out, moving them
# lowered the global route's overflow from 314 to 246 (probe on the tree database of cluster_cts_7)
STAGE_PATTERN = r"^gen_link\[{tile}\]\.gen_far\.u_(up|down)_stage\."
STAGE_BOX_HEIGHT = 13.0
# lanes over the west column
# the tiles block M1 to M6, so the spine and M7 over the tiles are the only ways north of the top slot, and the spine's
# 12 um carried every upper tile's bus and the result stream (overflow 1,312 on the tree database of cluster_cts_7,
# 314 with the result outputs' nets taken out, 108 with those of u_tile3 and u_tile4 taken out as well). The result
# pins therefore stand on the north edge above the west column, and each result bit and each output of u_tile3 and
# u_tile4 gets a lane there: an M7 track with its buffers in the rows of the top slot's north edge and of the
# channels below it, so that its wire runs straight over the tiles. The lanes interleave the three groups from
# LANE_EAST westwards, keep clear of the M7 strap pairs, and stay 50 um or more from the spine, so that repair
# buffers on their wires legalise into the channels rather than into the spine.
LANE_EAST = 213.0
LANE_STEP = 0.384
STRAP_TARGET_PITCH = 10.3
STRAP_CLEAR = (1.0, 1.4)
LINK_TILES = (3, 4)
LANE_BUFFER = "BUFx4f_ASAP7_75t_R"
# spare cells for the late change, inputs tied low, along the route from the result registers to the notch's
# south-facing edge, in the spine just south of its mouth
SPARES = (("BUFx4f_ASAP7_75t_R", 48), ("INVx2_ASAP7_75t_R", 8), ("NAND2x1_ASAP7_75t_R", 4),
          ("NOR2x1_ASAP7_75t_R", 4))
SPARE_TIE = "TIELOx1_ASAP7_75t_R"
SPARE_BOX_HEIGHT = 24.0


def snap(value, layer):
    pitch = PIN_PITCHES[layer]
    offset = PIN_OFFSETS[layer]
    return round(round((value - offset) / pitch) * pitch + offset, 4)


def result_order(term):
    # the handshake first, nearest the result box, then the data bits in order
    name = term.getName()
    index = re.search(r"\[(\d+)\]$", name)
    return (["res_tready", "res_tvalid", "res_tlast"].index(name) if not index else 3, int(index.group(1)) if index else 0)


def notch_order(name):
    groups = [r"^clk$", r"^rst_n$", r"^axil_", r"^job_", r"^scan_en$|^test_mode$", r"^scan_"]
    for rank, pattern in enumerate(groups):
        if re.search(pattern, name):
            index = re.search(r"\[(\d+)\]$", name)
            pair = int(index.group(1)) if index else -1
            return (rank, pair, name)
    return None


def main():
    synth_odb, plan_dir = sys.argv[1], sys.argv[2]
    os.makedirs(plan_dir, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # tiles
    tiles = {}
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == TILE_MASTER:
            number = re.search(r"(\d+)$", inst.getName())
            tiles[int(number.group(1))] = inst
        elif not master.isBlock():
            cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    if sorted(tiles) != list(range(8)):
        sys.exit(f"expected u_tile0 to u_tile7, found {sorted(inst.getName() for inst in tiles.values())}")
    tile_master = tiles[0].getMaster()
    tile_width = tile_master.getWidth() / dbu
    tile_height = tile_master.getHeight() / dbu

    # outline
    # two columns of six slots with the spine between them. the east column's southern half is cut away, so the
    # die is an L, and every tile sits flush with a core edge.
    slot_y = [round(MARGIN + k * (tile_height + SLOT_CHANNEL), 4) for k in range(6)]
    west_x = MARGIN
    east_x = round(MARGIN + tile_width + SPINE, 4)
    width = round(east_x + tile_width + MARGIN, 4)
    height = round(slot_y[5] + tile_height + MARGIN, 4)
    notch_x = round(east_x + MARGIN, 4)
    notch_y = round(slot_y[3] - MARGIN, 4)
    die = [(0, 0), (notch_x, 0), (notch_x, notch_y), (width, notch_y), (width, height), (0, height)]
    core = [(MARGIN, MARGIN), (notch_x - MARGIN, MARGIN), (notch_x - MARGIN, notch_y + MARGIN),
            (width - MARGIN, notch_y + MARGIN), (width - MARGIN, height - MARGIN), (MARGIN, height - MARGIN)]
    core = [(round(x, 4), round(y, 4)) for x, y in core]

    # tiles
    # the east copies are mirrored about their vertical axis, so that every tile's ports face the spine
    placements = []
    for number, slot in WEST_SLOTS.items():
        placements.append({"name": tiles[number].getName(), "x": west_x, "y": slot_y[slot], "orientation": "R0",
                           "slot": f"west {slot}"})
    for number, slot in EAST_SLOTS.items():
        placements.append({"name": tiles[number].getName(), "x": east_x, "y": slot_y[slot], "orientation": "MY",
                           "slot": f"east {slot}"})

    # channel blockages
    # soft blockages keep the global placer's logic out of the channels between the northern tiles. the result pins
    # on the north edge otherwise draw the payoff sums into these strips, where their spread cost about 400 ps of
    # buffered wire. the global placer mishandles a region in an L-shaped core, so a fence cannot be used instead.
    blocked = []
    for slot in range(TOP_SLOT + 1, 5):
        low = round(slot_y[slot] + tile_height, 4)
        high = slot_y[slot + 1]
        blocked.append([west_x, low, round(west_x + tile_width, 4), high])
        blocked.append([east_x, low, round(east_x + tile_width, 4), high])
    # the spine above the top slot is kept for the buses and their register stages. without this, 4,780 payoff cells
    # (37% of its area) were drawn into it towards the tiles' pins, and global routing overflowed along it
    # (cluster_grt_1). the same holds south of the top slot, beside the southern tiles.
    spine = [[round(west_x + tile_width, 4), slot_y[TOP_SLOT + 1], east_x, round(height - MARGIN, 4)],
             [round(west_x + tile_width, 4), MARGIN, round(notch_x - MARGIN, 4), slot_y[TOP_SLOT]]]
    south = []
    for slot in range(TOP_SLOT):
        low = round(slot_y[slot] + tile_height, 4)
        south.append([west_x, low, round(west_x + tile_width, 4), slot_y[slot + 1]])

    with open(os.path.join(plan_dir, "macros.tcl"), "w") as out:
        for place in placements:
            out.write(f"place_macro -macro_name {{{place['name']}}} -location {{{place['x']} {place['y']}}} "
                      f"-orientation {place['orientation']}\n")
        out.write("\n# channel blockages\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set dbu [$block getDbUnitsPerMicron]\n")
        for box in blocked + spine + south:
            corners = " ".join(f"[expr {{round({value} * $dbu)}}]" for value in box)
            out.write(f"set blockage [odb::dbBlockage_create $block {corners}]\n")
            out.write("$blockage setSoft\n")

    # pins
    # clock, reset, AXI4-Lite, job stream and scan pins go on the notch's east-facing edge, the most local ones
    # nearest the inner corner, and the result stream leaves on the north edge above the spine
    ports = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    notch_ports = sorted((term for term in ports if notch_order(term.getName())), key=lambda t: notch_order(t.getName()))
    north_ports = sorted((term for term in ports if term.getName().startswith("res_")), key=result_order)
    others = [term.getName() for term in ports if term not in notch_ports and term not in north_ports]
    if others:
        sys.exit(f"ports without a side: {others}")

    # lanes
    # pdngen centres an M7 strap pair on each column's tile supply pin middle, at the pitch nearest STRAP_TARGET_PITCH
    # that divides the distance between the columns' middles (flow/psc_cluster/pdn.tcl)
    supply = tile_master.findMTerm("VDD")
    boxes = [box for pin in supply.getMPins() for box in pin.getGeometry()]
    local = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu
    west_middle = west_x + local
    east_middle = east_x + tile_width - local
    span = east_middle - west_middle
    strap_pitch = span / round(span / STRAP_TARGET_PITCH)
    link_outputs = sorted(term.getName() for term in tile_master.getMTerms()
                          if term.getSigType() == "SIGNAL" and term.getIoType() == "OUTPUT"
                          and not term.getName().startswith("scan_"))
    result_names = [term.getName() for term in sorted((term for term in ports if term.getName().startswith("res_")),
                                                       key=result_order)]
    lanes = []
    x = LANE_EAST
    while len(lanes) < len(result_names) + len(LINK_TILES) * len(link_outputs):
        phase = (x - west_middle) % strap_pitch
        if STRAP_CLEAR[1] < phase < strap_pitch - STRAP_CLEAR[0]:
            lanes.append(snap(x, NORTH_PIN_LAYER))
        x -= LANE_STEP
    # the lanes go result, u_tile3, result, u_tile4 in turn, so that each group's wires spread over the same width
    result_lanes = {}
    link_lanes = []
    queues = {"result": list(result_names), LINK_TILES[0]: list(link_outputs), LINK_TILES[1]: list(link_outputs)}
    turn = ["result", LINK_TILES[0], "result", LINK_TILES[1]]
    position = 0
    for lane in lanes:
        if not any(queues.values()):
            break
        while not queues[turn[position % 4]]:
            position += 1
        group = turn[position % 4]
        position += 1
        name = queues[group].pop(0)
        if group == "result":
            result_lanes[name] = lane
        else:
            link_lanes.append((group, name, lane))
    if any(queues.values()):
        sys.exit("too few lanes over the west column")
    if min(lanes) < 2 * MARGIN:
        sys.exit("the lanes reach the west edge")

    pins = []
    with open(os.path.join(plan_dir, "pins.tcl"), "w") as out:
        # only the part of the edge beside the top slot carries pins. spread over the whole edge, the pins' nets ran
        # north through the spine beside the southern tiles and overflowed it at global route (cluster_grt_2).
        top = notch_y - 1.0
        bottom = slot_y[TOP_SLOT] + 1.0
        step = (top - bottom) / max(len(notch_ports) - 1, 1)
        for index, term in enumerate(notch_ports):
            layer = NOTCH_PIN_LAYERS[index % 2]
            y = snap(top - index * step, layer)
            x = round(notch_x - PIN_LENGTH / 2, 4)
            pins.append({"name": term.getName(), "side": "notch", "layer": layer, "x": x, "y": y})
            out.write(f"place_pin -pin_name {{{term.getName()}}} -layer {layer} -location {{{x} {y}}} "
                      f"-pin_size {{{PIN_LENGTH} {PIN_WIDTHS[layer]}}}\n")
        for term in north_ports:
            layer = NORTH_PIN_LAYER
            x = result_lanes[term.getName()]
            y = round(height - PIN_LENGTH / 2, 4)
            pins.append({"name": term.getName(), "side": "north", "layer": layer, "x": x, "y": y})
            out.write(f"place_pin -pin_name {{{term.getName()}}} -layer {layer} -location {{{x} {y}}} "
                      f"-pin_size {{{PIN_WIDTHS[layer]} {PIN_LENGTH}}}\n")

    def points(polygon):
        return " ".join(f"{x} {y}" for x, y in polygon)

    # placement after the global placer
    spine_west = round(west_x + tile_width, 4)
    corner_y = round(slot_y[TOP_SLOT] + tile_height, 4)
    groups = [{"pattern": RESULT_PATTERN, "box": [round(spine_west - RESULT_BOX[0], 4), round(corner_y - RESULT_BOX[1], 4),
                                                  round(spine_west - 0.5, 4), round(corner_y - 0.5, 4)]}]
    stage_top = groups[0]["box"][1] - 0.5
    for number in sorted(EAST_SLOTS):
        groups.append({"pattern": STAGE_PATTERN.format(tile=number),
                       "box": [groups[0]["box"][0], round(stage_top - STAGE_BOX_HEIGHT, 4), groups[0]["box"][2],
                               round(stage_top, 4)]})
        stage_top = round(stage_top - STAGE_BOX_HEIGHT - 0.5, 4)
    spare_box = [round(spine_west + 0.5, 4), round(corner_y - SPARE_BOX_HEIGHT - 8.0, 4), round(east_x - 0.5, 4),
                 round(corner_y - 8.0, 4)]
    # lane buffers: one in the top slot's north rows and one in the middle of each channel that the lane crosses. A
    # result lane's last one, below the pin's tile, is the port's buffer (flow/psc_cluster/pre_global_place.tcl).
    top_row = round(corner_y - 1.08, 4)
    channel_rows = {slot: round(slot_y[slot] - SLOT_CHANNEL / 2, 4) for slot in range(TOP_SLOT + 2, 6)}
    result_rows = [top_row] + [channel_rows[slot] for slot in sorted(channel_rows)]
    # the lanes' buffers go in ahead of global placement, fixed, so that the placer sees them
    with open(os.path.join(plan_dir, "lanes.tcl"), "w") as out:
        for group in groups:
            out.write(f"psc_place_group {{{group['pattern']}}} {{{' '.join(str(v) for v in group['box'])}}}\n")
        for index, name in enumerate(result_names):
            out.write(f"psc_result_lane {{{name}}} {result_lanes[name]} "
                      f"{{{' '.join(str(v) for v in result_rows)}}} {LANE_BUFFER} {index}\n")
        for index, (number, pin, lane) in enumerate(link_lanes):
            slot = WEST_SLOTS[number]
            rows = [channel_rows[below] for below in range(slot, TOP_SLOT + 1, -1)]
            out.write(f"psc_tile_link {tiles[number].getName()} {{{pin}}} {lane} {{{' '.join(str(v) for v in rows)}}} "
                      f"{LANE_BUFFER} {index}\n")
    with open(os.path.join(plan_dir, "moves.tcl"), "w") as out:
        out.write("psc_release_lanes\n")
        for master, count in SPARES:
            out.write(f"psc_spares {master} {count} {SPARE_TIE} {{{' '.join(str(v) for v in spare_box)}}}\n")

    with open(os.path.join(plan_dir, "floorplan.mk"), "w") as out:
        out.write(f"export DIE_AREA = {points(die)}\n")
        out.write(f"export CORE_AREA = {points(core)}\n")

    # area
    core_area = (core[1][0] - core[0][0]) * (core[2][1] - core[1][1]) + (core[3][0] - core[0][0]) * (core[4][1] - core[3][1])
    tile_area = 8 * tile_width * tile_height
    free_area = core_area - tile_area
    top_slot_area = tile_width * tile_height
    plan = {
        "design": block.getName(),
        "die": die,
        "core": core,
        "width": width,
        "height": height,
        "tile": [tile_width, tile_height],
        "slot_channel": SLOT_CHANNEL,
        "spine": SPINE,
        "notch": [notch_x, 0, width, notch_y],
        "top_slot": [west_x, slot_y[TOP_SLOT], west_x + tile_width, slot_y[TOP_SLOT] + tile_height],
        "blocked_channels": blocked + south,
        "blocked_spine": spine,
        "synth_cell_area_um2": round(cell_area, 2),
        "planned_cell_area_um2": round(cell_area * GROWTH, 2),
        "free_core_area_um2": round(free_area, 2),
        "top_slot_area_um2": round(top_slot_area, 2),
        "planned_free_utilization": round(cell_area * GROWTH / free_area, 4),
        "macros": placements,
        "placed_groups": groups,
        "lanes": {"results": result_lanes, "links": [{"tile": tiles[number].getName(), "pin": pin, "x": lane}
                                                      for number, pin, lane in link_lanes],
                  "strap_pitch": round(strap_pitch, 4), "rows": {"top": top_row, "channels": channel_rows}},
        "spares": {"cells": [{"master": master, "count": count} for master, count in SPARES], "tie": SPARE_TIE,
                   "box": spare_box},
        "pins": pins,
        "min_routing_layer": "M2",
        "max_routing_layer": "M7",
        "supply_pin_layer": "M9",
    }
    with open(os.path.join(plan_dir, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    print(f"die {width:.3f} x {height:.3f} um (L), notch from ({notch_x}, 0), tiles {tile_width} x {tile_height} um, "
          f"top cells {cell_area * GROWTH:.0f} um2 planned in {free_area:.0f} um2 of free core")


main()
