"""Own check: minimum spacing on M1, M2 and M3 of a level's GDS, every edge.

The kit's rule for M1, M2 and M3 is 18 nm between any two edges of the same
layer (ASAP7 design rules, M1.S.1, M2.S.1, M3.S.1). The sign-off command's
deck drops every marker that touches an edge of 36 nm or less, so a gap at a
line end or at a via's landing pad passes it, and it reads only some windows
of a large die. This check measures the gaps between all edges of each of
these layers over the whole die, flat, with the Euclidean metric, notches
included.

Usage:
  $PYTHON_EXE scripts/check_spacing.py --gds build/top/final.gds --top lwaftr_top \
    [--report FILE] [--layer NAME:LAYER/DATATYPE:NM ...]

Each layer prints one line, "PASS spacing/NAME" or "FAIL spacing/NAME: ...",
with up to ten places in um. --report writes every place, one a line
("LAYER X Y gap G nm edges A B nm box LEFT BOTTOM RIGHT TOP", in um), and
a last line "# complete: ..." only when every layer was measured. The last
printed line is "SPACING CHECK PASS" or "SPACING CHECK FAIL (n)". A missing
file, a missing top cell or a layer without shapes fails.
"""

import argparse
import os
import sys

# GDS numbers of the kit's layer map (the flow's KLayout technology)
DEFAULT_LAYERS = ["M1:19/0:18", "M2:20/0:18", "M3:30/0:18"]
SHOWN = 10


def parse_layer(text):
    name, number, distance = text.split(":")
    layer, datatype = number.split("/")
    return name, int(layer), int(datatype), float(distance)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    parser.add_argument("--layer", action="append")
    args = parser.parse_args()
    layers = [parse_layer(text) for text in (args.layer or DEFAULT_LAYERS)]

    try:
        import klayout.db as db
    except ImportError as error:
        print(f"FAIL spacing: the klayout module cannot be imported ({error})")
        print("SPACING CHECK FAIL (1)")
        return 1
    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        print(f"FAIL spacing: {args.gds} is missing or empty")
        print("SPACING CHECK FAIL (1)")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL spacing: {args.gds} has no cell {args.top}")
        print("SPACING CHECK FAIL (1)")
        return 1
    dbu = layout.dbu

    failures = 0
    unmeasured = 0
    lines = []
    for name, number, datatype, distance in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"FAIL spacing/{name}: {args.gds} has no layer {number}/{datatype}")
            failures += 1
            unmeasured += 1
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            print(f"FAIL spacing/{name}: no shapes on {number}/{datatype} under {args.top}")
            failures += 1
            unmeasured += 1
            continue
        limit = int(round(distance / (dbu * 1000.0)))
        pairs = region.space_check(limit)
        places = []
        for pair in pairs.each():
            box = pair.bbox()
            gap = pair.distance() * dbu * 1000.0
            places.append((box.center().x * dbu, box.center().y * dbu, gap,
                           pair.first.length() * dbu * 1000.0, pair.second.length() * dbu * 1000.0,
                           box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
        places.sort()
        for x, y, gap, first, second, left, bottom, right, top_edge in places:
            lines.append(f"{name} {x:.3f} {y:.3f} gap {gap:.1f} nm edges {first:.1f} {second:.1f} nm "
                         f"box {left:.3f} {bottom:.3f} {right:.3f} {top_edge:.3f}")
        if places:
            failures += 1
            shown = "; ".join(f"({place[0]:.3f}, {place[1]:.3f}) {place[2]:.1f} nm" for place in places[:SHOWN])
            print(f"FAIL spacing/{name}: {len(places)} gaps under {distance:g} nm over "
                  f"{region.count()} polygons: {shown}")
        else:
            print(f"PASS spacing/{name}: no gap under {distance:g} nm over {region.count()} polygons")

    if args.report:
        # The last line tells a reader that every layer was measured.
        with open(args.report, "w") as report:
            report.write("".join(line + "\n" for line in lines))
            if not unmeasured:
                report.write(f"# complete: {len(lines)} places on {len(layers)} layers\n")
    if failures:
        print(f"SPACING CHECK FAIL ({failures})")
        return 1
    print("SPACING CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
