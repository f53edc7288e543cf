#!/usr/bin/env python3
"""Cones of the patched registers, from a new synthesis, as a patch for the ECO stage.

The registers that the RTL change touches are named on the command line. Their
D cones in the new netlist, up to registers, macros and ports, make the patch,
with the boundary nets named by the register pin or port that drives them.
Every other sink (a register input, a macro input or an output port) must give
the same values in both netlists under the same random values at that
boundary (1,024 patterns), so that a register left out of the list shows here
before the equivalence check of sign-off.
"""

import argparse
import fnmatch
import gzip
import hashlib
import pathlib
import re
import sys

sys.setrecursionlimit(100000)

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?$")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_output_pins(liberty_files):
    """Output pins of every cell, with their functions, from the Liberty files."""
    outputs = {}
    cell = None
    pin = None
    for path in liberty_files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            for line in file:
                text = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, {})
                    continue
                found = re.match(r"(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", text)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].setdefault(pin, None)
                found = re.match(r"function\s*:\s*\"(.*)\"\s*;", text)
                if found and cell and pin in outputs.get(cell, {}):
                    outputs[cell][pin] = found.group(1)
    return outputs


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and the module's port directions."""
    instances = {}
    ports = {}
    current = None
    with open(path) as file:
        for line in file:
            found = re.match(r"^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if found and current is None:
                direction, _, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            found = INSTANCE.match(line)
            if found:
                current = (found.group(1), unescape(found.group(2)), {})
                continue
            if current is None:
                continue
            found = CONNECTION.match(line)
            if found:
                pin, text = found.group(1), found.group(2).strip()
                if text.startswith("{"):
                    bits = [unescape(bit.strip()) for bit in text.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        current[2][f"{pin}[{index}]"] = bit
                else:
                    current[2][pin] = unescape(text)
            elif line.strip() == ");":
                instances[current[1]] = (current[0], current[2])
                current = None
    return instances, ports


class Netlist:
    def __init__(self, path, outputs):
        self.instances, self.ports = read_netlist(path)
        self.outputs = outputs
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.outputs.get(master, ())

    def is_boundary(self, name):
        master = self.instances[name][0]
        return master.startswith(("DFF", "SDF", "ICG")) or not master.endswith("_ASAP7_75t_R") \
            and not master.endswith("_ASAP7_75t_L") and not master.endswith("_ASAP7_75t_SL")

    def is_gate(self, name):
        master = self.instances[name][0]
        return not self.is_boundary(name) and not master.startswith("TIE")

    def source(self, net):
        """Boundary name of a net: a register or macro pin, a port or a tie."""
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if self.is_boundary(name):
                return ("pin", name, pin)
            if master.startswith("TIEHI"):
                return ("tie", "1")
            if master.startswith("TIELO"):
                return ("tie", "0")
            return None
        if self.ports.get(net) == "input":
            return ("port", net)
        if net in ("1'b0", "1'b1"):
            return ("tie", net[-1])
        raise ValueError(f"net {net} has no driver")

    def value(self, net):
        """Values of a net under random boundary values, one bit a pattern."""
        if net in self.memo:
            return self.memo[net]
        boundary = self.source(net)
        if boundary is not None:
            if boundary[0] == "tie":
                result = MASK if boundary[1] == "1" else 0
            else:
                seed = hashlib.sha256(repr(boundary).encode()).digest()
                result = int.from_bytes(hashlib.shake_256(seed).digest(PATTERNS // 8), "little")
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            function = self.outputs[master][pin]
            if function is None:
                raise ValueError(f"{master} pin {pin} has no function")
            values = {input_pin: self.value(input_net) for input_pin, input_net in pins.items()
                      if not self.is_output(master, input_pin)}
            expression = re.sub(r"[A-Za-z_]\w*", lambda word: f"values['{word.group(0)}']", function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            result = eval(expression, {"values": values, "MASK": MASK}) & MASK
        self.memo[net] = result
        return result

    def sinks(self):
        """Every sink as (kind, name, pin) with its net."""
        for name, (master, pins) in sorted(self.instances.items()):
            if self.is_boundary(name):
                for pin, net in sorted(pins.items()):
                    if not self.is_output(master, pin) and pin != "CLK":
                        yield ("pin", name, pin), net
        for port, direction in sorted(self.ports.items()):
            if direction == "output":
                yield ("port", port), port

    def cone(self, net, gates):
        if net in self.driver and self.source(net) is None:
            name = self.driver[net][0]
            if name not in gates:
                gates.add(name)
                master, pins = self.instances[name]
                for pin, input_net in pins.items():
                    if not self.is_output(master, pin):
                        self.cone(input_net, gates)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", type=pathlib.Path)
    parser.add_argument("new", type=pathlib.Path)
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--patch", type=pathlib.Path, required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patched registers, * as wildcard")
    args = parser.parse_args()

    outputs = read_output_pins(args.liberty)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    old_sinks = dict(old.sinks())
    new_sinks = dict(new.sinks())
    if set(old_sinks) != set(new_sinks):
        sys.exit(f"the sinks differ: {sorted(set(old_sinks) ^ set(new_sinks))[:10]}")

    changed = [sink for sink in new_sinks
               if sink[0] == "pin" and sink[2] == "D" and any(fnmatch.fnmatchcase(sink[1], pattern)
                                                               for pattern in args.registers)]
    if not changed:
        sys.exit(f"no register matches {args.registers}")
    differing = [sink for sink, net in new_sinks.items()
                 if sink not in changed and new.value(net) != old.value(old_sinks[sink])]
    if differing:
        sys.exit(f"{len(differing)} sinks outside the patch differ, such as {' '.join(differing[0])}")
    same = sum(new.value(new_sinks[sink]) == old.value(old_sinks[sink]) for sink in changed)
    gates = set()
    for sink in changed:
        new.cone(new_sinks[sink], gates)

    # Patch: one line a gate or sink, nets inside the cone named after the new netlist's
    def reference(net):
        boundary = new.source(net)
        if boundary is None:
            return f"net {net}"
        return " ".join(boundary)

    with open(args.patch, "w") as file:
        for name in sorted(gates):
            master, pins = new.instances[name]
            connections = " ".join(f"{{{pin} {{{reference(net)}}}}}" for pin, net in sorted(pins.items()))
            file.write(f"gate {{{name}}} {master} {{{connections}}}\n")
        for sink in sorted(changed):
            file.write(f"sink {{{' '.join(sink)}}} {{{reference(new_sinks[sink])}}}\n")

    print(f"sinks: {len(new_sinks)}, of which {len(new_sinks) - len(changed)} agree under random values")
    print(f"patched registers: {len(changed)}, of which {same} agree under random values")
    print(f"gates in the changed cones: {len(gates)}")
    masters = {}
    for name in gates:
        base = new.instances[name][0]
        masters[base] = masters.get(base, 0) + 1
    for master, count in sorted(masters.items(), key=lambda item: -item[1])[:12]:
        print(f"  {count:5d} {master}")


if __name__ == "__main__":
    main()
