import argparse
import os
import re
import sys

import klayout.db as kdb


def tile_instances(layout, top, pattern):
    # every placement of a cell whose name is the tile's, or the tile's with a merge suffix, at any depth
    found = []

    def walk(cell, trans, path):
        for inst in cell.each_inst():
            child = layout.cell(inst.cell_index)
            for element in inst.cell_inst.each_cplx_trans():
                placed = trans * element
                if pattern.fullmatch(child.name):
                    found.append((child, placed, path + [child.name]))
                else:
                    walk(child, placed, path + [child.name])

    walk(top, kdb.ICplxTrans(), [top.name])
    return found


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def shapes(layout, cell, key, keys):
    region = kdb.Region()
    if key in keys:
        region = kdb.Region(cell.begin_shapes_rec(keys[key]))
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cluster_gds")
    parser.add_argument("tile_gds")
    parser.add_argument("--cell", default="psc_tile")
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failures = []

    def fail(message):
        failures.append(message)
        lines.append(f"FAIL {message}")

    for path in (args.cluster_gds, args.tile_gds):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if not failures:
        cluster = kdb.Layout()
        cluster.read(args.cluster_gds)
        tile = kdb.Layout()
        tile.read(args.tile_gds)

        # the base tile is the cell of that name in its own GDS
        base = tile.cell(args.cell)
        if base is None:
            fail(f"no cell {args.cell} in {args.tile_gds}")
        tops = cluster.top_cells()
        if len(tops) != 1:
            fail(f"{args.cluster_gds} has {len(tops)} top cells")
        if not failures:
            pattern = re.compile(re.escape(args.cell) + r"(\$\d+)?")
            placed = tile_instances(cluster, tops[0], pattern)
            if len(placed) != args.instances:
                fail(f"{len(placed)} instances of {args.cell} in {args.cluster_gds}, expected {args.instances}")

            # the tile's own layers against each instance's; a rigid placement keeps an XOR's area, so each
            # distinct cell is compared once in its own frame and every instance of it takes that result
            cluster_keys = layer_keys(cluster)
            tile_keys = layer_keys(tile)
            keys = sorted(set(cluster_keys) | set(tile_keys))
            compared = {}
            for cell, trans, path in placed:
                if cell.cell_index() not in compared:
                    differences = {}
                    for key in keys:
                        mine = shapes(cluster, cell, key, cluster_keys)
                        theirs = shapes(tile, base, key, tile_keys)
                        if cluster.dbu != tile.dbu:
                            theirs = theirs.transformed(kdb.ICplxTrans(tile.dbu / cluster.dbu))
                        mine.threads = args.threads
                        xor = mine ^ theirs
                        if not xor.is_empty():
                            differences[key] = (xor.count(), xor.bbox())
                    compared[cell.cell_index()] = differences
                differences = compared[cell.cell_index()]
                where = trans.disp
                label = (f"{'/'.join(path)} at ({where.x * cluster.dbu:.3f}, {where.y * cluster.dbu:.3f}) "
                         f"{trans.angle:.0f} deg{' mirrored' if trans.is_mirror() else ''}")
                if differences:
                    for (layer, datatype), (count, box) in sorted(differences.items()):
                        shown = box.transformed(trans)
                        fail(f"{label}: layer {layer}/{datatype} differs in {count} polygons, within "
                             f"({shown.left * cluster.dbu:.3f}, {shown.bottom * cluster.dbu:.3f}) - "
                             f"({shown.right * cluster.dbu:.3f}, {shown.top * cluster.dbu:.3f})")
                else:
                    lines.append(f"PASS {label}: {len(keys)} layers equal")

    verdict = "FAIL" if failures else "PASS"
    lines.append(f"tile_xor: {verdict} {args.cluster_gds} against {args.tile_gds}, "
                 f"{len(failures)} differences or missing items")
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


sys.exit(main())
