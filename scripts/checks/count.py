"""Instances and macros as placed, per level, against the planned estimates."""
import argparse
from pathlib import Path

from layout_files import (CELL_LEFS, CheckError, classify, latest_stage, lef_classes, read_def, run, spare_counts,
                          split_spares, verdict)


def read_estimates(path):
    if not Path(path).is_file():
        raise CheckError(f"missing estimates table {path}")
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    header, *entries = rows
    estimates = {}
    for entry in entries:
        if len(entry) != len(header):
            raise CheckError(f"{path}: unparsed row {entry}")
        row = dict(zip(header, entry))
        for key in ("instances", "macros", "tolerance_pct"):
            row[key] = float(row[key])
        estimates[row["level"]] = row
    return estimates


def port_buffers(cells, nets):
    """Buffers that sit alone on a net with a port of the level."""
    names = {cell["name"] for cell in cells if cell["master"].startswith("BUF")}
    found = set()
    for net in nets:
        instances = [instance for instance, _ in net["connections"] if instance != "PIN"]
        if len(instances) == 1 and len(instances) < len(net["connections"]) and instances[0] in names:
            found.add(instances[0])
    return len(found)


def counted(number, noun):
    return f"{number:,} {noun}{'' if number == 1 else 's'}"


def count_level(level, layout_dir, def_path, estimate):
    stage, path = ("given", Path(def_path)) if def_path else latest_stage(layout_dir)
    apart = estimate["port_buffers"] == "apart"
    _, components, nets = read_def(path, nets=apart)
    cells, blocks, _ = classify(components, lef_classes(CELL_LEFS), {estimate["macro"]})
    logic, spares = split_spares(cells)
    macros = sum(1 for block in blocks if block["master"] == estimate["macro"])
    others = sorted({block["master"] for block in blocks} - {estimate["macro"]})
    buffers = port_buffers(logic, nets) if apart else 0
    if apart and buffers == 0:
        raise CheckError(f"{level}: no port buffers found in {path}")

    # The estimate is of the design's own logic, so the spares stand beside it.
    own = len(logic) - buffers
    ratio = own / estimate["instances"]
    tolerance = estimate["tolerance_pct"] / 100
    text = f"{own:,} instances as placed without spares ({stage}, {path.name}"
    text += f", plus {buffers:,} port buffers)" if apart else ")"
    text += f", {ratio:.2f} of the estimate {estimate['instances']:,.0f} (within {estimate['tolerance_pct']:.0f}%)"
    text += f"; {macros} {estimate['macro']} of {estimate['macros']:.0f}"
    if spares:
        kinds = spare_counts(spares)
        text += (f"; beside them {counted(len(spares), 'spare')} in {counted(kinds['clusters'], 'cluster')} "
                 f"({counted(kinds['gates'], 'gate')}, {counted(kinds['flops'], 'flop')}, "
                 f"{counted(kinds['ties'], 'tie cell')})")
    else:
        text += "; no spares"
    passed = abs(ratio - 1) <= tolerance and macros == estimate["macros"] and not others
    if others:
        text += f"; unexpected blocks {', '.join(others)}"
    verdict(f"count {level}", passed, text)
    return passed, len(cells) + len(blocks), stage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="LEVEL=LAYOUT_DIR or LEVEL=DIR:DEF")
    parser.add_argument("--estimates", default=Path(__file__).with_name("estimates.tsv"))
    arguments = parser.parse_args()
    estimates = read_estimates(arguments.estimates)

    results = {}
    for word in arguments.levels:
        level, _, where = word.partition("=")
        if level not in estimates:
            raise CheckError(f"no estimate for {level} in {arguments.estimates}")
        layout_dir, _, def_path = where.partition(":")
        results[level] = count_level(level, layout_dir, def_path, estimates[level])

    # Whole design, for the record only
    if {"adapt_lane", "adapt_top"} <= results.keys():
        lane, top = results["adapt_lane"][1], results["adapt_top"][1] - 8
        print(f"NOTE count all levels: {8 * lane + top:,} instances with the port buffers, spares and macros "
              f"(8 x {lane:,} lane on {results['adapt_lane'][2]}, {top:,} top on {results['adapt_top'][2]})")
    return all(result[0] for result in results.values())


if __name__ == "__main__":
    run("count", main)
