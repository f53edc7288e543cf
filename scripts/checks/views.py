#!/usr/bin/env python3
"""Compare a timing view's port slacks with its level's own, arc by arc.

Each file holds one line a port and instance (view_arcs.tcl): the setup and
hold slack of the port's rising and falling edge, with zero port delays
against the ideal clock edge, so that a slack differs only by the arc. A view
is optimistic where its slack is larger.

usage: views.py LEVEL CORNER LEVEL_SLACKS VIEW_SLACKS
"""

import os
import sys

OPTIMISTIC_PS = 3.0
PESSIMISTIC_PS = 10.0
ARCS = ("setup rise", "setup fall", "hold rise", "hold fall")


def read(path):
    slacks = {}
    if not os.path.isfile(path):
        sys.exit(f"FAIL views: no slacks file {path}")
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7:
                sys.exit(f"FAIL views: {path}: unparsed line: {line.strip()}")
            slacks[(words[0], words[1])] = (words[2], words[3:])
    return slacks


def main():
    level, corner, level_path, view_path = sys.argv[1:5]
    label = f"{level} {corner.upper()}"
    own = read(level_path)
    view = read(view_path)
    if not own or not view:
        print(f"FAIL views: {label}: no slacks in {level_path if not own else view_path}")
        return 1
    if set(own) != set(view):
        missing = sorted(set(own) ^ set(view))
        print(f"FAIL views: {label}: {len(missing)} ports timed on one side only, such as {missing[:3]}")
        return 1

    worst_optimistic = (float("-inf"), "")
    worst_pessimistic = (float("-inf"), "")
    one_sided = []
    compared = 0
    for key in sorted(own):
        direction, own_slacks = own[key]
        view_slacks = view[key][1]
        for arc, mine, theirs in zip(ARCS, own_slacks, view_slacks):
            if mine == "none" and theirs == "none":
                continue
            where = f"{key[0]}/{key[1]} ({direction}) {arc}"
            if mine == "none" or theirs == "none":
                one_sided.append(where)
                continue
            compared += 1
            error = float(theirs) - float(mine)
            if error > worst_optimistic[0]:
                worst_optimistic = (error, where)
            if -error > worst_pessimistic[0]:
                worst_pessimistic = (-error, where)

    if one_sided:
        print(f"FAIL views: {label}: {len(one_sided)} arcs timed on one side only, such as {one_sided[:3]}")
        return 1
    if not compared:
        print(f"FAIL views: {label}: no arc compared")
        return 1
    passed = worst_optimistic[0] <= OPTIMISTIC_PS and worst_pessimistic[0] <= PESSIMISTIC_PS
    print(f"{'PASS' if passed else 'FAIL'} views: {label}: {compared} arcs, "
          f"most optimistic {worst_optimistic[0]:+.2f} ps at {worst_optimistic[1]} (limit {OPTIMISTIC_PS:.0f}), "
          f"most pessimistic {worst_pessimistic[0]:+.2f} ps at {worst_pessimistic[1]} (limit {PESSIMISTIC_PS:.0f})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
