import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# STRICT DECK
# The kit's antenna deck counts a net as protected on every layer once any
# diode or driver joins it, even when only a higher metal makes the join.
# The strict deck counts each layer's ratio only where no diode or driver
# is joined through that layer and those below it, and so applies the
# no-diode limit to every net, as the technology LEF's cumulative ratio
# does. The three edits are made on the kit's deck at run time.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]


def strict_deck(kit_deck, out_path):
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text, count=1)
        if count != 1:
            sys.exit(f"antenna: pattern {pattern!r} not found in {kit_deck}")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{kit_deck.parent}'", text)
    if count != 1:
        sys.exit(f"antenna: script_dir line not found in {kit_deck}")
    out_path.write_text(text)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna: cannot read {path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"antenna: {path} has no categories or items section")
    rules = {category.findtext("name"): category.findtext("description", "")
             for category in categories.iter("category")}
    if not any(name.startswith("Ant.b_") for name in rules):
        sys.exit(f"antenna: {path} lists no Ant.b rule")
    faults = []
    for item in items.iter("item"):
        category = item.findtext("category", "").strip("'")
        polygon, ratio = None, None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = [tuple(float(number) for number in point.split(","))
                           for point in text[10:-1].split(";")]
            match = re.match(r"\[#sum_\w+\] float: (\S+)", text)
            if match:
                ratio = max(ratio or 0.0, float(match.group(1)))
        if polygon is None:
            sys.exit(f"antenna: an item of {category} in {path} has no polygon")
        x = sum(point[0] for point in polygon) / len(polygon)
        y = sum(point[1] for point in polygon) / len(polygon)
        faults.append((category, x, y, ratio))
    return rules, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.is_file():
        sys.exit(f"antenna: {kit_deck} is missing")
    if not args.gds.is_file():
        sys.exit(f"antenna: {args.gds} is missing")
    # KLayout takes a relative report path from the layout's folder
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    deck = args.out / "strict.drc"
    report = args.out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    strict_deck(kit_deck, deck)

    # RUN
    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={args.gds.resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}",
               "-rd", f"log={args.out / 'deck.log'}"]
    with open(args.out / "klayout.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"antenna: klayout exited {result.returncode}, see {args.out / 'klayout.log'}")

    # RESULT
    rules, faults = read_report(report)
    print(f"antenna {args.top}: {len(rules)} rules, {len(faults)} faults")
    for category in sorted({fault[0] for fault in faults}):
        print(f"  {category}: {rules.get(category, '').strip(chr(39))}")
        for name, x, y, ratio in faults:
            if name == category:
                figure = "" if ratio is None else f", cumulative ratio {ratio:.1f}"
                print(f"    gate at ({x:.2f}, {y:.2f}) um{figure}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
