#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"metal_wires: {message}")
    sys.exit(1)


# ROUTED LENGTH BY NET AND LAYER
# Each ROUTED or NEW statement is a layer and a path of points, where *
# repeats the last coordinate and a third number is an extension
def routed_lengths(path):
    lengths = {}
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path} has no UNITS line")
    units = float(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1].replace("\\", "")
        layers = lengths.setdefault(net, {})
        for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            tokens = piece.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
            last = None
            total = 0.0
            for x, y in points:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            layers[layer] = layers.get(layer, 0.0) + total / units
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the base")
    parser.add_argument("--after", required=True, help="DEF of the revision")
    parser.add_argument("--touched", required=True, help="nets that the change touched, one a line")
    options = parser.parse_args()

    touched = [line.strip().replace("\\", "") for line in open(options.touched) if line.strip()]
    if not touched:
        fail(f"{options.touched} lists no net")
    before = routed_lengths(options.before)
    after = routed_lengths(options.after)
    layers = sorted({layer for nets in (before, after) for layers in nets.values() for layer in layers})

    # TOUCHED NETS
    print(f"{'net':32s} " + " ".join(f"{layer:>9s}" for layer in layers) + "  (um, base -> revision)")
    for net in touched:
        if net not in after:
            fail(f"touched net {net} is not in {options.after}")
        old = before.get(net, {})
        new = after[net]
        print(f"{net:32s} " + " ".join(f"{old.get(layer, 0.0):4.0f}>{new.get(layer, 0.0):<4.0f}" for layer in layers))

    # EVERY NET
    # Neighbours that the detailed router moved count here too
    changed = [net for net in after if before.get(net, {}) != after[net]]
    print(f"\nnets whose wires changed: {len(changed)} ({len(set(changed) - set(touched))} beside the touched ones)")
    print(f"{'layer':10s} {'base um':>12s} {'revision um':>12s} {'added um':>10s}")
    for layer in layers:
        old = sum(nets.get(layer, 0.0) for nets in before.values())
        new = sum(nets.get(layer, 0.0) for nets in after.values())
        print(f"{layer:10s} {old:12.1f} {new:12.1f} {new - old:+10.1f}")


if __name__ == "__main__":
    main()
