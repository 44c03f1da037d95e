"""Full-die layout rules: the flow's KLayout deck and the line-end gaps, over the whole GDS.

python3 scripts/checks/layout_rules.py -gds GDS -top CELL -name NAME -out DIR [-threads N]
  [-parts deck,line_ends,track_ends]

The sign-off command runs the deck in a sample of 10 um windows on a large die. This check runs the
deck's rules of M1 to M9 and V1 to V8 on the whole die, from a copy of the deck written into DIR at
run time: the rule sections of those layers, in KLayout's tiled mode (40 um tiles with 2 um
borders, N threads) in place of its hierarchical mode, which took over 40 minutes on the bank without
passing the deck's front-end rules. The front-end sections (wells, fins, gates, active, selects,
local interconnect) and V0 are not run here: they are drawn inside the library's cells, whose layout
the sign-off command's lvs holds to the library's, and the sign-off command runs them in its windows.
The set-up's front-end construction layers, which no kept section reads, are left out of the copy.

It then runs scripts/checks/line_ends.drc and scripts/checks/track_ends.drc, which measure the
line-end gaps on M4 to M9 that the deck does not measure (see those scripts).

One list judges every rule of the three parts: the rules that stock blocks break too, which the
sign-off command names (its STOCK list, read here from the installed command at run time), are
counted in a note and not judged, since the requirement allows no class of error beyond a stock
block's; every marker of any other rule fails. An own rule named LAYER.S.Ne measures the class of the
kit's rule LAYER.S.N.

Prints PASS or FAIL lines, one for each failing rule and one for each part, and exits 1 on any
failure. A part that can't run (no GDS, a deck whose sections are not found, no sign-off command to
read the stock rules from, a KLayout error, no report, a report that can't be read, a rule missing
from it) fails. DIR/result.txt keeps the verdict with a hash of the GDS, the deck, the own scripts,
this script, the sign-off command's module and KLayout's version; a run on the same inputs prints
that verdict again and runs nothing.
"""

import argparse
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

HERE = os.path.dirname(os.path.abspath(__file__))
DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
SECTIONS = ["M1", "M2", "M3", "V1", "V2", "V3", "M4", "M5", "V4", "V5", "M6", "M7", "V6", "V7", "M8", "M9", "V8"]
TILE = 40
# Lines of the deck's set-up that the copy changes: tiles, their borders, the mode and the threads.
SETUP = {"tiles(1000.um)": f"tiles({TILE}.um)", "tile_borders(1.um)": "tile_borders(2.um)",
         "deep": "# deep (tiled instead)"}
# The own scripts and the rules that each must report.
OWN = {
    "line_ends": ("line_ends.drc", [f"{layer}.S.2e" for layer in ("M4", "M5", "M6", "M7", "M8", "M9")]
                  + ["M8.S.1e", "M9.S.1e"]),
    "track_ends": ("track_ends.drc", [f"{layer}.S.3e" for layer in ("M4", "M5", "M6", "M7", "M8", "M9")]
                   + ["M6.S.5e", "M7.S.5e"]),
}


LINES = []


def say(text):
    """Prints one line of the verdict and keeps it for the result file."""
    print(text, flush=True)
    LINES.append(text)


def input_key(options, parts):
    """A hash of everything the verdict rests on: the GDS, the deck, the own scripts, this script, the
    sign-off command's module that names the stock rules, KLayout's version and the options."""
    digest = hashlib.sha256()
    command = shutil.which("signoff")
    module = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(command))), "signoff", "asap7.py") \
        if command else "no signoff command"
    for path in [options.gds, DECK, os.path.abspath(__file__), module] + [os.path.join(HERE, script) for script, _ in OWN.values()]:
        digest.update(b"\0file\0")
        if os.path.isfile(path):
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
    version = subprocess.run(["klayout", "-v"], capture_output=True, text=True).stdout.strip()
    digest.update(f"{version} {options.top} {','.join(parts)}".encode())
    return digest.hexdigest()


def derive_deck(path, threads):
    """Writes the deck's set-up and its sections of SECTIONS to path; returns an error or None. The
    set-up's construction layers of the front end, which no kept section reads, are left out."""
    lines = open(DECK).read().split("\n")
    out = []
    section = None
    found = set()
    changed = set()
    construction = []
    in_construction = False
    for line in lines:
        heading = re.match(r"^###\s+(\S.*?)\s*$", line)
        if heading and not line.startswith("####"):
            section = heading.group(1)
            in_construction = False
        elif line.startswith("#   ONGRID"):
            section = None
        elif line.startswith("#  construction layers"):
            in_construction = True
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
        elif in_construction and "=" in stripped and not stripped.startswith("#"):
            construction.append((len(out), re.findall(r"\w+", stripped.split("=")[0])))
        out.append(line)
    missing = sorted(set(SECTIONS) - found) + sorted((set(SETUP) | {"threads"}) - changed)
    if missing:
        return f"the deck {DECK} has no {', '.join(missing)}"
    if not construction:
        return f"the deck {DECK} has no construction layers where they were looked for"
    dropped = set()
    for index, names in construction:
        rest = "\n".join(line for number, line in enumerate(out) if number != index)
        if not any(re.search(rf"\b{name}\b", rest) for name in names):
            dropped.add(index)
    with open(path, "w") as stream:
        stream.write("\n".join("# (not needed here) " + line if number in dropped else line
                                for number, line in enumerate(out)))
    return None


def stock_rules():
    """The rules that the installed sign-off command names as broken by stock blocks."""
    command = shutil.which("signoff")
    if command is None:
        raise RuntimeError("no signoff command on PATH")
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.realpath(command))))
    sys.dont_write_bytecode = True  # nothing is written into the command's folder
    from signoff import asap7  # the installed command's own module, read and not changed

    rules = set(asap7.STOCK)
    if not rules:
        raise RuntimeError("the signoff command names no stock rules")
    return rules


def rule_of(name, description):
    """The rule of a report category. The deck leaves one name blank and gives it in the description
    ('M1.S.2 : ...'), and gives some names twice with their text ('V4.AUX.1V4.AUX.1 : ...')."""
    name = (name or "").strip().strip("'").strip()
    if not name:
        name = (description or "").strip().strip("'")
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def read_report(path):
    """Returns {rule: [first coordinates of each marker]} from a KLayout report database."""
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path} has no categories or no items")
    rules = {}
    markers = {}
    for category in categories.iter("category"):
        name = category.find("name")
        description = category.find("description")
        key = name.text if name is not None else ""
        rule = rule_of(key, description.text if description is not None else "")
        if not rule:
            raise ValueError(f"{path} has a category with no rule name")
        rules[(key or "").strip("'")] = rule
        markers.setdefault(rule, [])
    for item in items.iter("item"):
        key = (item.find("category").text or "").strip("'")
        if key not in rules:
            raise ValueError(f"{path} has a marker of an unknown category {key!r}")
        place = None
        values = item.find("values")
        if values is not None:
            for value in values.iter("value"):
                found = re.search(r"\(([-0-9.]+),([-0-9.]+)", value.text or "")
                if found:
                    place = (float(found.group(1)), float(found.group(2)))
                    break
        markers[rules[key]].append(place)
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
        say(f"FAIL  {name}/{part}  KLayout stopped with status {status}, see {log}")
        return None
    if not os.path.exists(report):
        say(f"FAIL  {name}/{part}  no report written, see {log}")
        return None
    try:
        markers = read_report(report)
    except (ElementTree.ParseError, ValueError, AttributeError) as error:
        say(f"FAIL  {name}/{part}  report {report} can't be read: {error}")
        return None
    say(f"NOTE  {name}/{part}  ran in {seconds:.0f} s, {len(markers)} rules reported")
    return markers


def judge(part, markers, stock, name, unit, what):
    """Prints the markers of one part by the stock list; returns True when a judged rule has any."""
    judged = {}
    noted = {}
    for rule, places in markers.items():
        if not places:
            continue
        kit_rule = rule[:-1] if re.match(r".*\.S\.\d+e$", rule) else rule
        (noted if kit_rule in stock else judged)[rule] = places
    for rule in sorted(judged):
        say(f"FAIL  {name}/{part}/{rule}  {len(judged[rule])} {unit}, {place_text(judged[rule])}")
    if noted:
        listed = ", ".join(f"{rule} {len(places)} ({place_text(places)})" for rule, places in sorted(noted.items()))
        say(f"NOTE  {name}/{part}  rules that stock blocks break too, not judged: {listed}")
    count = sum(len(places) for places in judged.values())
    say(f"{'FAIL' if judged else 'PASS'}  {name}/{part}  {count} {unit} of judged rules {what}")
    return bool(judged)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("-gds", required=True)
    parser.add_argument("-top", required=True)
    parser.add_argument("-name", required=True)
    parser.add_argument("-out", required=True)
    parser.add_argument("-threads", default="4")
    parser.add_argument("-parts", default="deck,line_ends,track_ends")
    options = parser.parse_args()
    parts = options.parts.split(",")
    unknown = sorted(set(parts) - {"deck"} - set(OWN))
    name = options.name
    if unknown:
        say(f"FAIL  {name}/input  unknown parts {', '.join(unknown)}")
        return 1
    # KLayout takes a relative report path from the layout's folder.
    options.out = os.path.abspath(options.out)
    options.gds = os.path.abspath(options.gds)
    os.makedirs(options.out, exist_ok=True)

    if not os.path.isfile(options.gds):
        say(f"FAIL  {name}/input  no GDS at {options.gds}")
        return 1
    try:
        stock = stock_rules()
    except (RuntimeError, ImportError, AttributeError) as error:
        say(f"FAIL  {name}/input  the stock rules can't be read from the sign-off command: {error}")
        return 1

    # A run on the same inputs gives the same verdict: it is read back, not run again.
    key = input_key(options, parts)
    result = os.path.join(options.out, "result.txt")
    if os.path.isfile(result):
        with open(result) as stream:
            kept = stream.read().split("\n")
        if len(kept) > 3 and kept[0] == f"key {key}" and re.match(r"^status [01]$", kept[1]):
            print(f"NOTE  {name}/reused  the verdict of the run of {kept[2]} on the same GDS, deck and scripts")
            print("\n".join(line for line in kept[3:] if line))
            return int(kept[1].split()[1])
    if os.path.exists(result):
        os.remove(result)
    status = judge_all(options, parts, stock, name)
    with open(result, "w") as stream:
        stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
        stream.write(f"key {key}\nstatus {status}\n{stamp}\n" + "\n".join(LINES) + "\n")
    return status


def judge_all(options, parts, stock, name):
    """Runs the parts and prints their verdicts; returns the exit status."""
    failed = False

    if "deck" in parts:
        report = os.path.join(options.out, "deck.lyrdb")
        deck = os.path.join(options.out, "deck_m1_v8.lydrc")
        error = derive_deck(deck, options.threads)
        markers = None
        if error:
            say(f"FAIL  {name}/deck  {error}")
        else:
            command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={options.gds}", "-rd", f"report_file={report}"]
            markers = run_part("deck", command, report, os.path.join(options.out, "deck.log"), name)
        if markers is None:
            failed = True
        else:
            missing = sorted(set(section for section in SECTIONS if not any(
                rule.startswith(section + ".") for rule in markers)))
            if missing:
                say(f"FAIL  {name}/deck  no rule of the sections {', '.join(missing)} reported")
                failed = True
            failed |= judge("deck", markers, stock, name, "markers", "on M1 to M9 and V1 to V8")

    for part, (script, expected) in OWN.items():
        if part not in parts:
            continue
        report = os.path.join(options.out, f"{part}.lyrdb")
        command = ["klayout", "-b", "-r", os.path.join(HERE, script), "-rd", f"input={options.gds}",
                   "-rd", f"top_cell={options.top}", "-rd", f"report={report}", "-rd", f"threads={options.threads}"]
        markers = run_part(part, command, report, os.path.join(options.out, f"{part}.log"), name)
        if markers is None:
            failed = True
            continue
        missing = sorted(set(expected) - set(markers))
        if missing:
            say(f"FAIL  {name}/{part}  rules not reported: {', '.join(missing)}")
            failed = True
        failed |= judge(part, markers, stock, name, "gaps", "on M4 to M9")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
