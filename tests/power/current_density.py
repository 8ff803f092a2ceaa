#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
TILE = 50.0        # um, bucket of the shape index
SNAP = 0.0005      # um, half the database grid
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ODB_LINE = re.compile(r'^set ::so::odb "(.*)"\s*$')


class Failure(Exception):
    pass


# TECHNOLOGY LEF

def read_lef(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"{path} cannot be read: {error}")
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), re.sub(r"#.*", "", match.group(2))
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = None
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            try:
                limit = float(density.group(1))
            except ValueError:
                limit = None
        layers[name] = {"type": kind.group(1), "limit": limit, "level": len(layers)}
    if not layers:
        raise Failure(f"{path} defines no routing or cut layer")
    return layers


# IR RUN

def ir_run(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{path} cannot be read: {error}")
    check = report.get("checks", {}).get("ir", {}) if isinstance(report, dict) else {}
    if check.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: the ir check did not run")
    nets = sorted(item["name"][len("drop/"):] for item in check.get("items", [])
                  if item.get("name", "").startswith("drop/"))
    if not nets:
        raise Failure(f"{path}: the ir check analysed no supply net")
    databases = set()
    for net in nets:
        script = run / "ir" / f"{net}.tcl"
        try:
            lines = script.read_text().splitlines()
        except OSError as error:
            raise Failure(f"{script} cannot be read: {error}")
        found = [ODB_LINE.match(line).group(1) for line in lines if ODB_LINE.match(line)]
        if len(found) != 1:
            raise Failure(f"{script} names no single database")
        databases.add(found[0])
    if len(databases) != 1:
        raise Failure(f"the ir run analysed several databases: {', '.join(sorted(databases))}")
    return nets, Path(databases.pop())


# SUPPLY SHAPES

def dump_shapes(odb, nets, out):
    environment = dict(os.environ, SHAPES_ODB=str(odb), SHAPES_NETS=" ".join(nets), SHAPES_OUT=str(out))
    command = ["openroad", "-exit", "-no_init", "-threads", "1", str(HERE / "supply_shapes.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"openroad could not dump the supply shapes: {error}")
    if result.returncode != 0 or not out.is_file():
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise Failure(f"openroad could not dump the supply shapes: {' / '.join(tail)}")


class Shapes:
    def __init__(self):
        self.rects = defaultdict(lambda: defaultdict(list))   # (net, layer) -> tile -> boxes
        self.vias = defaultdict(lambda: defaultdict(list))    # (net, bottom, top) -> tile -> vias

    @staticmethod
    def tiles(x0, y0, x1, y1):
        for column in range(int(x0 // TILE), int(x1 // TILE) + 1):
            for row in range(int(y0 // TILE), int(y1 // TILE) + 1):
                yield column, row

    def add_rect(self, net, layer, box):
        for tile in self.tiles(*box):
            self.rects[net, layer][tile].append(box)

    def add_via(self, net, bottom, top, via):
        for tile in self.tiles(*via["box"]):
            self.vias[net, bottom, top][tile].append(via)

    def rects_at(self, net, layer, x, y):
        return self.rects.get((net, layer), {}).get((int(x // TILE), int(y // TILE)), [])

    def vias_near(self, net, bottom, top, x, y):
        tiles = self.vias.get((net, bottom, top), {})
        column, row = int(x // TILE), int(y // TILE)
        for i in (column - 1, column, column + 1):
            for j in (row - 1, row, row + 1):
                yield from tiles.get((i, j), [])


def read_shapes(path):
    shapes = Shapes()
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path} cannot be read: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            box = tuple(float(value) for value in fields[3:7])
            if fields[1] in ("wire", "pin") and len(fields) in (7, 8):
                shapes.add_rect(fields[0], fields[2], box)
            elif fields[1] == "via" and len(fields) == 11:
                via = {"cut": fields[2], "box": box, "cuts": int(fields[9]), "area": float(fields[10]),
                       "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)}
                shapes.add_via(fields[0], fields[7], fields[8], via)
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
    if not lines:
        raise Failure(f"{path} holds no supply shape")
    return shapes


# WIDTHS

def inside(box, x, y):
    return box[0] - SNAP <= x <= box[2] + SNAP and box[1] - SNAP <= y <= box[3] + SNAP


def segment_width(shapes, net, layer, start, end):
    """Widest shape that holds the whole segment, measured across the current."""
    horizontal = abs(start[1] - end[1]) <= SNAP
    vertical = abs(start[0] - end[0]) <= SNAP
    best = None
    for box in shapes.rects_at(net, layer, *start):
        if not (inside(box, *start) and inside(box, *end)):
            continue
        if horizontal and not vertical:
            width = box[3] - box[1]
        elif vertical and not horizontal:
            width = box[2] - box[0]
        else:
            width = min(box[2] - box[0], box[3] - box[1])
        best = width if best is None else max(best, width)
    if best is None:
        best = chain_width(shapes, net, layer, start, end)
    return best


def chain_width(shapes, net, layer, start, end):
    """Narrowest cross-section along a segment that runs through a row of shapes, such as the supply
    rings of abutting pads."""
    along = 0 if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else 1
    across = 1 - along
    if start[along] > end[along]:
        start, end = end, start
    low, high = start[along], end[along]

    def point(position):
        share = (position - low) / (high - low) if high > low else 0.0
        level = start[across] + share * (end[across] - start[across])
        return (position, level) if along == 0 else (level, position)

    boxes = set()
    position = low
    while True:
        boxes.update(shapes.rects_at(net, layer, *point(position)))
        if position >= high:
            break
        position = min(position + TILE / 2, high)
    cuts = sorted({low, high} | {edge for box in boxes for edge in (box[along], box[along + 2]) if low < edge < high})
    narrowest = None
    for first, second in zip(cuts, cuts[1:] or cuts):
        middle = point((first + second) / 2)
        widths = [box[across + 2] - box[across] for box in boxes if inside(box, *middle)]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


def distance(box, x, y):
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def via_at(shapes, net, bottom, top, points):
    """The solver joins a via to the nearest node of each layer, which can lie just outside the via,
    so the nearest via within its own size of either node is taken."""
    best = None
    for point in points:
        for via in shapes.vias_near(net, bottom, top, *point):
            box = via["box"]
            gap = min(distance(box, *end) for end in points)
            if gap > max(box[2] - box[0], box[3] - box[1]):
                continue
            if best is None or gap < best[0]:
                best = (gap, via)
    return best[1] if best else None


# CURRENTS

def judge_net(net, path, layers, shapes, cut_limit, worst, over, problems):
    try:
        table = path.open(newline="")
    except OSError as error:
        problems.append(f"{path} cannot be read: {error}")
        return
    count = 0
    with table:
        rows = csv.reader(table)
        if next(rows, None) != HEADER:
            problems.append(f"{path}: header is not {','.join(HEADER)}")
            return
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7 or row[0] not in layers or row[3] not in layers:
                    raise ValueError
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                milliamps = abs(float(row[6])) * 1e3
            except ValueError:
                problems.append(f"{path}:{number}: unparsed line '{','.join(row)}'")
                continue
            count += 1

            if row[0] == row[3]:
                layer, where, unit = row[0], start, "um"
                size = segment_width(shapes, net, layer, start, end)
                if size is None:
                    problems.append(f"{path}:{number}: no {layer} shape of {net} holds the segment "
                                    f"({start[0]}, {start[1]}) to ({end[0]}, {end[1]})")
                    continue
            else:
                bottom, top = sorted((row[0], row[3]), key=lambda name: layers[name]["level"])
                via = via_at(shapes, net, bottom, top, (start, end))
                if via is None:
                    problems.append(f"{path}:{number}: no {bottom}-{top} via of {net} at "
                                    f"({start[0]}, {start[1]}) or ({end[0]}, {end[1]})")
                    continue
                layer, where = via["cut"], via["centre"]
                size, unit = (via["area"], "um2") if cut_limit == "area" else (via["cuts"], "cuts")

            limit = layers.get(layer, {}).get("limit")
            if not limit or limit <= 0:
                problems.append(f"{path}:{number}: layer {layer} has no usable DCCURRENTDENSITY")
                continue
            ratio = milliamps / (size * limit) if size > 0 else float("inf")
            entry = {"ratio": ratio, "mA": milliamps, "size": size, "unit": unit, "limit": limit, "at": where}
            key = (net, layer)
            segments = worst[key]["segments"] + 1 if key in worst else 1
            if key not in worst or ratio > worst[key]["ratio"]:
                worst[key] = entry
            worst[key]["segments"] = segments
            if ratio > 1.0:
                over[key] = over.get(key, 0) + 1
    if count == 0:
        problems.append(f"{path} holds no segment")


def main():
    parser = argparse.ArgumentParser(
        description="Holds the supply currents of a sign-off ir run to the DC current density limits of the "
                    "technology LEF.")
    parser.add_argument("run", type=Path, help="sign-off folder of the ir run (report.json, ir/)")
    parser.add_argument("--lef", type=Path, required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--shapes", type=Path, help="supply shapes already written by supply_shapes.tcl")
    parser.add_argument("--cut-limit", choices=["area", "cut"], default="area",
                        help="read a cut layer's limit per um2 of cut area, as LEF defines it, or per cut")
    arguments = parser.parse_args()

    try:
        layers = read_lef(arguments.lef)
        nets, odb = ir_run(arguments.run)
        if arguments.shapes:
            shapes = read_shapes(arguments.shapes)
        else:
            if not odb.is_file():
                raise Failure(f"{odb}, the database of the ir run, does not exist")
            with tempfile.TemporaryDirectory(prefix="supply_shapes_") as scratch:
                dumped = Path(scratch) / "shapes.tsv"
                dump_shapes(odb, nets, dumped)
                shapes = read_shapes(dumped)
    except Failure as error:
        print(f"FAIL {error}")
        return 1

    worst, over, problems = {}, {}, []
    for net in nets:
        judge_net(net, arguments.run / "ir" / f"{net}.current.csv", layers, shapes, arguments.cut_limit,
                  worst, over, problems)

    # WORST PER LAYER
    print(f"{'net':5} {'layer':10} {'segments':>8} {'over':>5} {'worst mA':>9} {'size':>12} {'limit':>13} "
          f"{'ratio':>7}  at (um)")
    for (net, layer), entry in sorted(worst.items(), key=lambda item: (item[0][0], layers[item[0][1]]["level"])):
        per = {"um": "mA/um", "um2": "mA/um2", "cuts": "mA/cut"}[entry["unit"]]
        size = f"{entry['size']} cuts" if entry["unit"] == "cuts" else f"{entry['size']:.4f} {entry['unit']}"
        print(f"{net:5} {layer:10} {entry['segments']:8d} {over.get((net, layer), 0):5d} {entry['mA']:9.4f} "
              f"{size:>12} {entry['limit']:>6g} {per:6} {entry['ratio']:7.4f}  "
              f"({entry['at'][0]:.3f}, {entry['at'][1]:.3f})")

    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more problems of the same kinds")
    for (net, layer), count in sorted(over.items()):
        print(f"FAIL {net} {layer}: {count} segments over the limit, worst {worst[net, layer]['ratio']:.3f} times it")
    if problems or over or not worst:
        print(f"FAIL {len(problems)} unjudged segments, {sum(over.values())} over the limit")
        return 1
    (net, layer), entry = max(worst.items(), key=lambda item: item[1]["ratio"])
    print(f"PASS worst {entry['ratio']:.4f} of the limit, {net} on {layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
