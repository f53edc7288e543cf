"""Spoiled copies of routed views and drop reports, for the checks' failing runs.

slow-clock SPEF OUT: one leaf clock net of the SPEF gets 200 times its resistance.
swap-pins NETLIST OUT PIN PIN: the two pins of the middle scan flop of chain 0 swap their nets.
hot-clock IR DEF OUT: the top's drop reports with one clock gate of the top at 1.5% on VDD and
    u_lane0's supply node at 1.1%, each over the clock buffers' 1.44% with its share.
"""
import re
import sys
from pathlib import Path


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


if __name__ == "__main__":
    action, *words = sys.argv[1:]
    Path(words[1]).parent.mkdir(parents=True, exist_ok=True)
    if action == "slow-clock":
        slow_clock(*words)
    elif action == "swap-pins":
        swap_pins(*words)
    elif action == "hot-clock":
        hot_clock(*words)
    else:
        sys.exit(__doc__)
