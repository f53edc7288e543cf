#!/usr/bin/env python3
"""Where each level settles, release 1.2's lane model against release 1.3's.

Both models take the same stream: four symbols a cycle, each on a random level
k, with a soft output drawn around that level's reset value from a
distribution of its own (below), and S_level as given (0 by default, a step
of one soft-output LSB). For each level the script prints the median of the
soft outputs that chose it and the level over the second half of the run, in
soft-output LSBs (level / 64): its mean, its range, and the mean less the
median. Release 1.2 counts an exact zero as a positive error, so a level
settles above the median; release 1.3 moves no level on a zero.

    python3 scripts/eco/level_bias.py [--old model/adapt_lane.py]
        [--new build/eco/src/model/adapt_lane.py] [--cycles 100000] [--level-shift 0]
"""

import argparse
import importlib.util
import pathlib
import random
import statistics
import subprocess

RESET_SOFT = (-288, -96, 96, 288)

# Soft output less the reset value: (offsets, weights), each with a single
# median at 0; levels 0, 1 and 3 symmetric, level 2 skewed upwards
DISTRIBUTIONS = (
    ("uniform -3..+3", (range(-3, 4), None)),
    ("rounded normal, sigma 1.5", None),
    ("skewed: -2 .10, -1 .15, 0 .30, +1 .20, +3 .25", ((-2, -1, 0, 1, 3), (10, 15, 30, 20, 25))),
    ("rounded normal, sigma 4", None),
)


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def draw(rng, level):
    if level == 1:
        return round(rng.gauss(0, 1.5))
    if level == 3:
        return round(rng.gauss(0, 4))
    offsets, weights = DISTRIBUTIONS[level][1]
    return rng.choices(list(offsets), weights)[0]


def stream(cycles, seed):
    rng = random.Random(seed)
    rows = []
    for _ in range(cycles):
        rows.append([(level, RESET_SOFT[level] + draw(rng, level))
                     for level in (rng.randrange(4) for _ in range(4))])
    return rows


def run(module, rows, level_shift):
    lane = module.Lane()
    for group in range(module.GROUPS):
        for context in range(module.CONTEXTS):
            lane.poke(group, context, (0, 0, 0, 0))
    settings = module.Settings(level_shift=level_shift)
    window = (0,) * 19
    history = []
    for row in rows + [[]] * 2:
        symbols = [module.Symbol(window=window, soft=soft, d_prev=0, d_cur=level, d_next=0)
                   for level, soft in row]
        symbols += [None] * (module.SYMBOLS - len(symbols))
        lane.step(tuple(symbols), settings)
        history.append(tuple(lane.levels))
    return history[2:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", default="model/adapt_lane.py", help="release 1.2's lane model")
    parser.add_argument("--new", default="build/eco/src/model/adapt_lane.py",
                        help="release 1.3's, as make eco-src patches it")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--level-shift", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], stdout=subprocess.PIPE, text=True).stdout.strip()
    rows = stream(args.cycles, args.seed)
    old = run(load(args.old, "lane_release_1_2"), rows, args.level_shift)
    new = run(load(args.new, "lane_release_1_3"), rows, args.level_shift)

    print(f"commit {commit}, {args.cycles} cycles of four symbols, S_level {args.level_shift}, seed {args.seed}")
    print(f"release 1.2: {args.old}; release 1.3: {args.new}")
    print("levels over the second half of the run, in soft-output LSBs (level / 64)")
    header = (f"{'level':>5}  {'soft outputs around the reset value':<44} {'symbols':>7} {'median':>7}  "
              f"{'1.2 mean':>9} {'1.2 range':>15} {'1.2 bias':>8}  "
              f"{'1.3 mean':>9} {'1.3 range':>15} {'1.3 bias':>8}")
    print(header)
    half = len(rows) // 2
    for level in range(4):
        softs = [soft for row in rows for d, soft in row if d == level]
        median = statistics.median(softs)
        cells = []
        for history in (old, new):
            values = [levels[level] / 64 for levels in history[half:]]
            mean = statistics.fmean(values)
            cells.append(f"{mean:9.3f} {f'{min(values):.3f} to {max(values):.3f}':>15} {mean - median:+8.3f}")
        print(f"{level:>5}  {DISTRIBUTIONS[level][0]:<44} {len(softs):>7} {median:>7g}  {cells[0]}  {cells[1]}")


if __name__ == "__main__":
    main()
