"""Spoiled copies of routed views and drop reports, for the checks' failing runs.

slow-clock SPEF OUT: one leaf clock net of the SPEF gets 200 times its resistance.
swap-pins NETLIST OUT PIN PIN: the two pins of the middle scan flop of chain 0 swap their nets.
spare-on-chain NETLIST OUT: the first spare flop goes into chain 0 before its middle scan flop, D on
    that flop's scan input net and QN on its SI.
hot-clock IR DEF OUT: the top's drop reports with one clock gate of the top at 1.5% on VDD and
    u_lane0's supply node at 1.1%, each over the clock buffers' 1.44% with its share.
long-wire SPEF OUT: the stitched SPEF with the first lane output net stretched to 5 kOhm and
    200 fF to ground, and its record of inputs, so that flat timing reads it as current.
boxes TEXT OUT: a GDS of one cell with the boxes that TEXT lists, a line each as
    LAYER DATATYPE X1 Y1 X2 Y2 in um; # starts a comment.
"""
import re
import shutil
import sys
from pathlib import Path

UNITS = {"OHM": 1.0, "KOHM": 1e3, "FF": 1e-15, "PF": 1e-12}


def slow_clock(source, target):
    text = Path(source).read_text()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    leaf = next((number for number, name in names.items() if re.fullmatch(r"clknet_leaf_\d+_core_clk", name)), None)
    if leaf is None:
        sys.exit(f"{source}: no leaf clock net")
    start = text.index(f"*D_NET *{leaf} ")
    end = text.index("*END", start)
    net = re.sub(r"^(\d+ \S+ \S+ )([\d.eE+-]+)$", lambda match: f"{match.group(1)}{float(match.group(2)) * 200:g}",
                 text[start:end], flags=re.M)
    Path(target).write_text(text[:start] + net + text[end:])
    print(f"{target}: clock net {names[leaf]} slowed")


def swap_pins(source, target, first, second):
    sys.path.insert(0, str(Path(__file__).parent))
    from netlist import read_netlist
    from scan_shift import Graph, kept, trace

    module = read_netlist(source, keep=kept)["adapt_lane"]
    _, _, members, _ = trace(Graph(module, {}), "scan_in[0]", {})
    name = members[len(members) // 2]
    text = Path(source).read_text()
    escaped = re.escape("\\" + name) if re.search(r"[^\w]", name) else re.escape(name)
    flop = re.search(r"^\s*SDFH\w+ " + escaped + r"\s+\(([^;]*)\);", text, re.M)
    pins = flop.group(1)
    nets = {pin: re.search(rf"\.{pin}\(([^)]*)\)", pins).group(1) for pin in (first, second)}
    swapped = re.sub(rf"\.({first}|{second})\(([^)]*)\)",
                     lambda match: f".{match.group(1)}({nets[second if match.group(1) == first else first]})", pins)
    Path(target).write_text(text[:flop.start(1)] + swapped + text[flop.end(1):])
    print(f"{target}: {name} has {first} and {second} swapped")


def spare_on_chain(source, target):
    sys.path.insert(0, str(Path(__file__).parent))
    from netlist import read_netlist
    from scan_shift import Graph, kept, trace

    module = read_netlist(source, keep=kept)["adapt_lane"]
    _, _, members, _ = trace(Graph(module, {}), "scan_in[0]", {})
    name = members[len(members) // 2]
    text = Path(source).read_text()
    escaped = re.escape("\\" + name) if re.search(r"[^\w]", name) else re.escape(name)
    flop = re.search(r"^\s*SDFH\w+ " + escaped + r"\s+\(([^;]*)\);", text, re.M)
    scan_input = re.search(r"\.SI\(([^)]*)\)", flop.group(1))
    spare = re.search(r"^\s*DFFHQN\w+ (spare_\S+)\s+\(([^;]*)\);", text, re.M)
    if not spare:
        sys.exit(f"{source}: no spare flop")
    data = re.search(r"\.D\(([^)]*)\)", spare.group(2))
    if re.search(r"\.QN\(", spare.group(2)):
        sys.exit(f"{source}: spare flop {spare.group(1)} drives a net")

    # Later edits first, so that the earlier offsets hold
    link = "spare_on_chain"
    edits = sorted([
        (flop.start(1) + scan_input.start(1), flop.start(1) + scan_input.end(1), link),
        (spare.start(2) + data.start(), spare.start(2) + data.end(), f".D({scan_input.group(1)}),\n    .QN({link})"),
    ], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    declaration = re.search(r"^module adapt_lane\b[^;]*;\n", text, re.M | re.S)
    text = text[:declaration.end()] + f" wire {link};\n" + text[declaration.end():]
    Path(target).write_text(text)
    print(f"{target}: {spare.group(1)} on chain 0 before {name}")


def hot_clock(reports, def_path, target):
    sys.path.insert(0, str(Path(__file__).parent))
    from layout_files import read_def

    _, _, nets = read_def(def_path, nets=True)
    gates = sorted(instance for net in nets if net["use"] == "CLOCK"
                   for instance, pin in net["connections"] if pin == "GCLK")
    if not gates:
        sys.exit(f"{def_path}: no clock gate")
    raised = {gates[0]: 0.7 * (1 - 0.015), "u_lane0": 0.7 * (1 - 0.011)}
    Path(target).mkdir(parents=True, exist_ok=True)
    for rail in ("VDD", "VSS"):
        lines = (Path(reports) / f"{rail}.voltage.csv").read_text().splitlines(keepends=True)
        found = set()
        for index, line in enumerate(lines):
            fields = line.split(",")
            if rail == "VDD" and fields[0] in raised and fields[1] == rail:
                fields[-1] = f"{raised[fields[0]]:.6f}\n"
                lines[index] = ",".join(fields)
                found.add(fields[0])
        if rail == "VDD" and found != set(raised):
            sys.exit(f"{reports}/{rail}.voltage.csv: no row for {sorted(set(raised) - found)}")
        (Path(target) / f"{rail}.voltage.csv").write_text("".join(lines))
    print(f"{target}: {gates[0]} at 1.5% and u_lane0 at 1.1% on VDD")


def long_wire(source, target, ohms=5000.0, farads=200e-15):
    sys.path.insert(0, str(Path(__file__).parent))
    from stitch_spef import JOIN_BASE

    units = {}
    names = {}
    chosen = None
    with open(source) as stream, open(f"{target}.new", "w") as out:
        section = None
        for line in stream:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if words and words[0] in ("*R_UNIT", "*C_UNIT"):
                units[words[0]] = float(words[1]) * UNITS[words[2].upper()]
            elif words and words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            out.write(line)
        if len(units) != 2:
            sys.exit(f"{source}: no resistance or capacitance unit")

        # A lane output net crosses the lane's edge at a join node and is
        # driven from inside a lane.
        net = [line]
        for line in stream:
            if not net and not line.startswith("*D_NET"):
                out.write(line)
                continue
            net.append(line)
            if not line.startswith("*END"):
                continue
            key = net[0].split()[1]
            drivers = [words[1].rsplit(":", 1)[0] for words in map(str.split, net)
                       if words[:1] == ["*I"] and words[2] == "O"]
            if (chosen is None and f" {key}:{JOIN_BASE} " in "".join(net)
                    and drivers and re.match(r"u_lane\d+/", names.get(drivers[0], ""))):
                chosen = (names.get(key, key), names[drivers[0]])
                net = stretch(net, ohms / units["*R_UNIT"], farads / units["*C_UNIT"])
            out.writelines(net)
            net = []
        out.writelines(net)
    if chosen is None:
        sys.exit(f"{source}: no lane output net")
    Path(f"{target}.new").rename(target)
    shutil.copyfile(f"{source}.inputs", f"{target}.inputs")
    print(f"{target}: net {chosen[0]} from {chosen[1]} stretched to {ohms:g} ohm and {farads * 1e15:g} fF")


def stretch(net, resistance, capacitance):
    """Scales the net's resistors and ground capacitors to the totals given, in the file's units."""
    part = None
    ground = []
    resistors = []
    for index, line in enumerate(net):
        words = line.split()
        if words[:1] in (["*CAP"], ["*RES"], ["*END"]):
            part = words[0]
        elif part == "*CAP" and len(words) == 3:
            ground.append(index)
        elif part == "*RES" and len(words) == 4:
            resistors.append(index)
    if not ground or not resistors:
        sys.exit(f"net {net[0].split()[1]} has no ground capacitor or no resistor")

    def scale(rows, total):
        old = sum(float(net[index].split()[-1]) for index in rows)
        factor = total / old if old > 0 else 0.0
        for index in rows:
            words = net[index].split()
            value = float(words[-1]) * factor if factor else total / len(rows)
            net[index] = " ".join(words[:-1] + [f"{value:.6g}"]) + "\n"
        return old

    old_capacitance = scale(ground, capacitance)
    scale(resistors, resistance)
    header = net[0].split()
    header[2] = f"{float(header[2]) - old_capacitance + capacitance:.6g}"
    net[0] = " ".join(header) + "\n"
    return net


def boxes(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell(Path(source).stem)
    count = 0
    for line in Path(source).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        layer, datatype = int(words[0]), int(words[1])
        x1, y1, x2, y2 = (float(word) for word in words[2:6])
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
        count += 1
    layout.write(target)
    print(f"{target}: {count} boxes")


if __name__ == "__main__":
    action, *words = sys.argv[1:]
    Path(words[1]).parent.mkdir(parents=True, exist_ok=True)
    if action == "slow-clock":
        slow_clock(*words)
    elif action == "swap-pins":
        swap_pins(*words)
    elif action == "spare-on-chain":
        spare_on_chain(*words)
    elif action == "hot-clock":
        hot_clock(*words)
    elif action == "long-wire":
        long_wire(*words)
    elif action == "boxes":
        boxes(*words)
    else:
        sys.exit(__doc__)
