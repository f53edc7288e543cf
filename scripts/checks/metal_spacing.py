"""Gaps between metal edges on M1 to M3, measured at every edge, long or short.

    metal_spacing.py LEVEL=GDS [LEVEL=GDS ...] --out DIR

The kit's rules M1.S.1 to M1.S.5, which hold for M2 and M3 too, ask for 18 nm
between two edges longer than 36 nm, and for 25 to 31 nm where one edge or
both are 36 nm or shorter. No rule allows less than 18 nm, whatever the
lengths. Sign-off's deck drops every marker that touches a short edge, and it
reads a sample of a large die's windows, so a gap at a wire's end can pass it.

This check reads each level's whole GDS, merges each layer, and measures every
pair of edges that face each other across a gap, with the projection metric
(edges that overlap when projected onto each other; corners are not measured).
An item fails on any gap under 18 nm. The gaps under the larger spacings of
the short-edge rules are counted and printed as NOTE lines, with the first
places: they are reported, not judged (doc/checks.rst says why). Every gap
found is listed in DIR/LEVEL_LAYER.txt.
"""
import argparse
import sys
from pathlib import Path

import klayout.db as db

# Layer numbers in the platform's layer map
LAYERS = {"M1": 19, "M2": 20, "M3": 30}
MINIMUM_NM = 18
SHOWN = 3


def rules(edges, nm):
    """The rule name, its spacing in nm and the gaps under it, for each spacing rule of M1 to M3."""
    projection = db.Metrics.Projection
    # with_length(min, max, inverse): min included, max excluded
    long_edges = edges.with_length(nm(36) + 1, None, False)
    short_edges = edges.with_length(0, nm(36) + 1, False)
    middle_edges = edges.with_length(nm(24), nm(36) + 1, False)
    tiny_edges = edges.with_length(0, nm(24), False)
    return [
        ("S.2", 25, short_edges.separation_check(long_edges, nm(25), False, projection)),
        ("S.3", 27, middle_edges.space_check(nm(27), False, projection)),
        ("S.4", 31, tiny_edges.space_check(nm(31), False, projection)),
        ("S.5", 31, middle_edges.separation_check(tiny_edges, nm(31), False, projection)),
    ]


def places(pairs, dbu):
    """Each gap as its distance in nm and the centre of its marker in um."""
    listed = []
    for pair in pairs.each():
        centre = pair.bbox().center()
        listed.append((pair.distance() * dbu * 1000.0, centre.x * dbu, centre.y * dbu))
    return sorted(listed, key=lambda place: (place[1], place[2]))


def check_level(level, gds, out):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def nm(value):
        return int(round(value * 1e-3 / dbu))

    failed = False
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"FAIL metal-spacing {level} {name}: {gds} has no layer {number}/0")
            failed = True
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            print(f"FAIL metal-spacing {level} {name}: layer {number}/0 of {gds} is empty")
            failed = True
            continue
        edges = region.edges()
        under = places(edges.space_check(nm(MINIMUM_NM), False, db.Metrics.Projection), dbu)
        report = [f"# {level} {name}: gaps between facing edges, distance in nm and place in um"]
        report += [f"under_{MINIMUM_NM} {distance:.1f} {x:.3f} {y:.3f}" for distance, x, y in under]
        counted = []
        for rule, spacing, pairs in rules(edges, nm):
            found = places(pairs, dbu)
            report += [f"{name}.{rule}_under_{spacing} {distance:.1f} {x:.3f} {y:.3f}" for distance, x, y in found]
            counted.append((rule, spacing, found))
        (out / f"{level}_{name}.txt").write_text("\n".join(report) + "\n")

        if under:
            shown = ", ".join(f"{distance:.1f} nm at ({x:.3f}, {y:.3f}) um" for distance, x, y in under[:SHOWN])
            print(f"FAIL metal-spacing {level} {name}: {len(under)} gaps under {MINIMUM_NM} nm, {shown}")
            failed = True
        else:
            print(f"PASS metal-spacing {level} {name}: no gap under {MINIMUM_NM} nm in "
                  f"{region.count():,} merged shapes")
        for rule, spacing, found in counted:
            if found:
                shown = ", ".join(f"{distance:.1f} nm at ({x:.3f}, {y:.3f}) um" for distance, x, y in found[:SHOWN])
                print(f"NOTE metal-spacing {level} {name}: {len(found)} gaps under {spacing} nm of "
                      f"{name}.{rule}, not judged, {shown}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("levels", nargs="+", help="LEVEL=GDS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    failed = False
    for item in arguments.levels:
        level, _, gds = item.partition("=")
        if not gds or not Path(gds).is_file():
            print(f"FAIL metal-spacing {level}: no GDS {gds!r}")
            failed = True
            continue
        failed |= check_level(level, gds, out)
    sys.exit(1 if failed else 0)


main()
