#!/usr/bin/env python3
"""Nets whose global route guides cross a window, by layer and by name stem.

    python3 scripts/diag/route_window.py GUIDE X1 Y1 X2 Y2 [--dbu 1000]
"""

import argparse
import collections
import re


def guides(path):
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                continue
            if words[0] == ")":
                net = None
                continue
            if net is None:
                net = words[0]
                continue
            x1, y1, x2, y2 = map(int, words[:4])
            yield net, (x1, y1, x2, y2), words[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("box", nargs=4, type=float)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    wx1, wy1, wx2, wy2 = (round(v * args.dbu) for v in args.box)
    by_layer = collections.defaultdict(set)
    for net, (x1, y1, x2, y2), layer in guides(args.guide):
        if x1 < wx2 and x2 > wx1 and y1 < wy2 and y2 > wy1:
            by_layer[layer].add(net)
    nets = set().union(*by_layer.values()) if by_layer else set()
    print(f"window ({args.box[0]}, {args.box[1]}) to ({args.box[2]}, {args.box[3]}) um: {len(nets)} nets")
    for layer in sorted(by_layer):
        print(f"  {layer}: {len(by_layer[layer])} nets")
    stems = collections.Counter(re.sub(r"\\?\[\d+\\?\]|\d+", "#", net) for net in nets)
    print("name stems:")
    for stem, count in stems.most_common(args.top):
        print(f"  {count:5d} {stem}")


if __name__ == "__main__":
    main()
