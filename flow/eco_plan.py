"""Floorplan record of the ECO revision, written from the base's record (build/<level>/plan/floorplan.json).

The late change moves the result stream's ports onto the notch's south-facing edge, within the span of it nearest
the inner corner, in the order that they had along their base edge (Hyssop-PSC specification, section The late
change). Every port that matches the pattern gets the side "notch_south", the span and its rank along the base edge;
tests/check_floorplan.py then checks the ECO's database against this record. This file is the generator; its
output is built, not committed.

usage: eco_plan.py BASE_PLAN OUT_PLAN SPAN_UM PORT_PATTERN
"""
import json
import re
import sys


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    base_path, out_path, span, pattern = sys.argv[1], sys.argv[2], float(sys.argv[3]), re.compile(sys.argv[4])
    with open(base_path) as handle:
        plan = json.load(handle)
    moved = [pin for pin in plan["pins"] if pattern.search(pin["name"])]
    if not moved:
        print(f"eco_plan: no port of {base_path} matches {pattern.pattern}", file=sys.stderr)
        return 1
    sides = {pin["side"] for pin in moved}
    if len(sides) != 1:
        print(f"eco_plan: the moved ports lie on {sorted(sides)}, not on one base edge", file=sys.stderr)
        return 1
    # rank along the base edge: x on a horizontal edge, y on a vertical one
    axis = "x" if sides <= {"north", "south"} else "y"
    for rank, pin in enumerate(sorted(moved, key=lambda pin: pin[axis])):
        pin.update(side="notch_south", span_um=span, order=rank, base_side=pin["side"])
    with open(out_path, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"eco_plan: {len(moved)} ports of {pattern.pattern} moved from the {sides.pop()} edge to the notch's "
          f"south-facing edge, within {span} um of the inner corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
