#!/usr/bin/env python3
"""Antenna ratios on a GDS, the macros' metal and gates included, with a diffusion counted only
from the metal that joins it.

Run with: $PYTHON_EXE scripts/layout_antenna.py GDS TOPCELL OUTDIR [THREADS]

The router's antenna check reads the partitions' and the SRAMs' abstracts, which carry neither
the metal nor the gates inside them. The kit's antenna deck reads the whole GDS but counts a
net as protected wherever any diffusion lies on it, even one that only a higher metal joins.
This script writes a copy of the kit's deck into OUTDIR in which, at each metal, a net counts as
protected only if a diffusion of over 0.16 um2 is joined to the gate by that metal and those
below it, and the flag of the stock deck is cleared. Every marker of the copy fails the check.
So do a missing file, a substitution that no longer finds its text in the kit's deck, a run
that ends without its report or with an error, and a report that it cannot read.
"""
import os
import re
import subprocess
import sys

import klayout.db as db  # noqa: F401 (the report values are db types)
import klayout.rdb as rdb

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                     "rule_decks")

# (pattern, replacement, number of places it must change)
EDITS = [
    # the stock flag of a protected net is cleared
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # each metal's ratio reads the diffusions joined up to that metal
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print(f"layout antenna FAIL: {message}")
    sys.exit(1)


def write_deck(path):
    source = os.path.join(DECKS, "antenna.drc")
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"cannot read the kit's antenna deck: {error}")
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, lambda match: replacement, text)
        if made != count:
            fail(f"the kit's antenna deck has {made} places for '{pattern}', expected {count}")
    text, made = re.subn(r"^ *script_dir = .*$", lambda match: f"  script_dir = '{DECKS}'", text, flags=re.M)
    if made != 1:
        fail(f"the kit's antenna deck has {made} script_dir lines, expected 1")
    with open(path, "w") as deck:
        deck.write("# written by scripts/layout_antenna.py from the kit's antenna deck\n")
        deck.write(text)


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: layout_antenna.py GDS TOPCELL OUTDIR [THREADS]")
    gds, top, out = (os.path.abspath(sys.argv[1]), sys.argv[2], os.path.abspath(sys.argv[3]))
    threads = sys.argv[4] if len(sys.argv) == 5 else "1"
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "strict_antenna.drc")
    report_path = os.path.join(out, "antenna.lyrdb")
    log_path = os.path.join(out, "antenna.log")
    if os.path.exists(report_path):
        os.remove(report_path)
    write_deck(deck)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report_path}", "-rd", f"threads={threads}"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    log_text = open(log_path).read()
    if result.returncode != 0 or re.search(r"\bERROR\b|Error:", log_text):
        fail(f"the deck ended with exit {result.returncode} or an error, see {log_path}")
    if not os.path.isfile(report_path):
        fail(f"the deck wrote no report, see {log_path}")
    report = rdb.ReportDatabase("")
    try:
        report.load(report_path)
    except Exception as error:
        fail(f"cannot read {report_path}: {error}")

    # each marker is a gate's polygon with the ratios of its net; the largest is printed
    counts = {}
    markers = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        counts[rule] = counts.get(rule, 0) + 1
        place = None
        ratio = 0.0
        for value in item.each_value():
            if value.is_polygon():
                place = value.polygon().bbox().center()
            elif value.is_box():
                place = value.box().center()
            elif value.is_float():
                ratio = max(ratio, value.float())
        if place is None:
            fail(f"a {rule} marker without a shape in {report_path}")
        markers.append((ratio, rule, place))
    for rule, count in sorted(counts.items()):
        print(f"{rule}: {count} markers")
    for ratio, rule, place in sorted(markers, key=lambda marker: -marker[0])[:10]:
        print(f"  {rule} at ({place.x:.3f}, {place.y:.3f}): ratio {ratio:.1f}")
    if counts:
        fail(f"{sum(counts.values())} markers of the strict antenna deck on {top}")
    print(f"layout antenna PASS: no marker of the strict antenna deck on {top}")


main()
