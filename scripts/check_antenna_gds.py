import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# RATIOS BY RULE
# Each cumulative rule's marker carries the sum up to its own layer
METAL_SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
LAYER_ORDER = list(METAL_SUMS) + list(VIA_SUMS)
# Per-layer ratios, which together tell one net's markers from another's
NET_KEYS = ("m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio",
            "v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio")
# The edits that make the kit's deck count a driver or diode only from the
# metal that joins it
STRICT_EDITS = ("put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def check_deck(path):
    text = open(path).read()
    for edit in STRICT_EDITS:
        if edit not in text:
            fail(f"{path} lacks the strict edit {edit!r}")
    if "area(d) > 0.16 ? 1 : 0" in text:
        fail(f"{path} still counts a diode that only a higher metal joins")


def read_items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path} cannot be read: {error}")
    categories = root.find("categories")
    if categories is None or not len(categories):
        fail(f"{path} has no rule categories, so the deck did not run its rules")
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon: "):
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                polygon = [(float(x), float(y)) for x, y in points]
            else:
                fail(f"unparsed value {text!r} in a marker of {category}")
        items.append((category, values, polygon))
    return [category.findtext("name") for category in categories], items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--deck", required=True)
    arguments = parser.parse_args()

    check_deck(arguments.deck)
    rules, items = read_items(arguments.report)
    if not any(rule.startswith("Ant.b_") for rule in rules):
        fail(f"{arguments.report} has no cumulative metal rule")

    # NETS
    # A net's markers share its per-layer ratios: keep its lowest failing
    # layer, its ratio there and its worst ratio
    nets = {}
    other = []
    for category, values, polygon in items:
        rule, _, layer = category.partition("_")
        sums = METAL_SUMS if rule in ("Ant.b", "Ant.e") else VIA_SUMS if rule in ("Ant.d", "Ant.f") else None
        if sums is None or layer not in sums:
            other.append(category)
            continue
        if sums[layer] not in values or not polygon:
            fail(f"a marker of {category} has no {sums[layer]} or no gate polygon")
        key = tuple(round(values.get(name, 0.0), 3) for name in NET_KEYS)
        ratio = values[sums[layer]]
        x = sum(point[0] for point in polygon) / len(polygon)
        y = sum(point[1] for point in polygon) / len(polygon)
        net = nets.setdefault(key, {"first": None, "worst": 0.0, "gates": set()})
        net["gates"].add((round(x, 2), round(y, 2)))
        net["worst"] = max(net["worst"], ratio)
        if net["first"] is None or LAYER_ORDER.index(layer) < LAYER_ORDER.index(net["first"][1]):
            net["first"] = (rule, layer, ratio)

    print(f"{arguments.report}: {len(items)} markers, {len(nets)} nets over a cumulative limit, "
          f"{len(other)} markers of other rules")
    for net in sorted(nets.values(), key=lambda net: -net["worst"]):
        rule, layer, ratio = net["first"]
        x, y = min(net["gates"])
        print(f"  {rule} from {layer}: ratio {ratio:.0f}, worst {net['worst']:.0f}, "
              f"{len(net['gates'])} gates, first at ({x:.2f}, {y:.2f}) um")
    for category in sorted(set(other)):
        print(f"  {category}: {other.count(category)} markers")
    if items:
        fail(f"{len(items)} antenna markers on {len(nets)} nets and {len(other)} other")
    print(f"PASS no antenna marker in {len(rules)} rules")


if __name__ == "__main__":
    main()
