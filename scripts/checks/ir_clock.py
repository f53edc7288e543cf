"""Static drop at every clock buffer and per lane instance, summed over the lane and the top grid."""
import argparse
import math
from pathlib import Path

from layout_files import CheckError, latest_stage, read_def, read_voltages, run, verdict

SUPPLY_V = 0.7
RAILS = ("VDD", "VSS")
# Clock buffers keep 10% of margin under the 2% target.
CLOCK_BUFFER_PCT = 1.8
INSTANCE_PCT = 3.0
SCALE = 1.25


def drop(rail, volts):
    return SUPPLY_V - volts if rail == "VDD" else volts


def clock_buffers(def_path):
    """Location of every cell that drives a clock net, by name."""
    _, components, nets = read_def(def_path, nets=True)
    places = {entry["name"]: entry for entry in components}
    drivers = set()
    for net in nets:
        if net["use"] == "CLOCK":
            drivers.update(instance for instance, pin in net["connections"] if pin in ("Y", "GCLK"))
    if not drivers:
        raise CheckError(f"{def_path}: no clock net with a driving cell")
    return {name: places[name] for name in drivers}


def lane_placements(def_path, lane_master):
    _, components, _ = read_def(def_path)
    lanes = sorted((entry for entry in components if entry["master"] == lane_master), key=lambda entry: entry["name"])
    if len(lanes) != 8:
        raise CheckError(f"{def_path}: {len(lanes)} instances of {lane_master}, not 8")
    for lane in lanes:
        if lane["orient"] != "N":
            raise CheckError(f"{def_path}: {lane['name']} is placed {lane['orient']}; only R0 (N) is handled")
    return lanes


def rows_by_instance(rows, rail):
    found = {}
    for instance, terminal, _, x, y, volts in rows:
        if terminal == rail:
            found.setdefault(instance, []).append((x, y, drop(rail, volts)))
    return found


def nearest(points, x, y):
    return min(points, key=lambda point: math.hypot(point[0] - x, point[1] - y))


def worst_drops(names, rows, rail, report):
    """Worst drop of each named cell; every cell must have a row."""
    missing = sorted(name for name in names if name not in rows)
    if missing:
        raise CheckError(f"{rail}: {len(missing)} of {len(names)} clock cells have no row in {report}, "
                         f"such as {missing[0]}")
    return {name: max(point[2] for point in rows[name]) for name in names}


def pct(volts):
    return 100 * volts / SUPPLY_V


def judge(item, worst, limit_pct, where):
    """One verdict at virus power and one at 1.25 times, against the limit scaled to each."""
    first = verdict(f"{item} at 1x", pct(worst) <= limit_pct / SCALE,
                    f"{pct(worst):.2f}% of {SUPPLY_V} V at virus power, at most {limit_pct / SCALE:.2f}%, at {where}")
    second = verdict(f"{item} at {SCALE}x", SCALE * pct(worst) <= limit_pct,
                     f"{SCALE * pct(worst):.2f}% of {SUPPLY_V} V, at most {limit_pct:.2f}%, at {where}")
    return first and second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-ir", required=True, help="folder of the lane's NET.voltage.csv")
    parser.add_argument("--top-ir", required=True, help="folder of the top's NET.voltage.csv")
    parser.add_argument("--layout", required=True, help="layout folder with one folder a level")
    parser.add_argument("--lane-def", help="routed lane DEF (default: the sign-off run's, else the layout's latest)")
    parser.add_argument("--top-def", help="routed top DEF (default: the sign-off run's, else the layout's latest)")
    arguments = parser.parse_args()

    # The DEF that each sign-off run exported goes with its drop report.
    def level_def(given, ir, level):
        if given:
            return Path(given)
        exported = Path(ir).parent / "layout" / "final.def"
        return exported if exported.is_file() else latest_stage(Path(arguments.layout) / level)[1]

    lane_def = level_def(arguments.lane_def, arguments.lane_ir, "adapt_lane")
    top_def = level_def(arguments.top_def, arguments.top_ir, "adapt_top")
    lane_buffers = clock_buffers(lane_def)

    # The lane's own share, shown before the top's reports are needed
    lane_drops = {}
    lane_worst = {}
    for rail in RAILS:
        lane_rows = rows_by_instance(read_voltages(Path(arguments.lane_ir) / f"{rail}.voltage.csv"), rail)
        lane_drops[rail] = worst_drops(lane_buffers, lane_rows, rail, "the lane's drop report")
        lane_worst[rail] = max(point[2] for points in lane_rows.values() for point in points)
        name = max(lane_drops[rail], key=lane_drops[rail].get)
        print(f"NOTE ir-clock lane {rail}: {pct(lane_drops[rail][name]):.2f}% at clock buffer {name}, "
              f"{pct(lane_worst[rail]):.2f}% worst in the lane")

    lanes = lane_placements(top_def, "adapt_lane")
    top_buffers = clock_buffers(top_def)

    worst_lane_buffer = (-1.0, "")
    worst_top_buffer = (-1.0, "")
    worst_instance = (-1.0, "")
    for rail in RAILS:
        top_report = Path(arguments.top_ir) / f"{rail}.voltage.csv"
        top_rows = rows_by_instance(read_voltages(top_report), rail)

        # Top clock cells: trunk, branches, gates and their buffers
        top_drops = worst_drops(top_buffers, top_rows, rail, top_report)
        top_name = max(top_drops, key=top_drops.get)
        if top_drops[top_name] > worst_top_buffer[0]:
            worst_top_buffer = (top_drops[top_name], f"{top_name} {rail}")

        for lane in lanes:
            points = top_rows.get(lane["name"])
            if not points:
                raise CheckError(f"{rail}: {lane['name']} has no row in {top_report}")

            # Lane instance, both levels
            top_drop = max(point[2] for point in points)
            if lane_worst[rail] + top_drop > worst_instance[0]:
                worst_instance = (lane_worst[rail] + top_drop, f"{lane['name']} {rail}: lane {pct(lane_worst[rail]):.2f}% "
                                                               f"+ top {pct(top_drop):.2f}%")

            # Lane clock buffers, each with the top's drop at the lane's supply
            # node nearest to it
            for name, place in lane_buffers.items():
                top_drop = nearest(points, lane["x"] + place["x"], lane["y"] + place["y"])[2]
                total = lane_drops[rail][name] + top_drop
                if total > worst_lane_buffer[0]:
                    worst_lane_buffer = (total, f"{lane['name']}/{name} {rail}: lane {pct(lane_drops[rail][name]):.2f}% "
                                                f"+ top {pct(top_drop):.2f}%")

        # Sign-off's top report stands for a lane by one node a rail, joined to
        # every lane supply pin, so every buffer of a lane reads the same top drop.
        nodes = "/".join(str(count) for count in sorted({len(top_rows[lane["name"]]) for lane in lanes}))
        print(f"NOTE ir-clock top {rail}: {nodes} node for each lane instance in the top's report, "
              f"{pct(top_drops[top_name]):.2f}% worst at the top's own clock cells ({top_name})")

    lane_passed = judge(f"ir-clock lane buffers ({len(lane_buffers)} in each of 8 lanes)", worst_lane_buffer[0],
                        CLOCK_BUFFER_PCT, worst_lane_buffer[1])
    top_passed = judge(f"ir-clock top buffers ({len(top_buffers)} clock cells of the top)", worst_top_buffer[0],
                       CLOCK_BUFFER_PCT, worst_top_buffer[1])
    instance_passed = judge("ir-clock instances", worst_instance[0], INSTANCE_PCT, worst_instance[1])
    return lane_passed and top_passed and instance_passed


if __name__ == "__main__":
    run("ir-clock", main)
