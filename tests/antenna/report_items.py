#!/usr/bin/env python3
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
         + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])
GEOMETRY = re.compile(r"^(polygon|box|path|edge|edge-pair|text): (.+)$")
TAGGED = re.compile(r"^\[#(\w+)\] (float|int): (\S+)$")
POINT = re.compile(r"(-?[0-9.]+(?:e[-+]?[0-9]+)?),(-?[0-9.]+(?:e[-+]?[0-9]+)?)")
NET_DISTANCE = 10.0  # um, about one cell row; gate shapes of one net further apart get their own line


class Failure(Exception):
    pass


def read_items(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"report {path} unreadable: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise Failure(f"{path} is not a report database with an items section")
    if root.findtext("top-cell") != top:
        raise Failure(f"report top cell is '{root.findtext('top-cell')}', expected '{top}'")
    categories = [node.findtext("name") for node in root.iterfind("categories/category")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise Failure(f"report lacks rule categories {' '.join(missing)}")

    items = []
    for node in root.iterfind("items/item"):
        category = (node.findtext("category") or "").strip("'")
        shapes = []
        ratios = {}
        for value in node.iterfind("values/value"):
            text = (value.text or "").strip()
            geometry = GEOMETRY.match(text)
            tagged = TAGGED.match(text)
            if geometry:
                shapes.append(geometry.group(2))
            elif tagged:
                ratios[tagged.group(1)] = float(tagged.group(3))
            else:
                raise Failure(f"unparsed value '{text}' in a {category} item")
        items.append({"category": category, "shapes": shapes, "ratios": ratios})
    return categories, items


def centre(shapes):
    points = [(float(x), float(y)) for shape in shapes for x, y in POINT.findall(shape)]
    if not points:
        return None
    xs, ys = zip(*points)
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def group_nets(items):
    by_shape = {}
    for item in items:
        key = tuple(item["shapes"]) or (f"item {len(by_shape)}",)
        location = by_shape.setdefault(key, {"shapes": list(item["shapes"]), "categories": [], "ratios": {}})
        location["categories"].append(item["category"])
        for tag, number in item["ratios"].items():
            location["ratios"][tag] = max(number, location["ratios"].get(tag, number))

    # Gate shapes of one net carry the same layer ratios, so near shapes with equal ratios are one net.
    nets = []
    for location in by_shape.values():
        location["centre"] = centre(location["shapes"])
        layer_ratios = sorted((tag, number) for tag, number in location["ratios"].items() if tag.endswith("_ratio"))
        for net in nets:
            if (layer_ratios and net["layer_ratios"] == layer_ratios and location["centre"] and net["centre"]
                    and math.dist(location["centre"], net["centre"]) <= NET_DISTANCE):
                net["locations"].append(location)
                break
        else:
            nets.append({"layer_ratios": layer_ratios, "centre": location["centre"], "locations": [location]})
    return nets


def describe(net, categories):
    locations = net["locations"]
    names = sorted({name for location in locations for name in location["categories"]},
                   key=lambda name: categories.index(name) if name in categories else len(categories))
    position = centre([shape for location in locations for shape in location["shapes"]])
    where = f"({position[0]:.3f}, {position[1]:.3f}) um" if position else "unknown position"
    ratios = {}
    for location in locations:
        ratios.update(location["ratios"])
    layer = {tag: number for tag, number in ratios.items() if tag.endswith("_ratio")}
    cumulative = {tag: number for tag, number in ratios.items() if tag.startswith("sum_")}
    if layer:
        tag = max(layer, key=layer.get)
        worst = f"largest {tag} {layer[tag]:.2f}"
        if cumulative:
            worst += f", cumulative {max(cumulative.values()):.2f}"
    else:
        worst = "no ratio values"
    also = f", also {' '.join(names[1:])}" if len(names) > 1 else ""
    return f"NET {names[0]} at {where}: {worst}, {len(locations)} shapes{also}"


def main():
    if len(sys.argv) != 3:
        print("FAIL strict antenna deck: usage: report_items.py REPORT TOPCELL")
        return 1
    try:
        categories, items = read_items(sys.argv[1], sys.argv[2])
    except Failure as failure:
        print(f"FAIL strict antenna deck: {failure}")
        return 1
    for net in group_nets(items):
        print(describe(net, categories))
    if items:
        print(f"FAIL strict antenna deck: {len(items)} items")
        return 1
    print("PASS strict antenna deck: 0 items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
