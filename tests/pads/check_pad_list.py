#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIDES = {"IO_SOUTH": "south", "IO_EAST": "east", "IO_NORTH": "north", "IO_WEST": "west"}
SIGNAL_CELLS = {"in": "sg13g2_IOPadIn", "out": "sg13g2_IOPadOut30mA"}
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SUPPLY_PADS = 4                       # of each rail: four core and four I/O pairs
SNAP = 0.001                          # um


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# SIGNAL PORTS
PIXEL = ["clk_pix", "pix_de", "pix_hsync", "pix_vsync"] + bits("pix_rgb", 24)
LINK = ["clk_link", "link_clk_fwd"] + bits("link_data", 32) + bits("link_k", 4) + bits("link_credit", 4)
CONTROL = ["rst_n", "test_mode", "scan_en", "irq"]
OUTPUTS = bits("link_data", 32) + bits("link_k", 4) + ["link_clk_fwd", "irq"]
DIRECTIONS = {port: "out" if port in OUTPUTS else "in" for port in ["clk_core"] + PIXEL + LINK + CONTROL}

# The database is read by this script in OpenROAD.
DUMP = r"""
read_db $::env(PADS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}
set out [open $::env(PADS_OUT) w]
puts $out [join [list die {*}[microns [$block getDieArea]]] \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match PAD* $type] && $type ne "COVER"} continue
  set ports {}
  set directions {}
  set terminal [$inst findITerm pad]
  if {$terminal ne "NULL" && [$terminal getNet] ne "NULL"} {
    foreach port [[$terminal getNet] getBTerms] {
      lappend ports [$port getName]
      lappend directions [$port getIoType]
    }
  }
  puts $out [join [list cell [$inst getName] [$master getName] $type [$inst getPlacementStatus] \
    {*}[microns [$inst getBBox]] [join $ports ,] [join $directions ,]] \t]
}
close $out
"""


class Failure(Exception):
    pass


# DATABASE

def read_database(odb):
    if not odb.is_file():
        raise Failure(f"{odb} does not exist")
    with tempfile.TemporaryDirectory(prefix="pads_") as scratch:
        script = Path(scratch) / "pads.tcl"
        dumped = Path(scratch) / "pads.tsv"
        script.write_text(DUMP)
        environment = {"PADS_ODB": str(odb.resolve()), "PADS_OUT": str(dumped)}
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                                    env={**os.environ, **environment},
                                    capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"openroad could not read {odb}: {error}")
        if result.returncode != 0 or not dumped.is_file():
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            raise Failure(f"openroad could not read {odb}: {' / '.join(tail)}")
        lines = dumped.read_text().splitlines()

    die = None
    cells = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "die" and len(fields) == 5:
                die = tuple(float(value) for value in fields[1:])
            elif fields[0] == "cell" and len(fields) == 11:
                cells[fields[1]] = {"name": fields[1], "master": fields[2], "type": fields[3], "status": fields[4],
                                    "box": tuple(float(value) for value in fields[5:9]),
                                    "ports": [port for port in fields[9].split(",") if port],
                                    "directions": [kind for kind in fields[10].split(",") if kind]}
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"unparsed line {number} of the pad dump: '{line}'")
    if die is None or not cells:
        raise Failure(f"{odb} has no die area or no pad cell")
    return die, cells


def place(box, die):
    """Side of the die that the cell lies against, and its walk position counter-clockwise from
    the south-west corner."""
    x, y = (box[0] + box[2]) / 2 - die[0], (box[1] + box[3]) / 2 - die[1]
    width, height = die[2] - die[0], die[3] - die[1]
    side = min((("south", y), ("east", width - x), ("north", height - y), ("west", x)), key=lambda entry: entry[1])[0]
    walk = {"south": x, "east": width + y, "north": 2 * width + height - x, "west": 2 * (width + height) - y}[side]
    return side, walk


def pad_table(die, cells):
    pads = []
    for cell in cells.values():
        if cell["type"] not in ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER"):
            continue
        bond = cells.get(f"IO_BOND_{cell['name']}")
        if bond is None:
            raise Failure(f"{cell['name']} has no bond pad IO_BOND_{cell['name']}")
        side, walk = place(cell["box"], die)
        if cell["master"] in SUPPLY_CELLS:
            port, direction = SUPPLY_CELLS[cell["master"]], "supply"
        elif len(cell["ports"]) == 1:
            port = cell["ports"][0]
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(cell["directions"][0], "?")
        else:
            raise Failure(f"{cell['name']} is on {len(cell['ports'])} chip ports, not one")
        box = bond["box"]
        pads.append({"instance": cell["name"], "cell": cell["master"], "side": side, "walk": walk,
                     "port": port, "dir": direction, "box": cell["box"], "status": cell["status"],
                     "bond": box, "x": (box[0] + box[2]) / 2 - die[0], "y": (box[1] + box[3]) / 2 - die[1]})
    pads.sort(key=lambda pad: pad["walk"])
    for number, pad in enumerate(pads, 1):
        pad["number"] = number
    return pads


# FLOORPLAN SCRIPT

def read_order(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"{path} cannot be read: {error}")
    order = {}
    for row, body in re.findall(r"dict set pad_order (IO_\w+) \{([^}]*)\}", text):
        if row not in SIDES:
            raise Failure(f"{path}: unknown row {row}")
        names = [f"u_pad_{name}" for name in body.split() if name not in ("-", "|")]
        order[SIDES[row]] = names if SIDES[row] in ("south", "east") else names[::-1]
    if sorted(order) != sorted(SIDES.values()):
        raise Failure(f"{path} gives the pad order of {len(order)} sides, not 4")
    return order


# PAD LIST

def pad_list(pads, die):
    header = ["Bond", "Side", "Instance", "Cell", "Port", "Dir", "X (um)", "Y (um)"]
    rows = [[str(pad["number"]), pad["side"], pad["instance"], pad["cell"], pad["port"], pad["dir"],
             f"{pad['x']:.1f}", f"{pad['y']:.1f}"] for pad in pads]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]

    def line(fields):
        return "  ".join(field.ljust(width) for field, width in zip(fields, widths)).rstrip()

    rule = line(["=" * width for width in widths])
    size = f"{die[2] - die[0]:,.0f}"
    text = [".. Generated by tests/pads/check_pad_list.py from the chip's database. Do not edit.", "",
            "=====================", "Lingen-VTX pad list", "=====================", "",
            f"The die is {size} um square and has {len(pads)} pads. They are numbered in bond",
            "order, counter-clockwise from the south-west corner: west to east along the",
            "south edge, up the east edge, east to west along the north edge and down the",
            "west edge. X and Y give the centre of each bond pad in um from the lower-left",
            "corner of the die. Supply pads carry the name of their rail as the port.", "",
            rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return "\n".join(text) + "\n"


# CHECKS

def check(pads, cells, die, order):
    results = []

    def judge(name, problems):
        results.append((name, problems))

    signals = [pad for pad in pads if pad["dir"] != "supply"]
    supplies = [pad for pad in pads if pad["dir"] == "supply"]
    expected = len(DIRECTIONS) + len(SUPPLY_CELLS) * SUPPLY_PADS
    judge("count", [] if (len(pads), len(signals)) == (expected, len(DIRECTIONS)) else
          [f"{len(pads)} pads, {len(signals)} signal and {len(supplies)} supply, against {expected}, "
           f"{len(DIRECTIONS)} and {len(SUPPLY_CELLS) * SUPPLY_PADS}"])

    # SIGNAL PADS
    problems = []
    ports = Counter(pad["port"] for pad in signals)
    problems += [f"{port} has no pad" for port in DIRECTIONS if port not in ports]
    problems += [f"{port} is not a chip port of the pad list" for port in ports if port not in DIRECTIONS]
    problems += [f"{port} has {count} pads" for port, count in ports.items() if count > 1]
    for pad in signals:
        port = pad["port"]
        if port in DIRECTIONS and pad["dir"] != DIRECTIONS[port]:
            problems.append(f"{port} is an {pad['dir']} port, not {DIRECTIONS[port]}")
        if SIGNAL_CELLS.get(DIRECTIONS.get(port)) != pad["cell"]:
            problems.append(f"{pad['instance']} on {port} is {pad['cell']}")
        name = "u_pad_" + re.sub(r"\[(\d+)\]", r"_\1", port)
        if pad["instance"] != name:
            problems.append(f"{pad['instance']} carries {port}, so it should be {name}")
    judge("signal pads", problems)

    # SUPPLY PADS
    rails = Counter(pad["port"] for pad in supplies)
    judge("supply pads", [f"{rails[rail]} {rail} pads, not {SUPPLY_PADS}" for rail in SUPPLY_CELLS.values()
                          if rails[rail] != SUPPLY_PADS])

    # PLACEMENT
    judge("placed", [f"{pad['instance']} is {pad['status']}" for pad in pads if pad["status"] not in ("FIRM", "LOCKED", "PLACED")])

    # ORDER PER SIDE
    problems = []
    for side, names in order.items():
        placed = [pad["instance"] for pad in pads if pad["side"] == side]
        if placed != names:
            first = next((index for index, (a, b) in enumerate(zip(placed, names)) if a != b), min(len(placed), len(names)))
            problems.append(f"{side}: pad {first + 1} is {placed[first] if first < len(placed) else 'missing'}, "
                            f"the floorplan script places {names[first] if first < len(names) else 'none'} there "
                            f"({len(placed)} placed, {len(names)} in the script)")
    judge("order", problems)

    # FILLERS BESIDE SUPPLY PADS
    # The kit's supply pads break the contact spacing rule when they abut another pad or a corner.
    problems = []
    ring = sorted((place(cell["box"], die) + (cell,) for cell in cells.values() if cell["type"] != "COVER"),
                  key=lambda entry: entry[1])
    for pad in supplies:
        along = 0 if pad["side"] in ("south", "north") else 1
        for end, neighbour_end, wording in ((along, along + 2, "before"), (along + 2, along, "after")):
            touching = [cell for side, _, cell in ring if cell["name"] != pad["instance"]
                        and abs(cell["box"][neighbour_end] - pad["box"][end]) <= SNAP
                        and cell["box"][1 - along] < pad["box"][3 - along] and cell["box"][3 - along] > pad["box"][1 - along]]
            if not touching or any(not cell["master"].startswith("sg13g2_Filler") for cell in touching):
                found = ", ".join(cell["master"] for cell in touching) or "a gap"
                problems.append(f"{pad['instance']} has {found} {wording} it, not an I/O filler")
    judge("fillers", problems)

    # BOND PADS
    problems = []
    for pad in pads:
        box, bond = pad["box"], pad["bond"]
        along = 0 if pad["side"] in ("south", "north") else 1
        outward = {"south": bond[3] <= box[1] + SNAP, "north": bond[1] >= box[3] - SNAP,
                   "west": bond[2] <= box[0] + SNAP, "east": bond[0] >= box[2] - SNAP}[pad["side"]]
        within = box[along] - SNAP <= bond[along] and bond[along + 2] <= box[along + 2] + SNAP
        if not (outward and within):
            problems.append(f"IO_BOND_{pad['instance']} is not between {pad['instance']} and the {pad['side']} edge")
    judge("bond pads", problems)

    # SIDES IN THE REQUIREMENTS
    middle_x = (die[2] - die[0]) / 2
    middle_y = (die[3] - die[1]) / 2
    by_port = {pad["port"]: pad for pad in signals}

    def group(name, members, allowed, wording):
        problems = []
        for port in members:
            pad = by_port.get(port)
            if pad is None:
                problems.append(f"{port} has no pad")
            elif not allowed(pad):
                problems.append(f"{port} is on the {pad['side']} edge at ({centre(pad, 0):.1f}, {centre(pad, 1):.1f}), "
                                f"not {wording}")
        judge(name, problems)

    def centre(pad, axis):
        return (pad["box"][axis] + pad["box"][axis + 2]) / 2 - die[axis]

    group("pixel side", PIXEL, lambda pad: pad["side"] == "north" or (pad["side"] == "west" and centre(pad, 1) > middle_y),
          "on the north edge or the north half of the west edge")
    group("link side", LINK, lambda pad: pad["side"] == "east" or (pad["side"] == "south" and centre(pad, 0) > middle_x),
          "on the east edge or the east half of the south edge")
    group("control side", CONTROL, lambda pad: pad["side"] in ("south", "west"), "on the south or west edge")
    first = next((pad for pad in pads if pad["side"] == "south"), None)
    judge("core clock", [] if first is not None and first["port"] == "clk_core" else
          [f"the first pad of the south edge is {first['instance'] if first else 'missing'}, not u_pad_clk_core"])
    return results


def main():
    parser = argparse.ArgumentParser(description="Checks the placed pad ring and the pad list written from it.")
    parser.add_argument("--odb", type=Path, required=True, help="the chip's placed or final database")
    parser.add_argument("--floorplan", type=Path, default=ROOT / "flow/vtx_chip/pad_ring.tcl",
                        help="floorplan script that gives the pad order")
    parser.add_argument("--list", type=Path, default=ROOT / "doc/pad_list.rst", help="the pad list")
    parser.add_argument("--write", action="store_true", help="write the pad list instead of comparing it")
    arguments = parser.parse_args()

    try:
        die, cells = read_database(arguments.odb)
        pads = pad_table(die, cells)
        order = read_order(arguments.floorplan)
    except Failure as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    for name, problems in check(pads, cells, die, order):
        for problem in problems[:10]:
            print(f"FAIL {name}: {problem}")
        if len(problems) > 10:
            print(f"FAIL {name}: and {len(problems) - 10} more")
        if not problems:
            print(f"PASS {name}")
        failures += bool(problems)

    # GENERATED LIST
    text = pad_list(pads, die)
    if arguments.write:
        arguments.list.write_text(text)
        print(f"wrote {arguments.list}")
    else:
        try:
            current = arguments.list.read_text()
        except OSError as error:
            current = None
            print(f"FAIL list: {arguments.list} cannot be read: {error}")
        if current is not None and current != text:
            old, new = current.splitlines(), text.splitlines()
            index = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            print(f"FAIL list: {arguments.list} differs from the database at line {index + 1}")
            print(f"     file:     {old[index] if index < len(old) else '(end)'}")
            print(f"     database: {new[index] if index < len(new) else '(end)'}")
        if current != text:
            failures += 1
        else:
            print(f"PASS list: {arguments.list} is the database's")

    if failures:
        print(f"FAIL {failures} of the pad checks")
        return 1
    print(f"PASS {len(pads)} pads in bond order, placed as the floorplan script and the requirements give them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
