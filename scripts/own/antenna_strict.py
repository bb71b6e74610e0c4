#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
SUMS = [None, "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
LIMIT = 200.0

parser = argparse.ArgumentParser()
parser.add_argument("--lyrdb", required=True)
parser.add_argument("--report", type=float, required=True)
parser.add_argument("--macros")
parser.add_argument("--note", default="")
args = parser.parse_args()


def fail(message):
    print(f"FAIL antenna strict: {message}{args.note}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


# report and its categories
try:
    root = ElementTree.parse(args.lyrdb).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {args.lyrdb} ({error})")
if root.tag != "report-database":
    fail(f"{args.lyrdb} is not a KLayout report database")

descriptions = {}
for category in root.iter("category"):
    name = category.findtext("name")
    if name is not None:
        descriptions[name] = category.findtext("description") or ""
expected = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
expected += [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
expected += [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
missing = [name for name in expected if name not in descriptions]
if missing:
    fail(f"the report lacks {len(missing)} rule categories ({', '.join(missing[:4])} ...), so the deck did not finish")

# the run-time deck marks every gate from the report ratio up
threshold = re.search(r"= ([0-9.]+)\.$", descriptions["Ant.b_Metal1"].strip())
if not threshold:
    fail(f"no threshold in the Ant.b_Metal1 description: {descriptions['Ant.b_Metal1']}")
if abs(float(threshold.group(1)) - args.report) > 1e-9:
    fail(f"the report marks Ant.b from {threshold.group(1)}, not from the report ratio {args.report:g}")

# items
polygon_pattern = re.compile(r"^polygon: \(([-0-9.,;]+)\)$")
property_pattern = re.compile(r"^\[#(\w+)\] float: (\S+)$")
items = root.findall("./items/item")
if len(items) != len(root.findall(".//item")):
    fail("items outside the report's item list")

gates = {}
others = []
for number, item in enumerate(items, 1):
    category = (item.findtext("category") or "").strip().strip("'")
    polygon = None
    properties = {}
    for value in item.findall("./values/value"):
        text = (value.text or "").strip()
        match = polygon_pattern.match(text)
        if match and polygon is None:
            polygon = match.group(1)
            continue
        match = property_pattern.match(text)
        if match:
            try:
                properties[match.group(1)] = float(match.group(2))
                continue
            except ValueError:
                pass
        fail(f"item {number} ({category}): unparsed value '{text[:80]}'")
    if category not in descriptions:
        fail(f"item {number}: unknown category '{category}'")
    if polygon is None:
        fail(f"item {number} ({category}): no polygon")
    points = [tuple(float(coordinate) for coordinate in point.split(",")) for point in polygon.split(";")]
    if any(len(point) != 2 for point in points):
        fail(f"item {number} ({category}): unparsed polygon")

    if not category.startswith("Ant.b_"):
        others.append((category, points))
        continue

    absent = [name for name in METAL_RATIOS + VIA_RATIOS + ["has_diode"] if name not in properties]
    if absent:
        fail(f"item {number} ({category}): no {', '.join(absent)}")
    if properties["has_diode"] != 0:
        fail(f"item {number} ({category}): has_diode is set, so the report is not from the stricter deck")
    ratios = [properties[name] for name in METAL_RATIOS]
    sums = [sum(ratios[: index + 1]) for index in range(len(ratios))]
    for index, name in enumerate(SUMS):
        if name in properties and abs(properties[name] - sums[index]) > 1e-6 * max(1.0, sums[index]):
            fail(f"item {number} ({category}): {name} {properties[name]} is not the sum of the layer ratios")
    layer = METALS.index(category[len("Ant.b_"):])
    if sums[layer] < args.report - 1e-6:
        fail(f"item {number} ({category}): cumulative ratio {sums[layer]:.2f} is under the report ratio")

    # one polygon is marked once for each layer from where it crosses the report ratio
    gate = gates.setdefault(polygon, {"points": points, "layers": set(), "properties": properties})
    if any(abs(gate["properties"][name] - properties[name]) > 1e-9 for name in METAL_RATIOS + VIA_RATIOS):
        fail(f"item {number} ({category}): the same polygon carries other ratios at another layer")
    gate["layers"].add(layer)

# gate polygons of one net carry the same ratios and lie together
rows = []
for gate in gates.values():
    key = tuple(round(gate["properties"][name], 6) for name in METAL_RATIOS + VIA_RATIOS)
    xs = [x for x, _ in gate["points"]]
    ys = [y for _, y in gate["points"]]
    box = [min(xs), min(ys), max(xs), max(ys)]
    for row in rows:
        near = box[0] < row["box"][2] + 20 and row["box"][0] < box[2] + 20 \
            and box[1] < row["box"][3] + 20 and row["box"][1] < box[3] + 20
        if row["key"] == key and near:
            row["box"] = [min(row["box"][0], box[0]), min(row["box"][1], box[1]),
                          max(row["box"][2], box[2]), max(row["box"][3], box[3])]
            row["polygons"] += 1
            row["layers"] |= gate["layers"]
            break
    else:
        ratios = [gate["properties"][name] for name in METAL_RATIOS]
        rows.append({"key": key, "box": box, "polygons": 1, "layers": set(gate["layers"]),
                     "ratios": ratios, "worst": sum(ratios)})
for row in rows:
    row["x"] = (row["box"][0] + row["box"][2]) / 2
    row["y"] = (row["box"][1] + row["box"][3]) / 2

# macro and nearest input pin, by x within the macro's outline
macros = {}
pins = {}
if args.macros:
    with open(args.macros) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"] and len(fields) == 7:
                macros[fields[1]] = [float(value) for value in fields[3:7]]
            elif fields[:1] == ["PIN"] and len(fields) == 6:
                pins.setdefault(fields[1], []).append((float(fields[4]), fields[2], fields[3]))
    if not macros or not pins:
        fail(f"no macros or macro pins in {args.macros}")
for row in rows:
    row["place"] = "-"
    for name, (x_min, y_min, x_max, y_max) in macros.items():
        if x_min <= row["x"] <= x_max and y_min <= row["y"] <= y_max:
            nearest = sorted(pins.get(name, []), key=lambda pin: abs(pin[0] - row["x"]))
            if not nearest:
                row["place"] = f"{clean(name)}, no input pins"
                break
            row["place"] = f"{clean(name)} {clean(nearest[0][1])} ({clean(nearest[0][2])}, {abs(nearest[0][0] - row['x']):.2f} um)"
            if len(nearest) > 1:
                row["place"] += f", next {clean(nearest[1][1])} at {abs(nearest[1][0] - row['x']):.2f} um"
            break
    else:
        if args.macros:
            row["place"] = "not in a macro"

# table
rows.sort(key=lambda row: -row["worst"])
print(f"gates marked from a cumulative ratio of {args.report:g} (report {args.lyrdb}), ratios of metal area to gate area")
header = f"{'x um':>9} {'y um':>9} {'M1':>7} {'M2':>7} {'M3':>7} {'M4':>7} {'M5':>7} {'cumul.':>7}  {'from':<9} {'polys':>5}"
if args.macros:
    header += "  macro, nearest input pin by x (not traced), its net and distance"
print(header)
for row in rows:
    line = f"{row['x']:9.2f} {row['y']:9.2f}" + "".join(f" {ratio:7.1f}" for ratio in row["ratios"][:5])
    line += f" {row['worst']:7.1f}  {METALS[min(row['layers'])]:<9} {row['polygons']:5d}"
    if args.macros:
        line += f"  {row['place']}"
    print(line)
if any(ratio > 0 for row in rows for ratio in row["ratios"][5:]):
    print("note: some marked gates also have TopMetal1 or TopMetal2 area, which the cumulative ratio includes")

for category, points in others[:20]:
    print(f"{category} at {points[0][0]:.2f} {points[0][1]:.2f}")

# verdict
over = [row for row in rows if row["worst"] >= LIMIT]
worst = f"{rows[0]['worst']:.1f}" if rows else f"under {args.report:g}"
if over or others:
    reasons = []
    if over:
        reasons.append(f"{len(over)} gates at or above {LIMIT:g} (worst {worst})")
    if others:
        counts = {}
        for category, _ in others:
            counts[category] = counts.get(category, 0) + 1
        reasons.append(", ".join(f"{count} {category}" for category, count in sorted(counts.items())) + " markers")
    reasons.append(f"{len(rows)} gates above {args.report:g}")
    fail(", ".join(reasons))
print(f"PASS antenna strict: {len(rows)} gates above {args.report:g}, worst {worst}, none at or above {LIMIT:g}{args.note}")
