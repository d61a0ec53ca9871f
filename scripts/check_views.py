import argparse
import filecmp
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--design", default="gridiron_zse")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--signoff-spef", required=True, help="folder with CORNER.spef of the sign-off run")
parser.add_argument("--signoff", required=True, help="folder of the sign-off run on the same database")
parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
parser.add_argument("--chip", default="tests/cases/chip_lane", help="folder with the chip wrapper and its SDC")
parser.add_argument("--libs", nargs="+", required=True, help="CORNER=FILE for each cell and macro Liberty of the kit")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0, 1.12),
    "typ": ("typ_1p20V_25C", 1.20, 25.0, 1.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0, 0.88),
}
FILL = {"sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"}
TM2_SPACE = 5.0
failures = []


def verdict(name, good, text):
    print(f"{'PASS' if good else 'FAIL'}  {name:24s} {text}")
    if not good:
        failures.append(name)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        verdict(path, False, f"cannot read: {error}")
        return ""


base = f"{arguments.views}/{arguments.design}"

# FINAL DEF
definition = read(arguments.def_file)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA ([^;]+);", definition).group(1).replace("(", " ").replace(")", " ").split()]
outline = list(zip(die[0::2], die[1::2]))
width = max(x for x, y in outline)
height = max(y for x, y in outline)
corner_points = [(x, y) for x, y in outline if 0 < x < width and 0 < y < height]
notch_x, notch_y = corner_points[0] if corner_points else (width, height)
section = definition[definition.index("\nCOMPONENTS"):definition.index("END COMPONENTS")]
def_masters = Counter(m for n, m in re.findall(r"\n\s*- (\S+) (\S+)", section) if m not in FILL)
pin_section = definition[definition.index("\nPINS"):definition.index("END PINS")]
def_pins = set(re.findall(r"\n\s*- (\S+) \+ NET", pin_section))

# LAYOUT
verdict("gds", filecmp.cmp(f"{base}.gds", arguments.gds, shallow=False), f"equal to {arguments.gds}")

# ABSTRACT
lef = read(f"{base}.lef")
size = tuple(float(v) for v in re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
verdict("lef/size", size == (width, height), f"{size[0]} x {size[1]} against the DEF's {width} x {height}")
pins = {}
for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef, re.S):
    shapes = []
    layer = None
    for line in match.group(2).split("\n"):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        layer = found.group(1) if found else layer
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            shapes.append((layer, tuple(float(v) for v in found.groups())))
    pins[match.group(1).replace("\\", "")] = (re.search(r"USE (\w+)", match.group(2)).group(1), shapes)
verdict("lef/pin_names", set(pins) == def_pins, f"{len(pins)} pins, {len(def_pins)} in the DEF")
edges = Counter()
for name, (use, shapes) in pins.items():
    if use != "SIGNAL":
        continue
    for layer, (x0, y0, x1, y1) in shapes:
        edge = "left" if x0 == 0 else "top" if y1 == height else "bottom" if y0 == 0 else "right" if x1 == width else "elsewhere"
        edges[(edge, layer)] += 1
verdict("lef/signal_pins", not any(e in ("right", "elsewhere") for e, l in edges),
        ", ".join(f"{e} {l} {n}" for (e, l), n in sorted(edges.items())))
straps = []
for net in ("VDD", "VSS"):
    use, shapes = pins.get(net, ("", []))
    layers = Counter(layer for layer, box in shapes)
    verdict(f"lef/{net}", bool(shapes) and set(layers) == {"TopMetal2"}, f"{dict(layers)}")
    straps += [box for layer, box in shapes if layer == "TopMetal2"]
obstruction = lef[lef.index("\n  OBS"):] if "\n  OBS" in lef else ""
rects = {}
layer = None
for line in obstruction.split("\n"):
    found = re.match(r"\s*LAYER (\S+) ;", line)
    layer = found.group(1) if found else layer
    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
    if found:
        rects.setdefault(layer, []).append(tuple(float(v) for v in found.groups()))
polygon = re.search(r"LAYER OVERLAP ;\s*POLYGON ([^;]+);", obstruction)
polygon = [float(v) for v in polygon.group(1).split()] if polygon else []
verdict("lef/overlap", sorted(zip(polygon[0::2], polygon[1::2])) == sorted(set(outline)), f"OVERLAP polygon {polygon}")
area = width * height - (width - notch_x) * (height - notch_y)
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]:
    boxes = rects.get(layer, [])
    covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
    in_notch = sum(1 for x0, y0, x1, y1 in boxes if x1 > notch_x and y1 > notch_y)
    verdict(f"lef/obs/{layer}", in_notch == 0 and abs(covered - area) < 1, f"{covered:.0f} of {area:.0f} um2 of the L, {in_notch} in the notch")
boxes = rects.get("TopMetal2", [])
near = sum(1 for b in boxes for s in straps if max(s[1] - b[3], b[1] - s[3]) < TM2_SPACE - 1e-6 and b[0] < s[2] and s[0] < b[2])
in_notch = sum(1 for x0, y0, x1, y1 in boxes if x1 > notch_x and y1 > notch_y)
verdict("lef/obs/TopMetal2", bool(boxes) and near == 0 and in_notch == 0,
        f"{len(boxes)} rectangles, {near} within {TM2_SPACE} um of a strap, {in_notch} in the notch")

# NETLISTS
for suffix, powered in (("", False), ("_powered", True)):
    text = read(f"{base}{suffix}.v")
    body = text[text.index(");", text.index("module ")) + 2:] if "module " in text else ""
    masters = Counter(m for m, n in re.findall(r"^\s+(\w+)\s+(\\\S+ |[\w$\[\].]+)\s*\(", body, re.M))
    supplies = len(re.findall(r"\.VDD\(VDD\)", text)) + len(re.findall(r"\\VDD! \(VDD\)", text))
    expected = sum(def_masters.values()) if powered else 0
    verdict(f"netlist{suffix}", masters == def_masters and supplies == expected,
            f"{sum(masters.values())} instances against {sum(def_masters.values())} in the DEF without fill, {supplies} VDD pins joined")

# PARASITICS
for corner, (name, volts, degrees, scale) in CORNERS.items():
    view = read(f"{base}_{corner}.spef").split("\n")
    signoff = read(f"{arguments.signoff_spef}/{name}.spef").split("\n")
    unit = next((line for line in view[:20] if line.startswith("*C_UNIT")), "")
    good = unit.split()[1:2] == [str(scale)] and view[12:] == signoff[12:len(view)] and len(view) >= len(signoff)
    verdict(f"spef/{corner}", good, f"{unit}, lines 13 on {'equal' if view[12:] == signoff[12:len(view)] else 'unlike'} to {name}.spef")

# TIMING
def clock_to_output(text, port, external):
    block = re.search(r'pin\("' + re.escape(port) + r'"\)\s*\{(.*?)\n    \}', text, re.S)
    if not block:
        return None
    load = float(re.search(r"capacitance : ([\d.]+);", block.group(1)).group(1)) + external
    worst = None
    for table in ("cell_rise", "cell_fall"):
        found = re.search(table + r"\(\w+\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\)", block.group(1))
        index = [float(v) for v in found.group(1).split(",")]
        values = [float(v) for v in found.group(2).split(",")]
        for i in range(len(index) - 1):
            if index[i] <= load <= index[i + 1]:
                value = values[i] + (values[i + 1] - values[i]) * (load - index[i]) / (index[i + 1] - index[i])
                worst = value if worst is None else max(worst, value)
    return worst


delays = {}
for mode in ("", "shift_"):
    for corner, (name, volts, degrees, scale) in CORNERS.items():
        text = read(f"{base}_{mode}{corner}.lib")
        found = dict(re.findall(r"nom_(voltage|temperature)\s*:\s*(\S+);", text))
        values = [float(v) for group in re.findall(r'values\("([^"]+)"\)', text) for v in group.split(",")]
        lane_clk = re.search(r'pin\("lane_clk"\)\s*\{(.*?)\n    \}', text, re.S)
        arcs = re.findall(r"timing_type : (\w+);", lane_clk.group(1)) if lane_clk else []
        delays[(mode, corner)] = clock_to_output(text, "row_latch", 0.001)
        good = (float(found.get("voltage", 0)) == volts and float(found.get("temperature", 999)) == degrees
                and values and max(abs(v) for v in values) < 100 and arcs == ["combinational"])
        verdict(f"lib/{mode}{corner}", good, f"{found.get('voltage')} V {found.get('temperature')} C, "
                f"{len(values)} table values up to {max(abs(v) for v in values) if values else 0:.3f}, lane_clk arcs {arcs}")
    slow, fast = delays[(mode, "slow")], delays[(mode, "fast")]
    # The fast corner's delays are under half the slow corner's on this kit
    good = slow is not None and fast is not None and fast < 0.6 * slow
    verdict(f"lib/{mode}fast_vs_slow", good, f"row_latch clock-to-output {fast} ns at fast, {slow} ns at slow")

# HAND-OFF CONSTRAINTS
# Each mode's SDC is read in a fresh sta session with the views alone: the
# hand-off netlist, the view's parasitics and the kit's Liberty. Every
# endpoint's worst setup and hold slack must match the sign-off run on the
# same database. The budgets count from one reference register for all
# corners, while sign-off picks the register nearest the mean at each corner,
# so a port path may move by the difference of the two registers' arrivals.
# That difference comes from sign-off's own figures, and 1 ps is allowed on
# top for rounding. A reference that is no register of sign-off's fails the
# item, since its paths can move by any amount.
ROUNDING = 0.001
# Stop the allowance at 10 ps. Both registers lie within a few ps of the
# same mean arrival (the written SDC gives its own register's distance, at
# most 4 ps on release 1.2), so a wider gap means that a budget counts from
# another point of the tree.
TOLERANCE_CAP = 0.010
libraries = {}
for item in arguments.libs:
    corner, path = item.split("=", 1)
    libraries.setdefault(corner, []).append(path)
STA_SCRIPT = r"""
set_cmd_units -time ns -capacitance pF
{libraries}
read_verilog {netlist}
link_design {design}
read_spef {spef}
puts "READ SDC"
if {{[catch {{read_sdc {sdc}}} message]}} {{
  puts "RESULT sdc_error $message"
  exit 1
}}
puts "READ DONE"

# Drivers without parasitics, of which only those with loads count
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set loaded 0
set unloaded 0
foreach line [lrange [split $text \n] 1 end] {{
  set name [string map {{\\ {{}} [ \\[ ] \\]}} [string trim $line]]
  if {{$name eq "" || [string match Found* $name]}} continue
  set bit [regsub {{\\\[(\d+)\\\]$}} $name {{[\1]}}]
  set pins {{}}
  set nets {{}}
  foreach form [list $name $bit] {{
    if {{![llength $pins] && [llength [set found [get_pins -quiet $form]]]}} {{
      set pins $found
      set nets [get_nets -quiet -of_objects $pins]
    }}
    if {{![llength $pins] && [llength [set found [get_ports -quiet $form]]]}} {{
      set pins $found
      set nets [get_nets -quiet $form]
    }}
  }}
  if {{![llength $pins]}} {{
    puts "RESULT unresolved $name"
    incr loaded
    continue
  }}
  set loads 0
  if {{[llength $nets]}} {{
    set loads [expr {{[llength [get_pins -quiet -of_objects $nets -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]]}}]
  }}
  if {{$loads}} {{
    incr loaded
  }} else {{
    incr unloaded
  }}
}}
puts "RESULT unannotated $loaded $unloaded"
foreach clock [all_clocks] {{
  puts "RESULT clock [get_name $clock] [get_property $clock is_propagated]"
}}
foreach side {{max min}} {{
  puts "RESULT worst $side [format %.6f [worst_slack -$side]]"
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {{
    puts "RESULT slack $side [format %.6f [get_property $end slack]] [get_full_name [get_property $end endpoint]]"
  }}
}}
report_checks -to [get_ports lane_d*] -path_delay min -format full_clock_expanded -digits 4
report_checks -to [get_ports row_latch] -path_delay max -format full -digits 4
"""


def run_sta(name, script):
    path = f"{arguments.views}/logs/{name}.tcl"
    with open(path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["sta", "-no_splash", "-exit", path], capture_output=True, text=True, timeout=3600)
    with open(f"{arguments.views}/logs/{name}.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def signoff_figures(mode, corner):
    """Endpoint slacks, worst slacks and register clock arrivals of the sign-off run"""
    name = CORNERS[corner][0]
    slacks = {"max": {}, "min": {}}
    worst = {}
    sinks = {}
    nearest = {}
    path = f"{arguments.signoff}/timing/{mode}/{name}/sta.tsv"
    for line in read(path).split("\n"):
        fields = line.split("\t")
        if fields[0] == "slack":
            side, slack, pin = fields[1], float(fields[4]), fields[5]
            slacks[side][pin] = min(slack, slacks[side].get(pin, slack))
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "sink":
            sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif fields[0] == "nearest":
            clock, pin = fields[1].split(",", 1)
            nearest[clock] = pin
    return slacks, worst, sinks, nearest


def handoff_references(text):
    """Clock and reference pin of each budget in a written SDC, and each line that names a reference in another form"""
    found = set()
    unread = []
    for line in text.split("\n"):
        if "-reference_pin" not in line or line.lstrip().startswith("#"):
            continue
        match = re.search(r"-clock (\S+) -reference_pin \[get_pins \{([^}]+)\}\]", line)
        if match:
            found.add((match.group(1), match.group(2).replace("\\[", "[").replace("\\]", "]")))
        else:
            unread.append(line.strip())
    return found, unread


def sta_session(mode, corner):
    sdc = f"{base}_{mode}.sdc"
    script = STA_SCRIPT.format(
        libraries="\n".join(f"read_liberty {lib}" for lib in libraries[corner]),
        netlist=f"{base}.v", design=arguments.design, spef=f"{base}_{corner}.spef", sdc=sdc)
    return run_sta(f"handoff_{mode}_{corner}", script)


def results(output):
    slacks = {"max": {}, "min": {}}
    worst = {}
    clocks = {}
    for line in output.split("\n"):
        fields = line.split()
        if fields[:2] == ["RESULT", "slack"]:
            slacks[fields[2]][fields[4]] = float(fields[3])
        elif fields[:2] == ["RESULT", "worst"]:
            worst[fields[2]] = float(fields[3])
        elif fields[:2] == ["RESULT", "clock"]:
            clocks[fields[2]] = fields[3] == "1"
    return slacks, worst, clocks


TIMED_CORNERS = ("slow", "typ", "fast")
sessions = [(mode, corner) for mode in ("func", "shift") for corner in TIMED_CORNERS]
with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
    runs = dict(zip(sessions, pool.map(lambda key: sta_session(*key), sessions)))

for mode in ("func", "shift"):
    text = read(f"{base}_{mode}.sdc")
    helpers = [found.strip() for found in re.findall(r"^\s*source\s|at_mean_arrival|clock_tree_built|\$::", text, re.M)]
    verdict(f"sdc/{mode}/standalone", text != "" and not helpers and "set_propagated_clock [all_clocks]" in text,
            f"no helper or tool variable {helpers or ''}, clocks propagated unconditionally")
    references, unread = handoff_references(text)
    for corner in TIMED_CORNERS:
        code, output = runs[(mode, corner)]
        item = f"sdc/{mode}/{corner}"
        read_lines = output[output.find("READ SDC"):output.find("READ DONE")]
        warnings = [line for line in read_lines.split("\n") if re.match(r"(Warning|Error)", line)]
        unannotated = re.search(r"RESULT unannotated (\d+) (\d+)", output)
        slacks, worst, clocks = results(output)
        if code != 0 or not slacks["max"] or not slacks["min"] or warnings or not unannotated:
            verdict(item, False, f"sta exit {code}, {len(warnings)} warnings in read_sdc, "
                    f"{'no' if not unannotated else unannotated.group(1)} loaded drivers without parasitics; first {(warnings or [''])[0]}")
            continue
        ideal = [clock for clock, propagated in clocks.items() if not propagated]
        reference, signoff_worst, sinks, nearest = signoff_figures(mode, corner)
        # Allowed movement of a port path: the two reference registers' arrivals apart
        apart = 0.0
        unmatched = [f"unread: {line}" for line in unread]
        for clock, pin in sorted(references):
            ours = sinks.get(clock, {}).get(pin)
            theirs = sinks.get(clock, {}).get(nearest.get(clock))
            if ours is None or theirs is None:
                unmatched.append(f"{clock} {pin}")
                continue
            apart = max(apart, abs(ours - theirs))
        referenced = {clock for clock, pin in references}
        unmatched += [f"{clock} without a reference" for clock in sorted(nearest) if clock not in referenced]
        tolerance = min(ROUNDING + apart, TOLERANCE_CAP)
        worst_difference = 0.0
        missing = 0
        for side in ("max", "min"):
            for pin, slack in reference[side].items():
                if pin not in slacks[side]:
                    missing += 1
                    continue
                worst_difference = max(worst_difference, abs(slacks[side][pin] - slack))
            missing += len(set(slacks[side]) - set(reference[side]))
        lane = {side: [slack for pin, slack in slacks[side].items() if pin.startswith("lane_d")] for side in ("max", "min")}
        lane_reference = {side: [slack for pin, slack in reference[side].items() if pin.startswith("lane_d")] for side in ("max", "min")}
        good = (not ideal and not missing and not unmatched and worst_difference <= tolerance and int(unannotated.group(1)) == 0
                and all(abs(worst[side] - signoff_worst.get(side, float("inf"))) <= tolerance for side in ("max", "min")))
        lane_text = " ".join(
            f"lane_d {word} {min(lane[side]):.4f}/{min(lane_reference[side]):.4f}" if lane[side] and lane_reference[side]
            else f"lane_d {word} none/{'none' if not lane_reference[side] else min(lane_reference[side])}"
            for side, word in (("max", "setup"), ("min", "hold")))
        verdict(item, good,
                f"setup {worst['max']:.4f} hold {worst['min']:.4f} ns against sign-off's {signoff_worst.get('max', float('nan')):.4f} "
                f"{signoff_worst.get('min', float('nan')):.4f}, {lane_text}, endpoints apart by at most {worst_difference * 1000:.2f} ps "
                f"(tolerance {tolerance * 1000:.2f}), {missing} unmatched, {len(unmatched)} references unmatched{' (' + unmatched[0] + ')' if unmatched else ''}, {unannotated.group(1)} loaded and {unannotated.group(2)} unloaded drivers without parasitics, ideal clocks {ideal or 'none'}")

# CHIP VIEW OF THE LANES
# A wrapper times lane_d against lane_clk at the block's pins on the block's
# Liberty alone, with the chip's own 5% derates and the credit for no shared
# clock path
CHIP_SCRIPT = """
set_cmd_units -time ns -capacitance pF
read_liberty {library}
read_verilog {chip}/gridiron_zse_chip.v
link_design gridiron_zse_chip
read_sdc {chip}/gridiron_zse_chip.sdc
foreach side {{max min}} {{
  foreach end [find_timing_paths -to [get_ports lane_d*] -path_delay $side -group_path_count 100 -endpoint_path_count 1] {{
    puts "RESULT slack $side [format %.6f [get_property $end slack]] [get_full_name [get_property $end endpoint]]"
  }}
}}
report_checks -to [get_ports lane_d*] -path_delay min -format full_clock_expanded -digits 4
report_checks -to [get_ports lane_d*] -path_delay max -format full_clock_expanded -digits 4
"""
for corner in ("slow", "fast"):
    code, output = run_sta(f"chip_lanes_{corner}", CHIP_SCRIPT.format(library=f"{base}_{corner}.lib", chip=arguments.chip))
    slacks, worst, clocks = results(output)
    counts = {side: len(slacks[side]) for side in ("max", "min")}
    setup = min(slacks["max"].values()) if slacks["max"] else None
    hold = min(slacks["min"].values()) if slacks["min"] else None
    verdict(f"chip/lane_d/{corner}", code == 0 and counts == {"max": 4, "min": 4} and setup > 0 and hold > 0,
            f"lane_d setup {setup} hold {hold} ns over {counts['max']} and {counts['min']} outputs")

# The view's arcs leave out the derates that the chip applies, so the
# block's own late clock-to-output at row_latch is about 5% above the view's
for corner in ("slow", "fast"):
    code, output = runs[("func", corner)]
    found = re.search(r"Endpoint: row_latch.*?\n\s+(\S+)\s+data arrival time", output, re.S)
    view = clock_to_output(read(f"{base}_{corner}.lib"), "row_latch", 0.020)
    ratio = float(found.group(1)) / view if found and view else 0.0
    verdict(f"lib/{corner}/underated", 1.03 <= ratio <= 1.07,
            f"row_latch {found.group(1) if found else 'not timed'} ns in the block, {view} ns in the view, ratio {ratio:.3f}")

# SCAN CHAINS
# The table against the hand-off netlist, traced here on its own: each chain
# from scan_in[k] through SCD pins, lockup latches and buffers to
# scan_out[k]. Spare cells are in no chain.
PASSING = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
OUTPUTS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}
netlist = read(f"{base}.v")
body = netlist[netlist.index(");", netlist.index("module ")) + 2:] if "module " in netlist else ""
instances = {}
loads = {}
drivers = {}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", body, re.M | re.S):
    name = net_name(name)
    name = name.replace("[", "\\[").replace("]", "\\]") if not re.fullmatch(r"[\w$]+", name) else name
    connections = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
    instances[name] = (master, connections)
    for pin, net in connections.items():
        if pin in OUTPUTS:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))


def clock_of(net):
    for _ in range(64):
        if net in ("clk_line", "clk_ro", "pclk"):
            return net
        if net not in drivers:
            return None
        name, pin = drivers[net]
        master, connections = instances[name]
        net = connections.get("CLK", connections.get("A0", connections.get("A")))
    return None


def trace(chain):
    net = f"scan_in[{chain}]"
    rows = []
    position = 0
    for _ in range(100000):
        pending = [net]
        stages = []
        while pending:
            net = pending.pop()
            if net == f"scan_out[{chain}]" or re.fullmatch(r"scan_out\[\d+\]", net):
                stages.append(("port", net))
            for name, pin in loads.get(net, []):
                master = instances[name][0]
                if pin == "SCD":
                    stages.append(("flop", name))
                elif pin == "D" and "GATE_N" in instances[name][1]:
                    stages.append(("lockup", name))
                elif PASSING.match(master) and pin == "A":
                    pending.append(instances[name][1]["X"])
        if len(stages) != 1:
            return rows, f"{len(stages)} scan inputs after position {position}"
        kind, name = stages[0]
        if kind == "port":
            return rows, name
        connections = instances[name][1]
        position += kind == "flop"
        clock = clock_of(connections["CLK" if kind == "flop" else "GATE_N"])
        rows.append((str(chain), str(position if kind == "flop" else position + 1), kind, name, clock))
        net = connections["Q"]
    return rows, "no end"


table = [line.split("\t") for line in read(f"{base}_chains.tsv").strip().split("\n")[1:]]
stitched = {}
for line in read(arguments.chains).strip().split("\n")[1:]:
    fields = line.split()
    stitched[fields[0]] = (fields[1], int(fields[2]), fields[3], fields[4], fields[5])
scan_flops = {name for name, (master, _) in instances.items() if master.startswith("sg13g2_sdf") and not name.startswith("spare_")}
listed = Counter(row[3] for row in table if len(row) == 7 and row[2] == "flop")
for chain in sorted(stitched, key=int):
    rows, ending = trace(int(chain))
    ours = [tuple(row[:5]) for row in table if row[0] == chain]
    ports = {(row[5], row[6]) for row in table if row[0] == chain}
    flops = [row for row in ours if row[2] == "flop"]
    latches = ",".join(row[3] for row in ours if row[2] == "lockup") or "-"
    domain, length, first, last, lockups = stitched[chain]
    good = (ours == rows and ending == f"scan_out[{chain}]" and ports == {(f"scan_in[{chain}]", ending)}
            and len(flops) == length and flops[0][3] == first and flops[-1][3] == last and latches == lockups
            and {row[4] for row in ours} == {domain})
    verdict(f"chains/{chain}", good, f"{len(flops)} flops on {domain}, lockup latches {latches}, table "
            f"{'equal to' if ours == rows else 'unlike'} the netlist's trace to {ending}, stitch report length {length}")
twice = [name for name, count in listed.items() if count > 1]
verdict("chains/every_flop", set(listed) == scan_flops and not twice,
        f"{len(listed)} flops in the table, {len(scan_flops)} scan flops in the netlist, {len(twice)} listed twice, "
        f"{len(scan_flops - set(listed))} missing")

print(f"check_views: {len(failures)} failures" + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
