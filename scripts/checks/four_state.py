"""Four-state simulation of the top: no control output is unknown after reset, on the RTL and the netlists."""
import argparse
import json
import shlex
import subprocess
from pathlib import Path

from layout_files import PLATFORM, CheckError, run, verdict
from scan_shift import MODEL_FILES, copy_netlist

CLOCK_GATE_MODEL = PLATFORM / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_FILES = ["sim/macro_fault_pkg.sv", "sim/fakeregfile_64x64.sv"]
BENCH = Path(__file__).with_name("four_state_tb.sv")


def simulate(simulate_command, files, out, label):
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"missing source {path}")
    out.mkdir(parents=True, exist_ok=True)
    command = [*shlex.split(simulate_command), *map(str, files), str(BENCH), "--top", "four_state_tb"]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "run.log").write_text(result.stdout + result.stderr)

    lines = [line for line in result.stdout.splitlines() if line.startswith(("FOUR-STATE", "UNKNOWN"))]
    final = [line for line in lines if line.startswith("FOUR-STATE")]
    if not final:
        return verdict("four-state", False, f"the simulation of {label} ended without a verdict "
                                            f"(exit {result.returncode}); see {out / 'run.log'}")
    passed = final[-1].startswith("FOUR-STATE PASS") and result.returncode == 0
    unknown = [line for line in lines if line.startswith("UNKNOWN")][:1]
    text = f"{final[-1].split(':', 1)[1].strip()}, on {label}" + (f"; first: {unknown[0][8:]}" if unknown else "")
    return verdict("four-state", passed, text)


def netlist_files(layout, out):
    """Copies of the top's and the lane's latest netlists on the RVT models, and their stages."""
    copies, stages = [], []
    for level in ("adapt_lane", "adapt_top"):
        source = next((Path(layout) / level / f"{stage}.v" for stage in ("final", "place")
                       if (Path(layout) / level / f"{stage}.v").is_file()), None)
        if source is None:
            raise CheckError(f"no final.v or place.v under {layout}/{level}")
        copy = out / f"{level}.v"
        copy_netlist(source, copy)
        copies.append(copy)
        stages.append(f"{level} {source.stem}")
    return copies, stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="the simulator command, as tools.mk gives it")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="*", help="design files in place of the design's own RTL")
    parser.add_argument("--netlists", metavar="LAYOUT", help="also run the levels' netlists from this layout folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)

    if arguments.files:
        files, label = arguments.files, "the given files"
    else:
        if not Path(arguments.design).is_file():
            raise CheckError(f"missing {arguments.design}")
        files, label = json.loads(Path(arguments.design).read_text())["files"], "the RTL"
    passed = simulate(arguments.simulate, [*MACRO_FILES, CLOCK_GATE_MODEL, *files], out / "rtl", label)

    if arguments.netlists:
        (out / "netlists").mkdir(parents=True, exist_ok=True)
        copies, stages = netlist_files(arguments.netlists, out / "netlists")
        passed &= simulate(arguments.simulate, [*MACRO_FILES, *MODEL_FILES, *copies], out / "netlists",
                           f"the netlists ({', '.join(stages)})")
    return passed


if __name__ == "__main__":
    run("four-state", main)
