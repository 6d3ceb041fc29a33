#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DESIGNS = ("mbe_instant", "babbitt_mbe")
RECORD = ROOT / "runs" / "signoff.csv"


def fail(message):
    print(f"handoff_manifest: FAIL, {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


# SIGN-OFF RECORD
# runs/signoff.csv holds the figures of the last recorded run of each
# design, in the columns name, figure and value.
def signoff_record(design):
    if not RECORD.is_file():
        return "no sign-off run recorded (runs/signoff.csv does not exist)"
    with open(RECORD, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or not {"name", "figure", "value"} <= set(reader.fieldnames):
            fail(f"{RECORD} must have the columns name, figure and value")
        figures = {row["figure"]: row["value"] for row in reader if row["name"] == design}
    if not figures:
        return "no sign-off run recorded"
    commit = git("log", "-1", "--format=%h", "--", "runs/signoff.csv") or "not committed"
    shown = [f"{name} {figures[name]}" for name in ("setup_slack_ns", "hold_slack_ns", "period_ns") if name in figures]
    return f"runs/signoff.csv at commit {commit}: {', '.join(shown) or f'{len(figures)} figures'}"


# BUILD-RELATIVE NAMES
# A build folder may be a link to a folder of the build machine, or a kept
# copy named on the command line. Every path is written relative to the
# build folder that holds it, so that no folder of a build machine appears.
def build_name(path, build_roots):
    resolved = Path(path).resolve()
    for root in build_roots:
        try:
            return str(Path("build") / resolved.relative_to(root))
        except ValueError:
            continue
    fail(f"{path} lies in no build folder ({', '.join(str(root) for root in build_roots)}), name it with --build-root")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--readback", default="build/handoff_work/check/readback.json")
    parser.add_argument("--out", default="runs/handoff_manifest.rst")
    parser.add_argument("--source", action="append", default=[], metavar="DESIGN=FOLDER")
    parser.add_argument("--build-root", action="append", default=[], metavar="FOLDER",
                        help="a build folder besides the work tree's own, such as that of a release clone")
    arguments = parser.parse_args()
    build_roots = [(ROOT / "build").resolve()] + [Path(folder).resolve() for folder in arguments.build_root]

    handoff = ROOT / arguments.handoff
    readback = json.loads((ROOT / arguments.readback).read_text())
    if readback.get("errors"):
        fail(f"the read-back in {arguments.readback} has errors")
    sources = {design: f"build/{design}" for design in DESIGNS}
    sources.update(item.split("=", 1) for item in arguments.source)

    commit = git("rev-parse", "HEAD")
    subject = git("log", "-1", "--format=%s")
    changed = git("diff", "--name-only", "HEAD").splitlines()
    added = git("ls-files", "--others", "--exclude-standard").splitlines()

    lines = ["Hand-off manifest", "=================", "",
             "This file is written by flow/handoff_manifest.py when ``make handoff`` has",
             "read back every view, and is not edited by hand. The hand-off itself lies in",
             "build/handoff and is not committed, so the checksums below tie each",
             "delivered file to the commit and the databases that it was written from.",
             "The notes *Babbitt-MBE integration* describe the files.", ""]

    # SOURCE
    lines += ["Source", "------", ""]
    rows = [["commit", f"{commit[:12]} ({subject})"],
            ["changed files", ", ".join(sorted(changed)) or "none"],
            ["files not in the commit", ", ".join(sorted(added)) or "none"]]
    for design in DESIGNS:
        database = ROOT / sources[design] / "8_final.odb"
        if not database.is_file():
            fail(f"missing {database}")
        rows.append([f"``{design}`` database", f"{build_name(database, build_roots)}, sha256 {sha256(database)}"])
    lines += table(["item", "value"], rows)

    # SIGN-OFF
    lines += ["Sign-off", "--------", ""]
    lines += table(["design", "sign-off run that judged it"],
                   [[f"``{design}``", signoff_record(design)] for design in DESIGNS])

    # FILES
    lines += ["Files", "-----", ""]
    files = sorted(path for path in handoff.rglob("*") if path.is_file() and path.name != "manifest.rst")
    if not files:
        fail(f"{handoff} holds no file")
    lines += table(["file", "bytes", "sha256"],
                   [[f"``{path.relative_to(handoff)}``", f"{path.stat().st_size:,}", f"``{sha256(path)}``"]
                    for path in files])

    # CLOCKS
    lines += ["Clocks", "------", "",
              "The earliest and latest clock paths are those that each timing view gives",
              "from the clock pin to the registers. The SDC counts every port budget from",
              "the mean arrival.", ""]
    rows = []
    for design in DESIGNS:
        entry = readback["designs"][design]
        for clock, means in sorted(entry["mean_arrival_ns"].items()):
            for corner in ("slow", "typ", "fast"):
                tree = entry["liberty"][corner]["clock_tree_ns"].get(clock, {})
                rows.append([f"``{design}``", f"``{clock}``", corner, f"{tree.get('min', float('nan')):.3f}",
                             f"{tree.get('max', float('nan')):.3f}", f"{means[corner]:.3f}"])
    lines += table(["design", "clock", "corner", "earliest (ns)", "latest (ns)", "mean (ns)"], rows)

    # READ-BACK
    lines += ["Read-back", "---------", "",
              "flow/handoff_check.py read every view once. OpenSTA read each netlist with",
              "its SPEF, its SDC and, at the top, the instance's Liberty, one mode and",
              "corner a session, and its worst slack is compared with the sign-off run",
              "within the record tolerance. KLayout read each LEF and GDS.", ""]
    for design in DESIGNS:
        entry = readback["designs"][design]
        folder = entry["signoff_folder"]
        source = entry["signoff_source"].replace(folder, build_name(folder, build_roots))
        lines += [f"``{design}``, against {source},",
                  f"tolerance {entry['tolerance_ns']:.3f} ns:", ""]
        lines += table(["mode", "corner", "check", "read back (ns)", "sign-off (ns)", "difference (ns)"],
                       [[item["mode"], item["corner"], "setup" if item["side"] == "max" else "hold",
                         f"{item['read_back']:.4f}", f"{item['signoff']:.4f}", f"{item['difference']:+.4f}"]
                        for item in entry["timing"]])
        rows = []
        for item in entry["ports"]:
            rows.append([item["mode"], item["corner"], str(item["compared"]), str(item["beyond_bounds"]),
                         f"{item['optimistic'][2]:+.4f} at ``{item['optimistic'][0]}`` ({item['optimistic'][1]})",
                         f"{item['pessimistic'][2]:+.4f} at ``{item['pessimistic'][0]}`` ({item['pessimistic'][1]})"])
        lines += [f"The timing view of ``{design}`` against its netlist, port by port, with the",
                  "delivered constraints and every budget counted from the clock port. A view",
                  "may show up to 0.010 ns more slack than the netlist and up to 0.145 ns less:", ""]
        lines += table(["mode", "corner", "port paths", "beyond bounds", "view slack above the netlist's",
                        "view slack below the netlist's"], rows)
        if entry["ports_not_compared"]:
            lines += [f"Not compared: {', '.join(f'``{name}``' for name in entry['ports_not_compared'])}, whose",
                      "bound ignores clock latency, which a view cannot do.", ""]
        layout = entry["layout"]
        size = " x ".join(f"{value:.2f}" for value in layout["lef_size_um"])
        edges = ", ".join(f"{side} {count}" for side, count in layout["lef_pin_shapes_by_edge"].items() if count)
        lines += [f"KLayout read the LEF as a {size} um block with {layout['lef_pins']} pins (pin shapes by",
                  f"edge: {edges}) and the GDS with {layout['gds_cells']} cells and {layout['gds_labels']} pin",
                  "labels, of the same size."]
        if "instance_copies" in layout:
            lines += [f"The top's GDS places ``mbe_instant`` {layout['instance_copies']} times, with the outline,",
                      "cells and shapes of the instance GDS that the hand-off delivers."]
        lines += [""]

    lines += ["The top's timing with the instance views against flat timing of the routed",
              "top, on every path across the instance pins (flow/flat_timing.sh), with the",
              "same bounds:", ""]
    lines += table(["mode", "corner", "paths", "beyond bounds", "views above flat", "views below flat"],
                   [[item["mode"], item["corner"], str(item["compared"]), str(item["beyond_bounds"]),
                     f"{item['optimistic'][3]:+.4f} at ``{item['optimistic'][0]}/{item['optimistic'][1]}`` "
                     f"({item['optimistic'][2]})",
                     f"{item['pessimistic'][3]:+.4f} at ``{item['pessimistic'][0]}/{item['pessimistic'][1]}`` "
                     f"({item['pessimistic'][2]})"] for item in readback["boundary"]])
    lines += ["Each bad input below was made from a hand-off file by the check itself, and",
              "must fail:", ""]
    lines += table(["bad input", "check", "result", "failed"],
                   [[item["input"], item["check"], item["result"].replace(str(ROOT) + "/", ""),
                     "yes" if item["caught"] else "no"] for item in readback["bad_inputs"]])
    if readback["misses"]:
        lines += [f"Listed misses, which {readback['pending']} carries under ``handoff_views``:", ""]
        lines += [f"* {miss}" for miss in readback["misses"]] + [""]

    (ROOT / arguments.out).write_text("\n".join(lines))
    print(f"handoff_manifest: {len(files)} files in {arguments.out}")


if __name__ == "__main__":
    main()
