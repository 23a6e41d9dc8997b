import csv
import sys

from openroad import Design, Tech

database, table = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# outline
points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
if points[0] == points[-1]:
    points.pop()
if len(points) < 4:
    sys.exit(f"{database} has no die outline")
left = min(x for x, _ in points)
right = max(x for x, _ in points)
bottom = min(y for _, y in points)
top = max(y for _, y in points)


def inside(x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and x0 > x and min(y0, y1) <= y < max(y0, y1):
            crossings += 1
    return crossings % 2 == 1


# edges, named by the side they face; an edge inside the bounding box faces the notch
edges = []
for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
    if x0 == x1:
        middle = (min(y0, y1) + max(y0, y1)) / 2
        side = "east" if inside(x0 - 1, middle) else "west"
        outer = x0 in (left, right)
        edges.append({"vertical": True, "at": x0, "low": min(y0, y1), "high": max(y0, y1),
                      "name": side if outer else f"notch {side}"})
    elif y0 == y1:
        middle = (min(x0, x1) + max(x0, x1)) / 2
        side = "north" if inside(middle, y0 - 1) else "south"
        outer = y0 in (bottom, top)
        edges.append({"vertical": False, "at": y0, "low": min(x0, x1), "high": max(x0, x1),
                      "name": side if outer else f"notch {side}"})
    else:
        sys.exit(f"{database}: outline edge ({x0}, {y0}) to ({x1}, {y1}) is not rectilinear")


def edge_of(box):
    if not inside((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2):
        return None
    for edge in edges:
        if edge["vertical"]:
            touches = edge["at"] in (box.xMin(), box.xMax())
            along = (box.yMin(), box.yMax())
        else:
            touches = edge["at"] in (box.yMin(), box.yMax())
            along = (box.xMin(), box.xMax())
        if touches and edge["low"] <= along[0] and along[1] <= edge["high"]:
            return edge
    return None


# pins
rows = []
faults = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        faults.append(f"{bterm.getName()} has no pin shape")
    for box in boxes:
        edge = edge_of(box)
        if edge is None:
            faults.append(f"{bterm.getName()} at ({box.xMin() / dbu}, {box.yMin() / dbu}) is not on the outline inside the die")
            continue
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        rows.append({"port": bterm.getName(), "direction": bterm.getIoType().lower(), "edge": edge["name"],
                     "layer": box.getTechLayer().getName(), "x_um": round(x / dbu, 4), "y_um": round(y / dbu, 4),
                     "along": y if edge["vertical"] else x})
if faults:
    sys.exit(f"{database}: {len(faults)} ports without a place on the outline, first: " + "; ".join(faults[:5]))

# order along each edge, from its lower coordinate
rows.sort(key=lambda row: (row["edge"], row["along"]))
count = {}
for row in rows:
    count[row["edge"]] = count.get(row["edge"], 0) + 1
    row["order"] = count[row["edge"]]
with open(table, "w", newline="") as stream:
    writer = csv.DictWriter(stream, ["port", "direction", "edge", "order", "layer", "x_um", "y_um"],
                            extrasaction="ignore")
    writer.writeheader()
    writer.writerows(rows)
print(f"{len(rows)} pins: " + ", ".join(f"{count[name]} on {name}" for name in sorted(count)))
