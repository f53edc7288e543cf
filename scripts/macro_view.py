"""Write the register-file Liberty that sign-off reads, with no internal energy.

The platform's view charges 1.345 pJ on every edge of both clock pins, about
5.7 mW a macro at 1.0625 GHz. The specification takes 1.2 mW a macro for the
power and drop analysis, and the sign-off configuration adds that figure to
each instance, so every value inside an internal_power group is set to zero
here. Timing, capacitance and leakage stay as they are.

    python3 scripts/macro_view.py PLATFORM_LIB OUT_LIB
"""

import re
import sys


def zero_internal_power(text):
    """Zero the numbers in values(...) within internal_power groups."""
    out = []
    depth = 0
    inside = None
    position = 0
    groups = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{|\{|\}", text):
        token = match.group(0)
        if token.startswith("internal_power"):
            if inside is None:
                out.append(text[position:match.end()])
                position = match.end()
                inside = depth
                groups += 1
            depth += 1
        elif token == "{":
            depth += 1
        else:
            depth -= 1
            if inside is not None and depth == inside:
                body = text[position:match.start()]
                body = re.sub(
                    r"values\s*\(([^)]*)\)",
                    lambda values: "values (" + re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", "0.0", values.group(1)) + ")",
                    body,
                )
                out.append(body)
                position = match.start()
                inside = None
    out.append(text[position:])
    if depth != 0:
        sys.exit("unbalanced braces in the Liberty file")
    return "".join(out), groups


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as file:
        text = file.read()
    text, groups = zero_internal_power(text)
    if groups == 0:
        sys.exit(f"{sys.argv[1]}: no internal_power group found")
    with open(sys.argv[2], "w") as file:
        file.write(f"/* Written by scripts/macro_view.py from {sys.argv[1]}: internal energy set to zero. */\n")
        file.write(text)
    print(f"{sys.argv[2]}: {groups} internal_power groups set to zero")


if __name__ == "__main__":
    main()
