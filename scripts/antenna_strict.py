#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py    The kit's antenna deck without diode credit, on a GDS
# ============================================================================
#
# The kit's antenna deck excuses a gate whose net has a diode anywhere, even
# a diode that only a higher metal joins, which is not yet there while the
# lower layers are made. This check derives a stricter deck from the kit's
# own at run time: each layer's ratio counts a diode of over 0.16 um2 only
# where the net, as far as that layer, reaches it, and no net is excused as
# a whole. The derived deck is written into the work folder and not kept in
# the project. Any marker fails the check, as do a change that does not
# apply, a failed run or a missing report.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Changes to the kit's deck, each of which must apply exactly once:
# (what is changed, pattern, replacement)
CHANGES = [
    ("diode presence is never credited to a whole net",
     r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("each ratio sees its net's diode",
     r"\{ var =>", '{ "d" => diode, var =>'),
    ("a ratio is zero where the diode is large enough",
     r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]
PRINT_LIMIT = 20


def arguments():
    parser = argparse.ArgumentParser(description="stricter antenna check")
    parser.add_argument("--gds", required=True, help="GDS of the block")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--work", required=True, help="work folder")
    return parser.parse_args()


def fail(message):
    print(f"ANTENNA STRICT FAIL: {message}")
    sys.exit(1)


def derive_deck(work):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck {source} is missing")
    with open(source) as file:
        text = file.read()
    for what, pattern, replacement in CHANGES:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"'{what}': the pattern matched {count} times in {source}, expected once")
    # The derived deck lives elsewhere, so it is pointed at the kit's folder
    # for the files that it loads.
    text, count = re.subn(r"^\s*script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"script_dir: the pattern matched {count} times in {source}, expected once")
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as file:
        file.write(text)
    return deck


def main():
    args = arguments()
    if not os.path.isfile(args.gds):
        fail(f"{args.gds} is missing")
    # The deck takes a relative report path from the GDS's folder, so every
    # path is made absolute.
    gds = os.path.abspath(args.gds)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    deck = derive_deck(work)
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}"]
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the deck ended with status {status} (see {log})")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report (see {log})")

    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{report} cannot be read: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    markers = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        markers[category] = markers.get(category, 0) + 1

    print(f"antenna strict: {args.gds}, top cell {args.top}, report {report}")
    if markers:
        for category, count in sorted(markers.items())[:PRINT_LIMIT]:
            print(f"antenna strict: {category}: {count} markers")
        fail(f"{sum(markers.values())} markers")
    print("ANTENNA STRICT PASS markers=0")


if __name__ == "__main__":
    main()
