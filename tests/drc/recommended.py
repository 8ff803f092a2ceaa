#!/usr/bin/env python3
"""The kit's recommended layout rules on a chip's GDS.

The sign-off DRC runs the kit's main and extra rules with its recommended rules
(the names that end in R) turned off. This check runs the kit's deck, unchanged,
on the tables that hold recommended rules, and fails on any marker of one.
A rule of those tables that is not recommended is left to sign-off and only
counted here.

The kit's deck reads two wide TopMetal2 lines as shielding each other, so it
gives no TM2.bR marker where both lines of a pair are wider than 5 um. The
project's deck tests/drc/tm2_wide_space.drc then checks TM2.bR as the rule is
stated, with such pairs included, and its markers fail the check as well.

    tests/drc/recommended.py GDS --top CELL --work DIR

It fails when a deck does not run, when a report is missing or unreadable,
or when the kit deck's log does not show each recommended rule of those tables
being run (a rule with no marker need not appear in the report: MIM.gR is
written only when the MIM area is over its bound).
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

# The kit's recommended rules and the tables that hold them (the kit's rule decks,
# beol/5_25_topmetal2, beol/6_11_mim and feol/6_1_npnsubstratetie).
RECOMMENDED = {
    "topmetal2": ["TM2.bR"],
    "mim": ["MIM.gR"],
    "npnsubstratetie": ["npn13G2.bR", "npn13G2L.cR", "npn13G2V.cR"],
}


def fail(message):
    print(f"recommended: FAIL: {message}")
    sys.exit(1)


def marker_place(value):
    """The centre of a marker's bounding box, in um, from its text in the report."""
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 4:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_markers(report):
    """Markers of a KLayout report by rule: a list of marker centres for each rule."""
    try:
        root = ET.parse(report).getroot()
    except (ET.ParseError, OSError) as error:
        fail(f"{report} can't be read: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    markers = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if not rule:
            fail(f"{report} has an item without a rule")
        value = item.find("values/value")
        place = marker_place(value.text) if value is not None and value.text else None
        markers.setdefault(rule, []).append(place)
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    gds = Path(args.gds)
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    pdk = os.environ.get("PDK_ROOT")
    python = os.environ.get("PYTHON_EXE")
    if not pdk or not python:
        fail("PDK_ROOT and PYTHON_EXE must be set")
    runner = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not runner.is_file():
        fail(f"the kit's DRC runner is missing: {runner}")
    if shutil.which("klayout") is None:
        fail("klayout is not on PATH")

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    command = [python, str(runner), f"--path={gds.resolve()}", f"--topcell={args.top}",
               f"--run_dir={work}", "--mp=1"]
    command += [f"--table={table}" for table in RECOMMENDED]
    print("recommended: " + " ".join(command))
    with open(work / "run.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work).returncode
    log_text = (work / "run.log").read_text(errors="replace")
    if "RECOMMENDED enabled: true" not in log_text:
        fail(f"the deck's log does not say that recommended rules are on (exit {status}); see {work}")
    ran = set(re.findall(r"Executing rule (\S+)", log_text))
    reports = sorted(work.glob("*.lyrdb"))
    if not reports:
        fail(f"the deck wrote no report (exit {status}); see {work}/run.log")

    counts = {}
    places = {}
    for report in reports:
        for rule, found in read_markers(report).items():
            counts[rule] = counts.get(rule, 0) + len(found)
            places.setdefault(rule, []).extend(place for place in found if place)

    wanted = [rule for rules in RECOMMENDED.values() for rule in rules]
    missing = [rule for rule in wanted if rule not in ran]
    if missing:
        fail(f"the deck's log does not show the recommended rules {', '.join(missing)} being run; see {work}")
    if status != 0 and not sum(counts.get(rule, 0) for rule in wanted):
        fail(f"the deck exited {status} with no recommended marker; see {work}/run.log")

    failed = 0
    for rule in wanted:
        count = counts.get(rule, 0)
        where = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in places.get(rule, [])[:8])
        print(f"recommended: {rule}, kit's deck: {count} markers" + (f" at {where}" if where else ""))
        failed += count
    others = {rule: count for rule, count in counts.items() if rule not in wanted}
    for rule, count in sorted(others.items()):
        print(f"recommended: {rule} (not recommended, left to sign-off): {count} markers")

    # TM2.bR as stated, pairs of wide lines included. The deck marks such a pair once from
    # each side, so a pair is counted once, by its place.
    deck = Path(__file__).resolve().parent / "tm2_wide_space.drc"
    stated = work / "tm2_wide_space.lyrdb"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}",
               "-rd", f"topcell={args.top}", "-rd", f"report={stated}"]
    print("recommended: " + " ".join(command))
    with open(work / "tm2_wide_space.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work).returncode
    log_text = (work / "tm2_wide_space.log").read_text(errors="replace")
    ran = re.search(r"TM2.bR as stated: (\d+) markers", log_text)
    if status != 0 or not ran or not stated.is_file():
        fail(f"the project's TM2.bR deck did not run to its end (exit {status}); see {work}/tm2_wide_space.log")
    pairs = sorted({(round(x, 3), round(y, 3)) for x, y in
                    (place for place in read_markers(stated).get("TM2.bR", []) if place)})
    if int(ran.group(1)) and not pairs:
        fail(f"the project's TM2.bR deck counted {ran.group(1)} markers that its report does not place")
    where = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in pairs[:8])
    print(f"recommended: TM2.bR as stated, wide pairs included: {len(pairs)} markers"
          + (f" at {where}" if where else ""))
    failed += len(pairs)

    if failed:
        fail(f"{failed} markers of recommended rules in {args.top}")
    print(f"recommended: PASS, {len(wanted)} recommended rules and TM2.bR as stated, no marker in {args.top}")


if __name__ == "__main__":
    main()
