"""Share of SLVT cells per level, from the placed or final DEF."""
import argparse
import re
from pathlib import Path

from layout_files import CELL_LEFS, CheckError, classify, latest_stage, lef_classes, read_def, run, split_spares, verdict

LIMIT_PCT = 35.0
MACROS = {"fakeregfile_64x64", "adapt_lane"}


def share(level, layout_dir, def_path):
    stage, path = ("given", Path(def_path)) if def_path else latest_stage(layout_dir)
    _, components, _ = read_def(path)
    cells, _, _ = classify(components, lef_classes(CELL_LEFS), MACROS)
    if not cells:
        raise CheckError(f"{path}: no standard cells")

    flavours = {"R": 0, "L": 0, "SL": 0}
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell["master"])
        if not match:
            raise CheckError(f"{path}: no threshold in master {cell['master']} of {cell['name']}")
        flavours[match.group(1)] += 1
    # The limit is on every standard cell as placed, so the spares count in.
    spares = len(split_spares(cells)[1])
    percent = 100 * flavours["SL"] / len(cells)
    text = (f"{percent:.1f}% SLVT of {len(cells):,} cells, spares included ({stage}, {path.name}; "
            f"RVT {flavours['R']:,}, LVT {flavours['L']:,}, SLVT {flavours['SL']:,}; {spares:,} spares), "
            f"at most {LIMIT_PCT:.0f}%")
    return verdict(f"slvt {level}", percent <= LIMIT_PCT, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="LEVEL=LAYOUT_DIR or LEVEL=DIR:DEF")
    arguments = parser.parse_args()
    results = []
    for word in arguments.levels:
        level, _, where = word.partition("=")
        layout_dir, _, def_path = where.partition(":")
        results.append(share(level, layout_dir, def_path))
    return all(results)


if __name__ == "__main__":
    run("slvt", main)
