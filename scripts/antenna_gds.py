#!/usr/bin/env python3
"""Reads the report of the stricter antenna deck (make antenna-gds) and judges it.

The deck is the kit's antenna deck, changed at run time so that a diode or a driver counts for a layer
only when the metal up to that layer joins it to the gate. Each gate that it reports over a ratio rule
(Ant.b for metal, Ant.d for vias) is listed with its first layer over the rule's limit and its worst
ratio. On metal, a ratio up to STAND times the limit may stand (220 against 200), as the sign-off
command's notes on closing for the IHP kit allow for this reading; a gate above that fails the check,
as does a gate over a via rule, any item of another rule, a report that did not run to its last rule,
or a line that can't be read.

usage: antenna_gds.py [--stand 1.1] [--locations FILE] REPORT.lyrdb [...]
  --locations FILE  writes the failing gates' centres (level x y) for naming their instances
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYER_ORDER = list(METAL_SUMS) + list(VIA_SUMS)
LAST_RULE = "Ant.i"


class Unread(Exception):
    pass


def categories(root):
    """category name -> description, over the report's nested categories"""
    found = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            found[name] = category.findtext("description") or ""
    return found


def rule_limit(description, name):
    match = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description.strip())
    if not match:
        raise Unread(f"no limit in the description of {name}: {description!r}")
    return float(match.group(1))


def read_report(path, args_stand):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise Unread(f"{path}: {error}")
    cells = [cell.findtext("name") for cell in root.iter("cell") if cell.findtext("name")]
    known = categories(root)
    if LAST_RULE not in known:
        raise Unread(f"{path}: no category {LAST_RULE}, so the deck did not run to its last rule")
    gates = {}
    others = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        properties = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                properties[match.group(1)] = float(match.group(2))
        match = re.match(r"Ant\.([bd])_(\w+)$", category)
        if not match:
            others.append((category, polygon))
            continue
        layer = match.group(2)
        key = (METAL_SUMS if match.group(1) == "b" else VIA_SUMS).get(layer)
        if key is None or polygon is None or key not in properties:
            raise Unread(f"{path}: item of {category} without its polygon or {key}: {values[:3]}")
        limit = rule_limit(known.get(category, ""), category)
        points = [tuple(float(c) for c in p.split(",")) for p in polygon[len("polygon: ("):-1].split(";")]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        gate = gates.setdefault((item.findtext("cell"), centre), {"layers": []})
        stand = args_stand if match.group(1) == "b" else 1.0
        gate["layers"].append((LAYER_ORDER.index(layer), layer, properties[key], limit, stand))
    return cells, gates, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stand", type=float, default=1.1)
    parser.add_argument("--locations")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    failed = 0
    locations = []
    for path in args.reports:
        try:
            cells, gates, others = read_report(path, args.stand)
        except Unread as error:
            print(f"antenna-gds: {error}")
            return 1
        over = 0
        stands = 0
        for (cell, (x, y)), gate in sorted(gates.items(), key=lambda g: -max(l[2] / l[3] for l in g[1]["layers"])):
            layers = sorted(gate["layers"])
            first = layers[0]
            worst = max(layers, key=lambda l: l[2] / l[3])
            verdict = "stands" if all(l[2] <= l[4] * l[3] for l in layers) else "FAILS"
            if verdict == "FAILS":
                over += 1
                locations.append(f"{path} {x:.3f} {y:.3f}")
            else:
                stands += 1
            print(f"  {verdict}: gate at ({x:.3f}, {y:.3f}) in {cell}: over from {first[1]} "
                  f"({first[2]:.1f} against {first[3]:.0f}), worst {worst[2]:.1f} on {worst[1]}")
        for category, polygon in others:
            over += 1
            print(f"  FAILS: {category} at {polygon}")
        print(f"antenna-gds: {path}: {len(gates)} gates over a ratio rule, {stands} within {args.stand:.2f} "
              f"times a metal limit, {over} failing ({len(others)} items of other rules)")
        failed += over
    if args.locations:
        with open(args.locations, "w") as handle:
            handle.write("".join(line + "\n" for line in locations))
    print(f"antenna-gds: {failed} failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
