"""Full-die layout rules: the flow's KLayout deck and the line-end gaps, over the whole GDS.

python3 scripts/checks/layout_rules.py -gds GDS -top CELL -name NAME -out DIR [-threads N]
  [-parts deck,line_ends] [-write_stock FILE]

The sign-off command runs the deck in a sample of 10 um windows on a large die. This check runs the
deck's rules of M4 to M9 and V4 to V8 on the whole die, from a copy of the deck written into DIR at
run time: the rule sections of those layers, in KLayout's tiled mode (20 um tiles with 2 um borders,
N threads) in place of its hierarchical mode, which took over 40 minutes on the bank without
passing the deck's front-end rules. The front-end sections and those of M1 to M3 and V0 to V3 are
not run here (M1 to V8 took 13 minutes on the bank in tiles, M4 to V8 35 seconds); the sign-off
command runs them in its windows. Every marker fails, except those of a rule that a stock block breaks too: the rules listed
in scripts/checks/stock_rules.txt, which this script writes with -write_stock from its run on the
flow's own example design (make stock-rules). Those are counted in a note.

It then runs scripts/checks/line_ends.drc, which measures the line-end gaps that the deck does not
measure (see that script); every gap fails.

Prints PASS or FAIL lines, one for each failing rule and one for each part, and exits 1 on any
failure. A part that can't run (no GDS, a deck whose sections are not found, a KLayout error, no
report, a report that can't be read) fails.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

HERE = os.path.dirname(os.path.abspath(__file__))
DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
LINE_ENDS = os.path.join(HERE, "line_ends.drc")
STOCK = os.path.join(HERE, "stock_rules.txt")
SECTIONS = ["M4", "M5", "V4", "V5", "M6", "M7", "V6", "V7", "M8", "M9", "V8"]
# Lines of the deck's set-up that the copy changes: tiles, their borders, the mode and the threads.
SETUP = {"tiles(1000.um)": "tiles(20.um)", "tile_borders(1.um)": "tile_borders(2.um)", "deep": "# deep (tiled instead)"}


def derive_deck(path, threads):
    """Writes the deck's set-up and its sections of SECTIONS to path; returns an error or None."""
    lines = open(DECK).read().split("\n")
    out = []
    section = None
    found = set()
    changed = set()
    for line in lines:
        heading = re.match(r"^###\s+(\S.*?)\s*$", line)
        if heading and not line.startswith("####"):
            section = heading.group(1)
        elif line.startswith("#   ONGRID"):
            section = None
        if section is not None and section not in SECTIONS:
            continue
        if section in SECTIONS:
            found.add(section)
        stripped = line.strip()
        if stripped in SETUP:
            line = SETUP[stripped]
            changed.add(stripped)
        elif re.match(r"^threads\(\d+\)$", stripped):
            line = f"threads({threads})"
            changed.add("threads")
        out.append(line)
    missing = sorted(set(SECTIONS) - found) + sorted((set(SETUP) | {"threads"}) - changed)
    if missing:
        return f"the deck {DECK} has no {', '.join(missing)}"
    with open(path, "w") as stream:
        stream.write("\n".join(out))
    return None


def read_stock():
    rules = set()
    with open(STOCK) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if line:
                rules.add(line)
    return rules


def read_report(path):
    """Returns {rule: [first coordinates of each marker]} from a KLayout report database."""
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path} has no categories or no items")
    markers = {}
    for category in categories.iter("category"):
        name = category.find("name")
        if name is not None and name.text:
            markers.setdefault(name.text.strip("'"), [])
    for item in items.iter("item"):
        rule = item.find("category").text.strip("'")
        place = None
        values = item.find("values")
        if values is not None:
            for value in values.iter("value"):
                found = re.search(r"\(([-0-9.]+),([-0-9.]+)", value.text or "")
                if found:
                    place = (float(found.group(1)), float(found.group(2)))
                    break
        markers.setdefault(rule, []).append(place)
    return markers


def place_text(places):
    known = [place for place in places if place]
    if not known:
        return "no place given"
    x, y = min(known)
    return f"first at ({x:.3f}, {y:.3f}) um"


def run_part(part, command, report, log, name):
    """Runs one KLayout script; returns its markers or None when it could not run."""
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    if status != 0:
        print(f"FAIL  {name}/{part}  KLayout stopped with status {status}, see {log}")
        return None
    if not os.path.exists(report):
        print(f"FAIL  {name}/{part}  no report written, see {log}")
        return None
    try:
        markers = read_report(report)
    except (ElementTree.ParseError, ValueError, AttributeError) as error:
        print(f"FAIL  {name}/{part}  report {report} can't be read: {error}")
        return None
    print(f"NOTE  {name}/{part}  ran in {seconds:.0f} s, {len(markers)} rules reported")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("-gds", required=True)
    parser.add_argument("-top", required=True)
    parser.add_argument("-name", required=True)
    parser.add_argument("-out", required=True)
    parser.add_argument("-threads", default="4")
    parser.add_argument("-parts", default="deck,line_ends")
    parser.add_argument("-write_stock", help="write the rules with markers to this file and judge nothing")
    options = parser.parse_args()
    parts = options.parts.split(",")
    # KLayout takes a relative report path from the layout's folder.
    options.out = os.path.abspath(options.out)
    options.gds = os.path.abspath(options.gds)
    name = options.name
    os.makedirs(options.out, exist_ok=True)

    if not os.path.isfile(options.gds):
        print(f"FAIL  {name}/input  no GDS at {options.gds}")
        return 1
    failed = False

    if "deck" in parts:
        report = os.path.join(options.out, "deck.lyrdb")
        deck = os.path.join(options.out, "deck_m4_v8.lydrc")
        error = derive_deck(deck, options.threads)
        markers = None
        if error:
            print(f"FAIL  {name}/deck  {error}")
        else:
            command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={options.gds}", "-rd", f"report_file={report}"]
            markers = run_part("deck", command, report, os.path.join(options.out, "deck.log"), name)
        if markers is None:
            failed = True
        elif options.write_stock:
            broken = sorted(rule for rule, places in markers.items() if places)
            with open(options.write_stock, "w") as stream:
                stream.write("# Generated by scripts/checks/layout_rules.py -write_stock (make stock-rules): the rules of\n"
                             "# the deck's M4 to M9 and V4 to V8 sections that the flow's example design breaks,\n"
                             f"# {os.path.basename(options.gds)} of the platform's gcd, built by the installed flow.\n")
                for rule in broken:
                    stream.write(f"{rule}  # {len(markers[rule])} markers\n")
            print(f"NOTE  {name}/deck  {len(broken)} rules with markers written to {options.write_stock}")
            return 0
        else:
            try:
                stock = read_stock()
            except OSError as error:
                print(f"FAIL  {name}/deck  stock rules can't be read: {error}")
                return 1
            judged = {rule: places for rule, places in markers.items() if rule not in stock and places}
            others = {rule: places for rule, places in markers.items() if rule in stock and places}
            for rule in sorted(judged):
                print(f"FAIL  {name}/deck/{rule}  {len(judged[rule])} markers, {place_text(judged[rule])}")
            if others:
                listed = ", ".join(f"{rule} {len(places)}" for rule, places in sorted(others.items()))
                print(f"NOTE  {name}/deck  stock rules, not judged: {listed}")
            if judged:
                failed = True
            print(f"{'FAIL' if judged else 'PASS'}  {name}/deck  "
                  f"{sum(len(places) for places in judged.values())} markers of judged rules on M4 to M9 and V4 to V8")

    if "line_ends" in parts:
        report = os.path.join(options.out, "line_ends.lyrdb")
        command = ["klayout", "-b", "-r", LINE_ENDS, "-rd", f"input={options.gds}", "-rd", f"top_cell={options.top}",
                   "-rd", f"report={report}", "-rd", f"threads={options.threads}"]
        markers = run_part("line_ends", command, report, os.path.join(options.out, "line_ends.log"), name)
        if markers is None:
            failed = True
        else:
            expected = {f"{layer}.{rule}" for layer in ("M4", "M5", "M6", "M7") for rule in ("S.2e", "S.3")}
            expected |= {"M6.S.5", "M7.S.5", "M8.S.2-3", "M9.S.2-3"}
            missing = sorted(expected - set(markers))
            if missing:
                print(f"FAIL  {name}/line_ends  rules not reported: {', '.join(missing)}")
                failed = True
            found = {rule: places for rule, places in markers.items() if places}
            for rule in sorted(found):
                print(f"FAIL  {name}/line_ends/{rule}  {len(found[rule])} gaps, {place_text(found[rule])}")
            if found:
                failed = True
            print(f"{'FAIL' if found or missing else 'PASS'}  {name}/line_ends  "
                  f"{sum(len(places) for places in found.values())} gaps on M4 to M9")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
