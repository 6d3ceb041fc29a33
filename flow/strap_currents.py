#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def fail(message):
    print(f"strap_currents: FAIL, {message}")
    sys.exit(1)


# The current that the processor's grid delivers at each end of the top's
# TopMetal2 straps, and the drop along each strap, from a top-level ir run
# fed at the strap ends. The check writes the current of every piece but no
# node voltage, so the drop is summed as current times resistance from each
# end. The two sums meet at one point of each strap, where its current
# turns, and that point's sum is the strap's drop.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a signoff output folder of babbitt_mbe with ir/NET.current.csv")
    parser.add_argument("--out", help="the per-strap table to write")
    arguments = parser.parse_args()
    folder = Path(arguments.run)

    straps = (ROOT / "flow" / "pdn_straps.tcl").read_text()
    width = re.search(r"^set top_strap_width ([\d.]+)$", straps, re.M)
    if width is None:
        fail("flow/pdn_straps.tcl gives no top_strap_width")
    width = float(width.group(1))

    lines = []
    for net in ("VDD", "VSS"):
        setup = folder / "ir" / f"{net}.tcl"
        table = folder / "ir" / f"{net}.current.csv"
        for path in (setup, table):
            if not path.is_file() or path.stat().st_size == 0:
                fail(f"missing or empty {path}")
        ohms = re.search(r'"TopMetal2" "([\d.]+)"', setup.read_text())
        if ohms is None:
            fail(f"{setup} gives no sheet resistance of TopMetal2")
        sheet = float(ohms.group(1))

        chains = defaultdict(list)
        with open(table) as stream:
            for row in csv.DictReader(stream):
                try:
                    layers = (row["Node0 Layer"].strip(), row["Node1 Layer"].strip())
                    x0, y0, x1, y1 = (float(row[key]) for key in ("Node0 X location", "Node0 Y location",
                                                                  "Node1 X location", "Node1 Y location"))
                    current = abs(float(row["Current"]))
                except (KeyError, ValueError, AttributeError):
                    fail(f"{table}: cannot read the row {row}")
                if layers == ("TopMetal2", "TopMetal2") and y0 == y1:
                    chains[y0].append((min(x0, x1), max(x0, x1), current))
        if not chains:
            fail(f"{table} has no TopMetal2 strap")

        rows = []
        for y, pieces in sorted(chains.items()):
            pieces.sort()
            drops = [(right - left) * sheet / width * current for left, right, current in pieces]
            from_west = [sum(drops[:index + 1]) for index in range(len(drops))]
            from_east = [sum(drops[index:]) for index in range(len(drops))]
            turn = min(range(len(pieces) - 1), key=lambda index: abs(from_west[index] - from_east[index + 1]))
            rows.append({"y": y, "west": pieces[0][2], "east": pieces[-1][2], "turn": pieces[turn][1],
                         "drop": max(from_west[turn], from_east[turn + 1]),
                         "mismatch": abs(from_west[turn] - from_east[turn + 1])})
        west = sum(row["west"] for row in rows)
        east = sum(row["east"] for row in rows)
        if west + east < 1e-6:
            fail(f"{net}: no current at the strap ends of {folder}, so the run did not feed them there")
        worst = max(rows, key=lambda row: row["drop"])
        lines.append(f"{net}: {len(rows)} straps, west {west * 1e3:.2f} mA, east {east * 1e3:.2f} mA, "
                     f"per end {min(min(row['west'], row['east']) for row in rows) * 1e3:.3f} to "
                     f"{max(max(row['west'], row['east']) for row in rows) * 1e3:.3f} mA, drop along a strap "
                     f"{min(row['drop'] for row in rows) * 1e3:.2f} to {worst['drop'] * 1e3:.2f} mV "
                     f"(y {worst['y']:.1f} um, lowest at x {worst['turn']:.0f} um), sums meet within "
                     f"{max(row['mismatch'] for row in rows) * 1e3:.4f} mV")
        if arguments.out:
            with open(f"{arguments.out}.{net}.tsv", "w") as stream:
                stream.write("y_um\twest_ma\teast_ma\tlowest_x_um\tdrop_mv\n")
                for row in rows:
                    stream.write(f"{row['y']:.2f}\t{row['west'] * 1e3:.4f}\t{row['east'] * 1e3:.4f}\t"
                                 f"{row['turn']:.1f}\t{row['drop'] * 1e3:.4f}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
