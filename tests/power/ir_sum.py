#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
LANE_CELL = "vtx_lane"
VOLTS_LINE = re.compile(r'^set ::so::volts "([0-9.eE+-]+)"\s*$')
WATTS_LINE = re.compile(r"^set ::so::watts \[list (.*)\]\s*$")
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')


class Failure(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise Failure(f"{path} cannot be read: {error}")


# SIGN-OFF RUN

def ir_check(run):
    path = run / "report.json"
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise Failure(f"{path} cannot be parsed: {error}")
    check = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        raise Failure(f"{path} holds no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: the ir check did not run ({check.get('status')})")
    names = {item.get("name") for item in check.get("items", [])}
    missing = [rail for rail in RAILS if f"drop/{rail}" not in names]
    if missing:
        raise Failure(f"{path}: the ir check gives no drop for {', '.join(missing)}")
    return report


def supply_volts(run, rail):
    path = run / "ir" / f"{rail}.tcl"
    for line in read_text(path).splitlines():
        match = VOLTS_LINE.match(line)
        if match:
            return float(match.group(1))
    raise Failure(f"{path} gives no supply voltage")


def instance_watts(run, rail):
    path = run / "ir" / f"{rail}.tcl"
    for line in read_text(path).splitlines():
        match = WATTS_LINE.match(line)
        if not match:
            continue
        values = [re.sub(r"\\(.)", r"\1", token) for token in QUOTED.findall(match.group(1))]
        try:
            if len(values) % 2:
                raise ValueError
            return {values[index]: float(values[index + 1]) for index in range(0, len(values), 2)}
        except ValueError:
            break
    raise Failure(f"{path} has no readable list of instance powers")


def pin_voltages(run, rail):
    """Instance name to its list of (voltage, terminal, x, y) on the rail."""
    path = run / "ir" / f"{rail}.voltage.csv"
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    pins = {}
    lines = read_text(path).splitlines()
    rows = csv.reader(lines)
    if next(rows, None) != header:
        raise Failure(f"{path}: header is not {','.join(header)}")
    for number, row in enumerate(rows, 2):
        try:
            if len(row) != len(header):
                raise ValueError
            entry = (float(row[5]), row[1], float(row[3]), float(row[4]))
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line '{','.join(row)}'")
        pins.setdefault(row[0].replace("\\", ""), []).append(entry)
    if not pins:
        raise Failure(f"{path} holds no pin")
    return pins


def drop(voltage, rail, volts):
    return volts - voltage if RAILS[rail] == "power" else voltage


def lane_instances(run):
    path = run / "layout" / "final.v"
    names = re.findall(rf"^\s*{LANE_CELL}\s+\\?(\S+)\s*\(", read_text(path), re.M)
    if not names:
        raise Failure(f"{path} holds no instance of {LANE_CELL}")
    return sorted(names)


# SUM PER RAIL

def main():
    parser = argparse.ArgumentParser(
        description="Adds the chip's worst static drop at a lane to the lane's own worst drop, per rail.")
    parser.add_argument("--chip", type=Path, required=True, help="sign-off folder of the chip's ir run")
    parser.add_argument("--lane", type=Path, required=True, help="sign-off folder of the lane's ir run")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit on the sum, in percent of the supply")
    arguments = parser.parse_args()

    failures = []
    rows = []
    try:
        ir_check(arguments.chip)
        ir_check(arguments.lane)
        lanes = lane_instances(arguments.chip)
        for rail in RAILS:
            volts = supply_volts(arguments.chip, rail)
            lane_volts = supply_volts(arguments.lane, rail)
            if abs(volts - lane_volts) > 1e-9:
                raise Failure(f"{rail}: the chip is analysed at {volts} V and the lane at {lane_volts} V")

            # Without its power in the chip's run a lane draws no current there, and its drop is too low.
            watts = instance_watts(arguments.chip, rail)
            unpowered = [name for name in lanes if watts.get(name, 0.0) <= 0.0]
            if unpowered:
                failures.append(f"{rail}: the chip's ir run gives no power to {', '.join(unpowered)}")

            chip_pins = pin_voltages(arguments.chip, rail)
            at_lanes = []
            for name in lanes:
                if name not in chip_pins:
                    raise Failure(f"{rail}: the chip's ir run gives no voltage at {name}")
                worst = max(chip_pins[name], key=lambda entry: drop(entry[0], rail, volts))
                at_lanes.append((drop(worst[0], rail, volts), name, worst))
            chip_drop, chip_lane, chip_pin = max(at_lanes)

            lane_pins = pin_voltages(arguments.lane, rail)
            lane_drop, lane_cell, lane_pin = max(
                (drop(entry[0], rail, volts), name, entry) for name, entries in lane_pins.items() for entry in entries)
            rows.append((rail, volts, chip_drop, chip_lane, chip_pin, lane_drop, lane_cell, lane_pin, at_lanes))
    except Failure as error:
        print(f"FAIL {error}")
        return 1

    # REPORT
    print(f"{'rail':5} {'chip mV':>8} {'lane mV':>8} {'sum mV':>8} {'sum %':>7} {'limit %':>8}  worst chip drop at")
    for rail, volts, chip_drop, chip_lane, chip_pin, lane_drop, lane_cell, lane_pin, at_lanes in rows:
        total = chip_drop + lane_drop
        share = 100.0 * total / volts
        print(f"{rail:5} {1e3 * chip_drop:8.3f} {1e3 * lane_drop:8.3f} {1e3 * total:8.3f} {share:7.3f} "
              f"{arguments.limit_pct:8.2f}  {chip_lane} ({chip_pin[2]:g}, {chip_pin[3]:g})")
        for lane_drop_at, name, _ in at_lanes:
            print(f"      {name}: {1e3 * lane_drop_at:.3f} mV")
        print(f"      lane's own worst: {1e3 * lane_drop:.3f} mV at {lane_cell} ({lane_pin[2]:g}, {lane_pin[3]:g})")
        if share > arguments.limit_pct:
            failures.append(f"{rail}: {share:.3f} % is over the limit of {arguments.limit_pct} %")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS every rail within {arguments.limit_pct} % across both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
