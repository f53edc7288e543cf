#!/usr/bin/env python3
"""Hand-written mutants on the lines that release 1.3's ECO changed.

Each mutant is applied to a scratch copy of the patched sources (make eco-src
writes them into build/eco/src), and the bench runs that concern the level
rule are simulated on it with the project's simulator command, which make
passes in with {files} and {plusargs} where its file list and plusargs go.
The unmutated copy must pass every run first. A mutant is killed when one of
its runs fails or hangs; the script exits with 1 unless every mutant is
killed.

    python3 scripts/eco/mutants.py --src build/eco/src --out build/eco-mutants \\
        --kit CELLS.v --simulate 'SIMULATOR -f {files} ... {plusargs}'
"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

TARGET = "rtl/lane/lane_error_context.sv"
RTL_PATCH = "eco/01-rtl.patch"
TOP_DESIGN = "designs/adapt_top_eco.json"
ECO_SOURCES = "build/eco/src/"
BENCH_FILES = ("sim/macro_fault_pkg.sv", "sim/fakeregfile_64x64.sv", "tb/adapt_tb.sv")
RUNS = ("+test=zero_error", "+test=zero_error +zero_error_part=directed", "+test=zero_error +zero_error_part=vectors",
        "+test=random +seed=2", "+test=forwarding")

IF_LINE = "if (s0_valid[s] && s0_decision[s][3:2] == 2'(k) && !equal[s][k]) begin"
EQUAL_LINE = "equal[s][k] = {s0_soft[s], 6'b0} == level[k];"
NEG_LINE = "neg[s] = below[s][s0_decision[s][3:2]];"
COUNT_LINE = "count = below[s][k] ? count - 4'sd1 : count + 4'sd1;"

# name: (what it stands for, [(line as the ECO left it, mutated line)])
MUTANTS = {
    "equality_ignored": (
        "a zero error moves its level up, as in release 1.2",
        [(IF_LINE, "if (s0_valid[s] && s0_decision[s][3:2] == 2'(k)) begin")]),
    "equality_negative": (
        "a zero error counts as negative and moves its level down",
        [(IF_LINE, "if (s0_valid[s] && s0_decision[s][3:2] == 2'(k)) begin"),
         (COUNT_LINE, "count = (below[s][k] || equal[s][k]) ? count - 4'sd1 : count + 4'sd1;")]),
    "equality_only": (
        "the condition inverted: only zero errors move their level",
        [(IF_LINE, "if (s0_valid[s] && s0_decision[s][3:2] == 2'(k) && equal[s][k]) begin")]),
    "wrong_level_next": (
        "the compare on the next level, (k + 1) mod 4",
        [(EQUAL_LINE, "equal[s][k] = {s0_soft[s], 6'b0} == level[(k + 1) % LEVELS];")]),
    "wrong_level_zero": (
        "the compare on level 0 for every level",
        [(EQUAL_LINE, "equal[s][k] = {s0_soft[s], 6'b0} == level[0];")]),
    "wrong_symbol": (
        "the equality of the next symbol of the cycle",
        [(IF_LINE, "if (s0_valid[s] && s0_decision[s][3:2] == 2'(k) && !equal[(s + 1) % SYMBOLS][k]) begin")]),
    "low_bits_dropped": (
        "the compare on the upper ten bits of the level only",
        [(EQUAL_LINE, "equal[s][k] = s0_soft[s] == level[k][15:6];")]),
    "compare_plus_one": (
        "the compare one LSB off: equal when the level is 64 * y + 1",
        [(EQUAL_LINE, "equal[s][k] = {s0_soft[s], 6'b1} == level[k];")]),
    "below_or_equal": (
        "equal taken as below or equal, so negative errors move nothing either",
        [(EQUAL_LINE, "equal[s][k] = $signed({s0_soft[s], 6'b0}) <= $signed(level[k]);")]),
    # The rule broken in one corner only, to see that the run reaches it
    "floor_zero_moves": (
        "a zero error at -32768 moves its level, as in release 1.2; elsewhere right",
        [(EQUAL_LINE, "equal[s][k] = {s0_soft[s], 6'b0} == level[k] && level[k] != 16'h8000;")]),
    "step_one_zero_moves": (
        "a zero error moves its level when S_level is 6 (a step of 1); right at other shifts",
        [(IF_LINE, "if (s0_valid[s] && s0_decision[s][3:2] == 2'(k) && (!equal[s][k] || s0_level_shift == 4'd6)) begin")]),
    "symbol_3_zero_moves": (
        "a zero error of symbol 3 moves its level; right for symbols 0 to 2",
        [(IF_LINE, "if (s0_valid[s] && s0_decision[s][3:2] == 2'(k) && (!equal[s][k] || s == 3)) begin")]),
    "level_2_zero_moves": (
        "a zero error on level 2 moves it; right on the other levels",
        [(IF_LINE, "if (s0_valid[s] && s0_decision[s][3:2] == 2'(k) && (!equal[s][k] || k == 2)) begin")]),
    "sign_too": (
        "equal used for the sign too: a zero error gives neg = 1 to the taps and statistics",
        [(NEG_LINE, "neg[s] = below[s][s0_decision[s][3:2]] | equal[s][s0_decision[s][3:2]];")]),
    # Not a mutant: the same logic written otherwise. It must survive, and
    # the script must then fail; it is left out unless asked for.
    "equivalent": (
        "no change: !equal written as ~equal on a 1-bit signal",
        [(IF_LINE, "if (s0_valid[s] && s0_decision[s][3:2] == 2'(k) && ~equal[s][k]) begin")]),
}
DEFAULT_MUTANTS = [name for name in MUTANTS if name != "equivalent"]


def ecp_lines(root):
    """Lines that the RTL patch adds, stripped."""
    lines = set()
    for line in (root / RTL_PATCH).read_text().splitlines():
        if line.startswith("+") and not line.startswith("+++"):
            lines.add(line[1:].strip())
    return lines


def mutate(text, edits, changed):
    for old, new in edits:
        if old not in changed and "equal" not in new:
            raise ValueError(f"'{old}' is not a line of the ECO, and the mutant does not read its signal")
        if text.count(old) != 1:
            raise ValueError(f"'{old}' is found {text.count(old)} times in {TARGET}")
        text = text.replace(old, new)
    return text


def file_list(root, src, kit):
    """The top's design files, moved into the copy, and the bench's."""
    design = json.loads((root / TOP_DESIGN).read_text())
    files = [kit]
    for name in design["files"]:
        if not name.startswith(ECO_SOURCES):
            raise ValueError(f"{TOP_DESIGN} names {name}, outside {ECO_SOURCES}")
        files.append(str(src / name[len(ECO_SOURCES):]))
    files += [str(src / name) for name in BENCH_FILES]
    return files


def label(run):
    return run.replace("+test=", "").replace(" +zero_error_part=", ":").replace(" +seed=", ",seed=")


def run_one(command, log, timeout):
    started = time.monotonic()
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True, errors="replace")
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\n[timed out after {timeout} s]\n"
        code = None
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    reason = "pass" if passed else ("hang" if code is None else
                                    next((line for line in lines if line.startswith("ERROR")),
                                         lines[-1] if lines else "no output"))
    return passed, reason[:160], time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--src", default="build/eco/src", help="the patched copy that make eco-src writes")
    parser.add_argument("--out", default="build/eco-mutants")
    parser.add_argument("--kit", required=True, help="the kit's sequential cell models (for the clock gates)")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {plusargs}")
    parser.add_argument("--mutants", nargs="*", default=None,
                        help=f"names to apply (default: all but 'equivalent'): {', '.join(MUTANTS)}")
    parser.add_argument("--runs", nargs="*", default=list(RUNS))
    parser.add_argument("--period", default="0.941")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take before it counts as hung")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    src = pathlib.Path(args.src)
    out = pathlib.Path(args.out)
    names = args.mutants if args.mutants else DEFAULT_MUTANTS
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        sys.exit(f"unknown mutants: {', '.join(unknown)}")
    if not (src / "applied").exists():
        sys.exit(f"{src} has no patched sources; run make eco-src")
    if "{files}" not in args.simulate or "{plusargs}" not in args.simulate:
        sys.exit("--simulate needs {files} and {plusargs}")
    changed = ecp_lines(root)
    original = (src / TARGET).read_text()

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # One scratch copy each: the unmutated one first, as the baseline
    variants = {"none": original}
    for name in names:
        try:
            variants[name] = mutate(original, MUTANTS[name][1], changed)
        except ValueError as error:
            sys.exit(f"mutant {name}: {error}")
    jobs = []
    for name, text in variants.items():
        copy = out / name / "src"
        shutil.copytree(src, copy, ignore=shutil.ignore_patterns("__pycache__"))
        (copy / TARGET).write_text(text)
        if name != "none":
            diff = subprocess.run(["diff", "-u", str(src / TARGET), str(copy / TARGET)],
                                  stdout=subprocess.PIPE, text=True).stdout
            (out / name / "mutant.diff").write_text(diff)
        files = out / name / "files.txt"
        files.write_text("\n".join(file_list(root, copy, args.kit)) + "\n")
        for run in args.runs:
            plusargs = f"{run} +cases={copy}/tests/cases +period_ns={args.period}"
            command = args.simulate.format(files=files, plusargs=plusargs)
            log = out / name / ("run." + re.sub(r"[^A-Za-z0-9=_]+", ",", run.strip("+")) + ".log")
            (log.parent / (log.name + ".cmd")).write_text(command + "\n")
            jobs.append((name, run, command, log))

    print(f"{len(variants) - 1} mutants of {TARGET} and the unmutated copy, runs: {'; '.join(args.runs)}")
    results = {}
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, command, log, args.timeout): (name, run)
                   for name, run, command, log in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    width = max(len(name) for name in variants)
    lines = []
    columns = [max(len(label(run)), 9) for run in args.runs]
    header = f"{'mutant':<{width}}  " + "  ".join(f"{label(run):<{column}}"
                                                   for run, column in zip(args.runs, columns)) + "  verdict"
    lines.append(header)
    survivors = []
    baseline_ok = True
    for name in variants:
        row = []
        killed = False
        for run, column in zip(args.runs, columns):
            passed, reason, seconds = results[(name, run)]
            row.append(f"{('pass' if passed else 'FAIL') + f' {seconds:.0f} s':<{column}}")
            killed |= not passed
        if name == "none":
            verdict = "baseline passes" if not killed else "BASELINE FAILS"
            baseline_ok = not killed
        else:
            verdict = "killed" if killed else "SURVIVED"
            if not killed:
                survivors.append(name)
        lines.append(f"{name:<{width}}  " + "  ".join(row) + f"  {verdict}")
    lines.append("")
    for name in variants:
        if name == "none":
            continue
        lines.append(f"{name}: {MUTANTS[name][0]}")
        failing = [run for run in args.runs if not results[(name, run)][0]]
        if not failing:
            lines.append("    no run fails")
        for run in failing:
            lines.append(f"    {label(run)}: {results[(name, run)][1]}")
    lines.append("")
    lines.append(f"{len(jobs)} simulations in {time.monotonic() - started:.0f} s, {args.jobs} at a time")
    if not baseline_ok:
        for run in args.runs:
            if not results[("none", run)][0]:
                lines.append(f"the unmutated copy fails {run}: {results[('none', run)][1]}")
    if survivors:
        lines.append(f"SURVIVORS: {', '.join(survivors)}")
    verdict = "ECO MUTANTS PASS" if baseline_ok and not survivors else "ECO MUTANTS FAIL"
    lines.append(verdict)
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")
    return 0 if verdict == "ECO MUTANTS PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
