"""Scan shift simulation through every chain of the placed or final netlists."""
import argparse
import re
import shlex
import subprocess
from pathlib import Path

from layout_files import PLATFORM, SPARE_PREFIX, CheckError, run, verdict
from netlist import OUTPUT_PINS, read_netlist

MODELS = PLATFORM / "verilog" / "stdcell"
MODEL_FILES = [MODELS / f"asap7sc7p5t_{group}_RVT_TT_201020.v" for group in ("AO", "INVBUF", "OA", "SIMPLE")] \
    + [MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
MACRO_FILES = [Path("sim/macro_fault_pkg.sv"), Path("sim/fakeregfile_64x64.sv")]
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP\w*|TAPCELL\w*)_ASAP7_75t_")
PASSING = re.compile(r"^(BUF|HB\d|INV|AND2)\w*_ASAP7_75t_")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_")
PERIOD_NS = 10
EXTRA_CYCLES = 64
MOST_FLOPS = 1200


def kept(master):
    return not PHYSICAL.match(master)


class SpareOnChain(CheckError):
    """A spare flop that a scan chain runs through."""


def resolve(module, net):
    seen = 0
    while net in module.aliases and seen < 16:
        net, seen = module.aliases[net], seen + 1
    return net


class Graph:
    """Loads of every net of one module, for tracing forward."""

    def __init__(self, module, blocks):
        self.module = module
        self.loads = {}
        self.outputs = {}
        self.flops = []
        self.spares = []
        for master, name, pins in module.instances:
            block = blocks.get(master)
            for pin, nets in pins.items():
                if block is not None:
                    width, direction = block.ports[pin]
                    bits = [f"{pin}[{width - 1 - order}]" if width > 1 else pin for order in range(len(nets))]
                    outgoing = direction == "output"
                else:
                    bits, outgoing = [pin], pin in OUTPUT_PINS
                for bit, net in zip(bits, nets):
                    net = resolve(module, net)
                    if outgoing:
                        self.outputs[(name, bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((master, name, bit))
            if name.startswith(SPARE_PREFIX):
                if FLOP.match(master):
                    self.spares.append(name)
            elif master.startswith("SDFH"):
                self.flops.append(name)
        self.ports = {}
        for port, (width, direction) in module.ports.items():
            for bit in module.bits(port):
                if direction == "output":
                    self.ports[resolve(module, bit)] = bit

    def next_stops(self, net, depth=0):
        """Scan inputs that a net reaches through buffers, inverters and AND gates, with the inversion on the way."""
        found = []
        if self.ports.get(net, "").startswith("scan_out"):
            found.append((("port", self.ports[net]), 0))
        for master, name, pin in self.loads.get(net, []):
            if name.startswith(SPARE_PREFIX) and FLOP.match(master) and pin in ("SI", "D"):
                found.append((("spare", name, pin), 0))
            elif master.startswith("SDFH") and pin == "SI":
                found.append((("flop", name), 0))
            elif master.startswith("SDFH") or depth >= 40:
                continue
            elif master == "adapt_lane" and pin.startswith("scan_in"):
                found.append((("block", name, pin), 0))
            elif PASSING.match(master) and (name, "Y") in self.outputs:
                inverting = 1 if master.startswith("INV") else 0
                for stop, parity in self.next_stops(self.outputs[(name, "Y")], depth + 1):
                    found.append((stop, parity ^ inverting))
        return found


def trace(graph, start_port, lane_chains):
    """Flops (with lane chains counted in), inversion and flops passed of one chain."""
    net = resolve(graph.module, start_port)
    length, parity, members = 0, 0, []
    while True:
        stops = graph.next_stops(net)
        # A spare flop whose D hangs on a chain net beside the next scan input
        # is in use, and the chain goes on. One that takes the chain on SI, or
        # ends it on D, is on the chain.
        spares = [stop for stop, _ in stops if stop[0] == "spare"]
        stops = [stop for stop in stops if stop[0][0] != "spare"]
        on_chain = [stop for stop in spares if stop[2] == "SI" or not stops]
        if on_chain:
            raise SpareOnChain(f"chain {re.sub(r'[^0-9]', '', start_port) or 0}: spare flop {on_chain[0][1]} "
                               f"on the chain after {length} flops")
        if len(stops) != 1:
            where = members[-1] if members else start_port
            raise CheckError(f"chain from {start_port} has {len(stops)} next stops after {where} "
                             f"({length} flops traced)")
        stop, inversion = stops[0]
        parity ^= inversion
        if stop[0] == "port":
            return length, parity, members, stop[1]
        if stop[0] == "flop":
            if stop[1] in members:
                raise CheckError(f"chain from {start_port} loops at {stop[1]}")
            members.append(stop[1])
            length += 1
            parity ^= 1
            net = graph.outputs[(stop[1], "QN")]
        else:
            _, instance, pin = stop
            chain = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
            lane_length, lane_parity = lane_chains[chain]
            length += lane_length
            parity ^= lane_parity
            net = graph.outputs[(instance, pin.replace("scan_in", "scan_out"))]


def layout_lengths(log):
    """Chain lengths as the layout's scan stitching printed them."""
    if not log or not Path(log).is_file():
        return {}
    return {int(index): int(count) for index, count in re.findall(r"^Scan chain (\d+): (\d+) flops", Path(log).read_text(), re.M)}


def trace_level(path, top, lane_chains=None, blocks=None):
    modules = read_netlist(path, keep=kept)
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    module = modules[top]
    graph = Graph(module, blocks or {})
    width = module.ports.get("scan_in", (0, ""))[0]
    if width == 0:
        raise CheckError(f"{path}: {top} has no scan_in port")
    chains = {}
    covered = []
    for index in range(width):
        source = f"scan_in[{index}]" if width > 1 else "scan_in"
        length, parity, members, end = trace(graph, source, lane_chains or {})
        expected_end = source.replace("scan_in", "scan_out")
        if end != expected_end:
            raise CheckError(f"{path}: chain from {source} ends at {end}, not {expected_end}")
        chains[index] = (length, parity, len(members))
        covered.extend(members)
    missing = len(graph.flops) - len(set(covered))
    return modules, chains, missing, len(graph.spares)


def harness(path, module, chains, cycles, seed):
    """Testbench that shifts a random pattern into every chain and prints both ends each cycle."""
    width = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port, (port_width, direction) in sorted(module.ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{port_width - 1}:0] {port};")
    connections = ",\n    ".join(f".{port}({port})" for port in sorted(module.ports))
    lines.append(f"  {module.name} dut (\n    {connections}\n  );")
    fixed = {"test_mode": 1, "scan_en": 1, "core_rst_n": 1, "cfg_rst_n": 1, "lane_rst_n": 1, "trst_n": 0}
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    for port, (port_width, direction) in sorted(module.ports.items()):
        if direction == "input" and port != "scan_in":
            lines.append(f"    {port} = {fixed.get(port, 0)};")
    lines.append(f"    scan_in = 0;")
    lines.append(f"    void'($urandom({seed}));")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (int bit_index = 0; bit_index < {width}; bit_index++) scan_in[bit_index] = $urandom_range(1);")
    lines.append(f"      #{PERIOD_NS // 2} core_clk = 1;")
    lines.append(f"      #{PERIOD_NS // 2} core_clk = 0;")
    lines.append('      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);')
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def copy_netlist(source, target):
    """The netlist with every threshold mapped onto the RVT models and without physical cells."""
    text = Path(source).read_text()
    text = re.sub(r"^\s*(FILLER|FILLERxp5|DECAP\w*|TAPCELL\w*)_ASAP7_75t_\w+\s+[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
    Path(target).write_text(text)


def measured_delay(inputs, outputs, chain, width):
    """Shift delay (cycles from scan_in to scan_out) and inversion at which the streams agree to the end."""
    bit = width - 1 - chain
    sent = [word[bit] for word in inputs]
    seen = [word[bit] for word in outputs]
    count = len(sent)
    for delay in range(0, count - EXTRA_CYCLES // 2):
        for inversion in (0, 1):
            if all(seen[time] in "01" and int(seen[time]) == int(sent[time - delay]) ^ inversion
                   for time in range(delay, count)):
                return delay, inversion
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("adapt_lane", "adapt_top"))
    parser.add_argument("--netlist", help="the level's netlist (default: final.v, else place.v)")
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top")
    parser.add_argument("--layout-log", help="log of the stitching, with its 'Scan chain N: M flops' lines")
    parser.add_argument("--layout", required=True, help="layout folder with one folder a level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", help="the simulator command, as tools.mk gives it, in place of Verilator")
    arguments = parser.parse_args()

    def pick(level, given):
        if given:
            return Path(given), "given"
        for stage in ("final", "place"):
            path = Path(arguments.layout) / level / f"{stage}.v"
            if path.is_file():
                return path, stage
        raise CheckError(f"no final.v or place.v under {arguments.layout}/{level}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lane_path, lane_stage = pick("adapt_lane", arguments.lane_netlist if arguments.level == "adapt_top"
                                 else arguments.netlist)
    label = f"scan-shift {arguments.level}"
    try:
        lane_modules, lane_chains, lane_missing, lane_spares = trace_level(lane_path, "adapt_lane")
    except SpareOnChain as fault:
        return verdict(label, False, f"{fault} ({lane_path})")
    if lane_missing:
        raise CheckError(f"{lane_path}: {lane_missing} scan flops are in no chain")
    lane_lengths = {index: (length, parity) for index, (length, parity, _) in lane_chains.items()}
    sources = [lane_path]
    notes = [f"lane {lane_stage}"]

    if arguments.level == "adapt_lane":
        module, chains, spares = lane_modules["adapt_lane"], lane_chains, lane_spares
        expected_log = arguments.layout_log or (None if arguments.netlist else f"{arguments.layout}/adapt_lane/place.log")
        own = dict(chains)
    else:
        top_path, top_stage = pick("adapt_top", arguments.netlist)
        try:
            modules, chains, missing, spares = trace_level(top_path, "adapt_top", lane_lengths,
                                                           {"adapt_lane": lane_modules["adapt_lane"]})
        except SpareOnChain as fault:
            return verdict(label, False, f"{fault} ({top_path})")
        if missing:
            raise CheckError(f"{top_path}: {missing} of the top's scan flops are in no chain")
        module = modules["adapt_top"]
        sources.insert(0, top_path)
        notes.insert(0, f"top {top_stage}")
        expected_log = arguments.layout_log or (None if arguments.netlist else f"{arguments.layout}/adapt_top/place.log")
        own = {index: chain for index, chain in chains.items() if chain[2] > 0 and index >= 32}

    # Own chains against what the stitching reported
    reported = layout_lengths(expected_log)
    for index, (length, _, flops) in own.items():
        if index in reported and reported[index] != flops:
            raise CheckError(f"chain {index} holds {flops} flops in the netlist, but the layout stitched {reported[index]}")
    too_long = [index for index, (_, _, flops) in chains.items() if flops > MOST_FLOPS]

    # Simulation
    copies = []
    for source in sources:
        copy = out / f"{Path(source).stem}_{Path(source).parent.name}.v"
        copy_netlist(source, copy)
        copies.append(copy)
    cycles = max(length for length, _, _ in chains.values()) + EXTRA_CYCLES
    harness(out / "scan_shift_tb.sv", module, chains, cycles, arguments.seed)

    sources_to_build = [*map(str, copies), *map(str, MACRO_FILES), *map(str, MODEL_FILES)]
    if arguments.simulate:
        command = [*shlex.split(arguments.simulate), *sources_to_build, str(out / "scan_shift_tb.sv"),
                   "--top", "scan_shift_tb"]
        simulator = "the simulator"
    else:
        # The model is compiled without optimisation, which takes the lane's
        # build from 15 minutes to 2. It runs for only about a thousand cycles.
        build = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.jobs),
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                 "--Mdir", str(out / "obj"), "-o", "scan_shift_tb", str(out / "scan_shift_tb.sv"), *sources_to_build]
        with open(out / "build.log", "w") as log:
            if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
                raise CheckError(f"the netlist simulation did not build; see {out / 'build.log'}")
        command = [str(out / "obj" / "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed + 1}"]
        simulator = "Verilator"
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "run.log").write_text(result.stdout + result.stderr)
    samples = [line.split()[2:] for line in result.stdout.splitlines() if line.startswith("SHIFT ")]
    if result.returncode or len(samples) != cycles:
        raise CheckError(f"the simulation ended after {len(samples)} of {cycles} cycles; see {out / 'run.log'}")
    inputs, outputs = [sample[0] for sample in samples], [sample[1] for sample in samples]

    # Each chain's delay is one cycle short of its length, because the output is read after the edge.
    failures = []
    width = len(chains)
    for index, (length, parity, _) in sorted(chains.items()):
        delay, inversion = measured_delay(inputs, outputs, index, width)
        if delay is None:
            failures.append(f"chain {index}: no shifted pattern seen (expected after {length})")
        elif delay + 1 != length or inversion != parity:
            failures.append(f"chain {index}: pattern after {delay + 1} {'inverted' if inversion else 'upright'}, "
                            f"expected after {length} {'inverted' if parity else 'upright'}")
    lengths = sorted(length for length, _, _ in chains.values())
    text = (f"{width} chains of {lengths[0]} to {lengths[-1]} flops shifted at {PERIOD_NS} ns in {simulator} "
            f"on {', '.join(notes)}, {spares} spare flops on no chain"
            f" ({'; '.join(str(path) for path in sources)})")
    if too_long:
        failures.append(f"chains {too_long} hold more than {MOST_FLOPS} flops of their own")
    if failures:
        return verdict(label, False, f"{'; '.join(failures[:4])}; {text}")
    return verdict(label, True, text)


if __name__ == "__main__":
    run("scan-shift", main)
