"""Copy of a placed DEF with one macro turned by 90 degrees, one sample pin moved to the east edge and the
first spare cluster (c00) removed.

The macro is the first instance of the master named as the third argument (fakeregfile_64x64 by default)."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
master = sys.argv[3] if len(sys.argv) > 3 else "fakeregfile_64x64"
text = open(source).read()
width = int(re.search(r"^DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", text, re.M).group(1))

# First macro: turned by 90 degrees (W in DEF)
text, turned = re.subn(rf"(- \S+ {master} \+ (?:FIXED|PLACED) \( \d+ \d+ \)) \w+", r"\1 W", text, count=1)

# First sample pin: its x moves to the east edge
text, moved = re.subn(r"(- smp_\S+ \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )\d+( \d+ \) )\w+",
                      lambda match: f"{match.group(1)}{width}{match.group(2)}W", text, count=1, flags=re.S)


# First spare cluster: its cells and tie nets go, and so do their pins on other nets
def drop_section(text, section, named):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.M | re.S)
    statements = re.findall(r"\s*- .*?;\n", match.group(2), re.S)
    if "".join(statements) != match.group(2):
        sys.exit(f"unparsed {section} in {source}")
    kept = [statement for statement in statements if not re.match(rf"\s*- {named}\s", statement)]
    body = "".join(kept)
    if section == "NETS":
        body = re.sub(rf" \( {named} \S+ \)", "", body)
    return text[:match.start()] + f"{section} {len(kept)} ;\n{body}END {section}" + text[match.end():], \
        len(statements) - len(kept)


text, removed = drop_section(text, "COMPONENTS", r"spare_c00_\S+")
text, tie_nets = drop_section(text, "NETS", r"spare_c00_\S+")
if not (turned and moved and removed):
    sys.exit(f"nothing to spoil in {source}: {turned} macros, {moved} pins, {removed} spares")
open(target, "w").write(text)
print(f"{target}: {master} turned, one sample pin moved east, spare cluster c00 removed "
      f"({removed} cells, {tie_nets} tie nets)")
