#!/usr/bin/env python3
import argparse
import random
import re
import sys


def fail(message):
    print(f"metal_locate: {message}")
    sys.exit(1)


# LIBERTY FUNCTIONS
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}})
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell is not None and pin is not None and match.group(1) == "input":
                cell["inputs"].add(pin)
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell is not None and pin is not None:
                cell["outputs"][pin] = match.group(1)
    return cells


# Liberty's !, * and + as Python's bitwise operators on words of vectors
def python_expression(function, pins):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']" if m.group(1) in pins else m.group(1), text)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = []
    pattern = re.compile(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--root", action="append", required=True, help="INSTANCE/PIN whose fan-in cone is searched")
    parser.add_argument("--leaf", action="append", required=True,
                        help="NAME=NET=P: a cone input with its chance of being 1")
    parser.add_argument("--target", action="append", required=True, help="NAME=EXPRESSION over leaf names")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    instances = read_netlist(options.netlist)
    if not instances:
        fail(f"no instance read from {options.netlist}")

    # DRIVERS
    drivers = {}
    by_name = {}
    for master, name, pins in instances:
        by_name[name] = (master, pins)
        cell = library.get(master)
        if cell is None:
            continue
        for pin in cell["outputs"]:
            if pin in pins:
                drivers[pins[pin]] = (master, name, pins)

    # CONE OF THE ROOTS
    # Sequential cells and cells without a function end the cone
    roots = []
    for root in options.root:
        name, _, pin = root.rpartition("/")
        if name not in by_name or pin not in by_name[name][1]:
            fail(f"root {root} not in the netlist")
        roots.append(by_name[name][1][pin])
    cone = []
    seen = set()
    leaves = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver[0].startswith("sg13g2_sdf") or driver[0].startswith("sg13g2_df"):
            leaves.add(net)
            continue
        cone.append(net)
        master, name, pins = driver
        for pin in library[master]["inputs"]:
            if pin in pins:
                stack.append(pins[pin])

    # BIASED RANDOM VECTORS
    generator = random.Random(options.seed)
    width = options.vectors
    mask = (1 << width) - 1
    values = {}
    named = {}
    for leaf in options.leaf:
        alias, net, chance = leaf.split("=")
        if net not in leaves:
            fail(f"leaf {alias} ({net}) is not an input of the cone")
        named[alias] = net
        bits = 0
        for index in range(width):
            if generator.random() < float(chance):
                bits |= 1 << index
        values[net] = bits
    for net in leaves:
        if net not in values:
            values[net] = generator.getrandbits(width)
    compiled = {}
    for master in {drivers[net][0] for net in cone}:
        cell = library[master]
        compiled[master] = {pin: compile(python_expression(function, cell["inputs"]), master, "eval")
                            for pin, function in cell["outputs"].items()}

    # EVALUATION IN TOPOLOGICAL ORDER
    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            master, name, pins = drivers[current]
            inputs = [pins[pin] for pin in library[master]["inputs"] if pin in pins]
            pending = [net for net in inputs if net not in values]
            if pending:
                stack.extend(pending)
                continue
            v = {pin: values[pins[pin]] for pin in library[master]["inputs"] if pin in pins}
            for pin, code in compiled[master].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {}, {"v": v}) & mask
            stack.pop()
        return values[net]

    for net in cone:
        evaluate(net)

    # SIGNATURES OF THE TARGETS
    print(f"cone of {len(cone)} nets and {len(leaves)} inputs, {width} vectors")
    found = 0
    for target in options.target:
        alias, expression = target.split("=", 1)
        environment = {name: values[net] for name, net in named.items()}
        signature = eval(expression.replace("!", "~"), {}, environment) & mask
        ones = bin(signature).count("1")
        print(f"target {alias}: {expression}, true in {ones} of {width} vectors")
        if ones == 0 or ones == width:
            fail(f"target {alias} is constant over the vectors, bias the leaves")
        for net in sorted(cone):
            for polarity, wanted in (("equal", signature), ("inverse", ~signature & mask)):
                if values[net] == wanted:
                    master, name, pins = drivers[net]
                    loads = sum(1 for _, _, other in instances for pin, value in other.items() if value == net) - 1
                    print(f"  {polarity:7s} net {net} driven by {name} ({master}), {loads} loads")
                    found += 1
    if not found:
        fail("no net matches a target")


if __name__ == "__main__":
    main()
