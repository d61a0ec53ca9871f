import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    current = None
    for i in range(start + 1, end):
        match = ENTRY.match(lines[i])
        if match:
            current = match.group(1)
            order.append(current)
            found[current] = [i, i]
        if current is None:
            raise SystemExit(f"unparsed line {i + 1}: {lines[i].rstrip()}")
        found[current][1] = i
    return found, order


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--touched", required=True)
# Each pass's DEF with the nets that it routed, a later pass taking the lead
parser.add_argument("--routed", nargs=2, action="append", required=True, metavar=("DEF", "NETS"))
parser.add_argument("--out", required=True)
args = parser.parse_args()

patched = open(args.patched).read().splitlines(keepends=True)
touched = open(args.touched).read().split()

# NETS OF THE PATCHED DEF
p_start, p_end = section(patched, "NETS")
p_nets, p_order = entries(patched, p_start, p_end)
errors = []
source = {}
for path, nets_file in args.routed:
    routed = open(path).read().splitlines(keepends=True)
    r_start, r_end = section(routed, "NETS")
    r_nets, _ = entries(routed, r_start, r_end)
    for name in open(nets_file).read().split():
        if name not in touched:
            errors.append(f"{path} routed {name}, which the patch did not touch")
        elif name not in r_nets:
            errors.append(f"net {name} missing from {path}")
        else:
            source[name] = (routed, r_nets[name], path)
spliced = {}
for name in touched:
    if name not in p_nets or name not in source:
        errors.append(f"touched net {name} missing from the {'patched DEF' if name not in p_nets else 'routed DEFs'}")
        continue
    routed, (first, last), path = source[name]
    old = "".join(patched[p_nets[name][0]:p_nets[name][1] + 1])
    new = "".join(routed[first:last + 1])
    if pins(old) != pins(new):
        errors.append(f"touched net {name} has other pins in {path}")
    if "+ ROUTED" in old:
        errors.append(f"touched net {name} still has wires in the patched DEF")
    if "+ ROUTED" not in new:
        errors.append(f"touched net {name} has no wires in {path}")
    spliced[name] = new

# VIAS THAT THE ROUTED NETS USE
# The router may define vias of its own, which the patched DEF then needs
via_lines = []
p_vias = {}
if any(re.match(r"^VIAS \d+ ;", line) for line in patched):
    pv_start, pv_end = section(patched, "VIAS")
    p_vias, _ = entries(patched, pv_start, pv_end)
used = set(re.findall(r"\)\s+(\S+)", "".join(spliced.values())))
for path, _ in args.routed:
    routed = open(path).read().splitlines(keepends=True)
    if not any(re.match(r"^VIAS \d+ ;", line) for line in routed):
        continue
    v_start, v_end = section(routed, "VIAS")
    r_vias, r_via_order = entries(routed, v_start, v_end)
    for name in r_via_order:
        if name in used and name not in p_vias:
            via_lines.extend(routed[r_vias[name][0]:r_vias[name][1] + 1])
            p_vias[name] = None
if errors:
    print("\n".join(errors))
    sys.exit(1)

# SPLICE
starts = {p_nets[name][0]: name for name in spliced}
dropped = {i for name in spliced for i in range(p_nets[name][0] + 1, p_nets[name][1] + 1)}
out = []
for i, line in enumerate(patched):
    if i in starts:
        out.append(spliced[starts[i]])
    elif i not in dropped:
        out.append(line)
text = "".join(out)
if via_lines:
    count = len([line for line in via_lines if ENTRY.match(line)])
    match = re.search(r"^VIAS (\d+) ;\n", text, re.M)
    if match:
        end = text.index("END VIAS")
        text = text[:end] + "".join(via_lines) + text[end:]
        text = text.replace(match.group(0), f"VIAS {int(match.group(1)) + count} ;\n", 1)
    else:
        nets = text.index("\nCOMPONENTS ")
        text = text[:nets + 1] + f"VIAS {count} ;\n" + "".join(via_lines) + "END VIAS\n\n" + text[nets + 1:]
open(args.out, "w").write(text)
print(f"splice: {len(spliced)} nets from {len(args.routed)} routed DEFs, {len([line for line in via_lines if ENTRY.match(line)])} vias added")
