"""Readers for the DEF, LEF and report files that the checks share."""
import csv
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
STAGES = ("final", "clock", "place")
SPARE_PREFIX = "spare_"


class CheckError(Exception):
    """An input that is missing or cannot be read. The check fails on it."""


def verdict(check, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {check}: {text}")
    return passed


def run(check, main):
    """Run main(); any read error or crash is a failure with its reason."""
    try:
        passed = main()
    except CheckError as error:
        passed = verdict(check, False, str(error))
    except Exception as error:
        passed = verdict(check, False, f"crashed: {type(error).__name__}: {error}")
    sys.exit(0 if passed else 1)


def latest_stage(layout_dir, suffix=".def"):
    """The furthest layout stage with a file of this suffix, and its name."""
    for stage in STAGES:
        path = Path(layout_dir) / f"{stage}{suffix}"
        if path.is_file():
            return stage, path
    raise CheckError(f"no {'/'.join(STAGES)}{suffix} in {layout_dir}")


def plain(name):
    return name.replace("\\", "")


def lef_classes(paths):
    """Master name to its LEF class (CORE, CORE SPACER, BLOCK ...)."""
    classes = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing LEF {path}")
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["CLASS"] and master:
                classes[master] = " ".join(word for word in words[1:] if word != ";")
            elif words[:1] == ["END"] and words[1:2] == [master]:
                master = None
    return classes


def _sections(path, wanted):
    """Statements of the wanted DEF sections, as lists of words, and the header figures."""
    if not Path(path).is_file():
        raise CheckError(f"missing DEF {path}")
    header = {"units": None, "declared": {}}
    statements = {name: [] for name in wanted}
    section = None
    pending = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    header["die"] = numbers[:4]
                elif words[0] in wanted and len(words) >= 2:
                    section = words[0]
                    header["declared"][section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if pending:
                    raise CheckError(f"{path}: unterminated statement in {section}: {' '.join(pending[:6])}")
                section = None
                continue
            for word in words:
                if word == ";":
                    statements[section].append(pending)
                    pending = []
                else:
                    pending.append(word)
    for name in wanted:
        if name not in header["declared"]:
            raise CheckError(f"{path}: no {name} section")
        if len(statements[name]) != header["declared"][name]:
            raise CheckError(f"{path}: {name} declares {header['declared'][name]} entries but holds {len(statements[name])}")
    if header["units"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    return header, statements


def read_def(path, nets=False):
    """Header, components and, if asked, signal nets of a DEF."""
    wanted = ("COMPONENTS", "NETS") if nets else ("COMPONENTS",)
    header, statements = _sections(path, wanted)
    components = _components(path, header, statements["COMPONENTS"])
    return header, components, (_nets(path, statements["NETS"]) if nets else None)


def _components(path, header, statements):
    """Components: name, master, status, location (um) and orientation."""
    units = header["units"]
    components = []
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: unparsed component: {' '.join(words[:8])}")
        entry = {"name": plain(words[1]), "master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                try:
                    entry.update(status=word, x=int(words[index + 2]) / units, y=int(words[index + 3]) / units,
                                 orient=words[index + 5])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: unparsed placement: {' '.join(words[:12])}")
        components.append(entry)
    return components


def _nets(path, statements):
    """Signal nets: name, use and connections as (instance, pin), with PIN for ports."""
    nets = []
    for words in statements:
        if len(words) < 2 or words[0] != "-":
            raise CheckError(f"{path}: unparsed net: {' '.join(words[:8])}")
        connections = []
        use = "SIGNAL"
        index = 2
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((plain(words[index + 1]), words[index + 2]))
                index += 4
            elif words[index] == "+":
                break
            else:
                raise CheckError(f"{path}: unparsed connection in net {words[1]}: {' '.join(words[index:index + 6])}")
        if "USE" in words[index:]:
            use = words[words.index("USE", index) + 1]
        nets.append({"name": plain(words[1]), "use": use, "connections": connections})
    return nets


def classify(components, classes, macros):
    """Split components into cells, macros and physical-only cells (fill, decap, tap)."""
    cells, blocks, physical = [], [], []
    for entry in components:
        master = entry["master"]
        kind = classes.get(master)
        if master in macros or (kind or "").startswith("BLOCK"):
            blocks.append(entry)
        elif kind is None:
            raise CheckError(f"master {master} of {entry['name']} is in no LEF and is not a listed macro")
        elif kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP") \
                or "DECAP" in master:
            physical.append(entry)
        else:
            cells.append(entry)
    return cells, blocks, physical


def split_spares(cells):
    """Cells of the level's own logic, and the spare cells, known by their name."""
    own = [cell for cell in cells if not cell["name"].startswith(SPARE_PREFIX)]
    spares = [cell for cell in cells if cell["name"].startswith(SPARE_PREFIX)]
    return own, spares


def spare_counts(spares):
    """Spare gates, flops, tie cells and clusters."""
    counts = {"gates": 0, "flops": 0, "ties": 0}
    clusters = set()
    for cell in spares:
        match = re.match(rf"{SPARE_PREFIX}(c\d+)_", cell["name"])
        if not match:
            raise CheckError(f"spare {cell['name']} names no cluster")
        clusters.add(match.group(1))
        if cell["master"].startswith("TIE"):
            counts["ties"] += 1
        elif re.match(r"(DFF|SDF)", cell["master"]):
            counts["flops"] += 1
        else:
            counts["gates"] += 1
    counts["clusters"] = len(clusters)
    return counts


def read_voltages(path):
    """Rows of a voltage file from the drop analysis: instance, terminal, layer, x, y, volts."""
    if not Path(path).is_file():
        raise CheckError(f"missing drop report {path}")
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if reader.fieldnames != expected:
            raise CheckError(f"{path}: header {reader.fieldnames} is not {expected}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((plain(row["Instance"]), row["Terminal"], row["Layer"], float(row["X location"]),
                             float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise CheckError(f"{path}: unparsed line {number}: {row}")
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows
