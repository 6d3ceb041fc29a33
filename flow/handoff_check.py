#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DESIGNS = ("mbe_instant", "babbitt_mbe")
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Each corner's view states its own voltage and temperature, and each SPEF
# its own share of the nominal capacitance.
CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
RC_FACTORS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# Sign-off's record tolerance: a slack lies within 2% of the period.
BIST_ENABLE_WARNING = re.compile(r"Warning 1551: .* line \d+, 'u_cache\.g_bank\[\d\]\.u_sram\.u_macro/[AB]_BIST_EN' is not a valid endpoint\.$")
RECORD_SHARE = 0.02
PENDING_KEY = "handoff_views"

# A view may show at most 10 ps more slack than the netlist, and at most
# 0.145 ns less. The same holds for the top's view-based timing against
# flat timing on every boundary path.
OPTIMISM_NS = 0.010
PESSIMISM_NS = 0.145


def fail(message):
    print(f"handoff_check: FAIL, {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def hand_off_files(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_pg.v"]
    names += [f"{design}_{corner}.lib" for corner in CORNERS]
    names += [f"{design}_{corner}.spef" for corner in CORNERS]
    names += [f"{design}_{mode}.sdc" for mode in MODES]
    return names


# NETLIST PORTS
# write_verilog declares each port on a line of its own after the header.
def netlist_ports(path, design):
    ports = []
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith(f"module {design} "):
            inside = True
            continue
        if not inside:
            continue
        declaration = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$", line)
        if declaration:
            direction, msb, lsb, name = declaration.groups()
            ports.append((direction, None if msb is None else (int(msb), int(lsb)), name))
        elif ports and not line.strip().startswith(("input", "output", "inout")):
            break
    if not ports:
        fail(f"{path} declares no port of module {design}")
    return ports


def port_bits(ports):
    bits = []
    for _, width, name in ports:
        if width is None:
            bits.append(name)
        else:
            low, high = min(width), max(width)
            bits += [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return bits


def write_wrapper(ports, design, path):
    lines = [f"module {design}_wrapper ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        bus = "" if width is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  {direction} {bus}{name};")
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {design} u_{design} ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# CONSTRAINTS AGAINST THE PORT CLOCK
# A timing view has no register inside, so its budgets count from the clock
# edge at the port, and the netlist is timed against the same file for
# comparison, derates and uncertainty included.
def port_clock_sdc(text, design, wrapper):
    text, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    if count == 0:
        fail(f"the SDC of {design} names no reference pin, so the budgets were not resolved")
    if not re.search(r"^set_timing_derate ", text, re.M):
        fail(f"the SDC of {design} sets no derate")
    if wrapper:
        text, count = re.subn(rf"^current_design {design}$", f"current_design {design}_wrapper", text, flags=re.M)
        if count != 1:
            fail(f"the SDC of {design} has no line 'current_design {design}'")
        # An exception that names cells or pins inside the design has
        # nothing to name in the wrapper.
        commands = text.replace("\\\n", " ").splitlines()
        text = "\n".join(line for line in commands if "[get_cells" not in line and "[get_pins" not in line) + "\n"
    return text


# A bound that ignores clock latency cannot hold in a view, whose arcs
# carry the latency, so the ports that such a bound starts or ends at are
# not compared.
def latency_free_ports(text):
    joined = text.replace("\\\n", " ")
    ports = set()
    for line in joined.splitlines():
        if line.startswith(("set_max_delay", "set_min_delay")) and "-ignore_clock_latency" in line:
            ports.update(re.findall(r"-(?:from|to) \[get_ports \{(\S+)\}\]", line))
    return ports


# The same holds for a bound between two clocks. The read-back passes over
# its paths, such as scan_en's from one clock's budget to the other clock's
# registers, and compares the rest of the port's paths.
def latency_free_pairs(text):
    joined = text.replace("\\\n", " ")
    pairs = []
    for line in joined.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            found = re.search(r"-from \[get_clocks \{(\S+)\}\]\s+-to \[get_clocks \{(\S+)\}\]", line)
            if found:
                pairs.append(f"{{{found.group(1)} {found.group(2)}}}")
    return " ".join(pairs)


# SIGN-OFF FIGURES
# report.json of the run gives them and the checksum of the database that it
# judged. A run that ended before its report leaves its timing reports, from
# which the worst slack of each mode and corner is read.
def signoff_figures(folder, design, database):
    figures = {}
    report = folder / "report.json"
    if report.is_file():
        data = json.loads(report.read_text())
        if data.get("top") != design:
            fail(f"{report} is a run of {data.get('top')}, not of {design}")
        judged = [digest for name, digest in data.get("inputs", {}).items() if name.endswith(".odb")]
        if judged != [sha256(database)]:
            fail(f"{report} judged another database than {database}")
        constraints = f"constraints/{design}.sdc"
        if data.get("inputs", {}).get(constraints) != sha256(ROOT / constraints):
            fail(f"{report} judged another {constraints} than the one in the work tree")
        for mode in MODES:
            for corner, full in CORNERS.items():
                for side, kind in (("max", "setup"), ("min", "hold")):
                    key = f"{kind}_slack_{mode}_{full}_ns"
                    if key not in data["figures"]:
                        fail(f"{report} has no figure {key}")
                    figures[(mode, corner, side)] = float(data["figures"][key])
        return figures, f"{report}, verdict {data.get('verdict')}, on the same database and constraints (sha256)"
    for mode in MODES:
        for corner, full in CORNERS.items():
            for side, kind in (("max", "setup"), ("min", "hold")):
                path = folder / "timing" / mode / full / f"{kind}.rpt"
                if not path.is_file():
                    fail(f"neither {report} nor {path} exists")
                slacks = [float(value) for value in
                          re.findall(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$", path.read_text(), re.M)]
                if not slacks:
                    fail(f"{path} reports no slack")
                figures[(mode, corner, side)] = min(slacks)
    return figures, f"{folder}/timing/MODE/CORNER/setup.rpt and hold.rpt (the run left no report.json)"


# LIBERTY
def liberty_facts(path, design):
    text = path.read_text()
    facts = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)\s*;", text, re.M)
        if found is None:
            fail(f"{path} has no {key}")
        facts[key] = float(found.group(1))
    if not re.search(rf"^\s*cell\s*\(\"?{design}\"?\)", text, re.M):
        fail(f"{path} has no cell {design}")
    trees = {}
    for pin, body in re.findall(r"pin\(\"?(\w+)\"?\)\s*\{(.*?)\n    \}", text, re.S):
        for kind in ("min", "max"):
            found = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\(\"([\d.]+)\"\)",
                              body)
            if found:
                trees.setdefault(pin, {})[kind] = float(found.group(1))
    if not trees:
        fail(f"{path} gives no clock tree path")
    facts["clock_tree_ns"] = trees
    return facts


def spef_facts(path):
    design = None
    total = 0.0
    nets = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                total += float(line.split()[2])
                nets += 1
    if design is None or nets == 0:
        fail(f"{path} has no *DESIGN line or no net")
    return {"design": design, "nets": nets, "capacitance_pf": total}


# SESSIONS
def run_sta(task):
    log = Path(task["result"]).with_suffix(".log")
    environment = dict(os.environ, DESIGN=task["design"], CORNER=task["corner"], KIND=task["kind"],
                       RESULT=task["result"], SDC=task["sdc"], HANDOFF_DIR=task["handoff_dir"],
                       INSTANCE_VIEWS=task["instance_views"], WRAPPER=task.get("wrapper", ""),
                       LATENCY_FREE_PAIRS=task.get("latency_free_pairs", ""))
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/handoff_sta.tcl"],
                                cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    return task, status, log


def read_result(path):
    worst = {}
    ports = {}
    unannotated = None
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "port":
            ports[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "unannotated":
            unannotated = (int(fields[1]), int(fields[2]))
        elif fields[0] not in ("unannotated_net", "latency_free"):
            fail(f"{path}: cannot read the line '{line}'")
    if set(worst) != {"max", "min"}:
        fail(f"{path} gives no worst slack")
    return worst, ports, unannotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--work", default="build/handoff_work/check")
    parser.add_argument("--input", action="append", default=[], metavar="DESIGN=FOLDER",
                        help="folder of the final database that the hand-off was written from")
    parser.add_argument("--signoff", action="append", default=[], metavar="DESIGN=FOLDER",
                        help="sign-off output folder to compare with")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE"),
                        help="a Python that has the klayout module")
    parser.add_argument("--pending", default="signoff/pending", help="the pending list")
    parser.add_argument("--flat-timing", default="build/flat_timing",
                        help="the output of flow/flat_timing.sh on the sign-off runs")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    handoff = ROOT / arguments.handoff
    work = ROOT / arguments.work
    inputs = {design: ROOT / "build" / design for design in DESIGNS}
    inputs.update({key: ROOT / value for key, value in (item.split("=", 1) for item in arguments.input)})
    signoff = {design: ROOT / "build" / "signoff" / design for design in DESIGNS}
    signoff.update({key: ROOT / value for key, value in (item.split("=", 1) for item in arguments.signoff)})
    if shutil.which("sta") is None:
        fail("sta is not on PATH")
    klayout_python = arguments.klayout_python
    if not klayout_python or shutil.which(klayout_python) is None:
        fail(f"no Python with the klayout module: '{klayout_python}'")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    errors = []
    misses = []
    record = {"designs": {}, "bad_inputs": []}

    # FILES
    for design in DESIGNS:
        for name in hand_off_files(design):
            path = handoff / design / name
            if not path.is_file() or path.stat().st_size == 0:
                fail(f"missing or empty {path}")

    # SESSIONS
    tasks = []
    for design in DESIGNS:
        folder = work / design
        folder.mkdir()
        ports = netlist_ports(handoff / design / f"{design}.v", design)
        write_wrapper(ports, design, folder / "wrapper.v")
        (folder / "ports.json").write_text(json.dumps(port_bits(ports)))
        common = {"design": design, "handoff_dir": str(handoff), "instance_views": str(handoff / "mbe_instant")}
        for mode in MODES:
            for corner in CORNERS:
                tasks.append(dict(common, mode=mode, corner=corner, kind="netlist",
                                  sdc=str(handoff / design / f"{design}_{mode}.sdc"),
                                  result=str(folder / f"signoff_{mode}_{corner}.tsv")))

        # The view against the netlist in each mode at each corner
        for mode in MODES:
            text = (handoff / design / f"{design}_{mode}.sdc").read_text()
            (folder / f"port_{mode}.sdc").write_text(port_clock_sdc(text, design, False))
            (folder / f"port_{mode}_wrapper.sdc").write_text(port_clock_sdc(text, design, True))
            pairs = latency_free_pairs(text)
            for corner in CORNERS:
                tasks.append(dict(common, mode=mode, corner=corner, kind="netlist", sdc=str(folder / f"port_{mode}.sdc"),
                                  result=str(folder / f"netlist_{mode}_{corner}.tsv"), latency_free_pairs=pairs))
                tasks.append(dict(common, mode=mode, corner=corner, kind="model", wrapper=str(folder / "wrapper.v"),
                                  sdc=str(folder / f"port_{mode}_wrapper.sdc"),
                                  result=str(folder / f"model_{mode}_{corner}.tsv"), latency_free_pairs=pairs))

    # A bad input: the instance's function-mode SDC with a shorter period.
    # Its slack must move beyond the tolerance, or the comparison shows
    # nothing.
    bad = work / "bad_inputs"
    bad.mkdir()
    text = (handoff / "mbe_instant" / "mbe_instant_func.sdc").read_text()
    text, count = re.subn(r"create_clock -name clk -period 7.2727 ", "create_clock -name clk -period 6.5000 ", text)
    if count != 1:
        fail("the instance's function-mode SDC has no clk of 7.2727 ns to shorten")
    (bad / "period_6p5.sdc").write_text(text)
    tasks.append({"design": "mbe_instant", "mode": "func", "corner": "slow", "handoff_dir": str(handoff),
                  "instance_views": str(handoff / "mbe_instant"), "kind": "netlist",
                  "sdc": str(bad / "period_6p5.sdc"), "result": str(bad / "period_6p5.tsv")})

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for task, status, log in pool.map(run_sta, tasks):
            if status != 0 or not Path(task["result"]).is_file():
                tail = "\n".join(log.read_text().splitlines()[-5:])
                fail(f"sta ended with status {status} on {task['design']} {task['kind']} {task['mode']} "
                     f"{task['corner']}, see {log}:\n{tail}")
            # A file that reads with a warning was not read as written. The
            # one exception is STA-1551 on a bank's A_BIST_EN or B_BIST_EN:
            # those pins have no check in the macro's Liberty, so the timer
            # warns on the SDC's bound to them and still times them as
            # internal path endpoints, as sign-off does.
            warnings = [line for line in log.read_text().splitlines() if re.match(r"(Warning|Error)\b", line)
                        and not BIST_ENABLE_WARNING.match(line)]
            if warnings:
                fail(f"sta warned on {task['design']} {task['kind']} {task['mode']} {task['corner']}, see {log}:\n"
                     + "\n".join(warnings[:5]))
    print(f"handoff_check: {len(tasks)} sta sessions ran")

    for design in DESIGNS:
        period = json.loads((ROOT / "designs" / f"{design}.json").read_text())["clocks"][0]["period_ns"]
        tolerance = RECORD_SHARE * period
        folder = work / design
        figures, source = signoff_figures(signoff[design], design, inputs[design] / "8_final.odb")
        entry = {"tolerance_ns": tolerance, "signoff_source": source, "signoff_folder": str(signoff[design]), "timing": [], "ports": [], "liberty": {},
                 "spef": {}}

        # NETLIST, SPEF AND SDC AGAINST SIGN-OFF
        for mode in MODES:
            for corner in CORNERS:
                worst, _, unannotated = read_result(folder / f"signoff_{mode}_{corner}.tsv")
                if unannotated is None or unannotated[0] != 0:
                    errors.append(f"{design} {mode} {corner}: {unannotated} drivers of loaded nets unannotated")
                for side in ("max", "min"):
                    difference = worst[side] - figures[(mode, corner, side)]
                    entry["timing"].append({"mode": mode, "corner": corner, "side": side, "read_back": worst[side],
                                            "signoff": figures[(mode, corner, side)], "difference": difference,
                                            "unloaded_drivers": unannotated[1]})
                    if abs(difference) > tolerance:
                        errors.append(f"{design} {mode} {corner} {side}: read back {worst[side]:.4f} ns, sign-off "
                                      f"{figures[(mode, corner, side)]:.4f} ns")

        # TIMING VIEW AGAINST NETLIST
        # The view must time every port path that the netlist times, each
        # within the bounds, against the delivered constraints.
        excluded = set()
        for mode in MODES:
            excluded |= latency_free_ports((handoff / design / f"{design}_{mode}.sdc").read_text())
        entry["ports_not_compared"] = sorted(excluded)
        entry["clock_pairs_not_compared"] = {
            mode: latency_free_pairs((handoff / design / f"{design}_{mode}.sdc").read_text()) for mode in MODES}
        for mode in MODES:
            for corner in CORNERS:
                _, netlist, _ = read_result(folder / f"netlist_{mode}_{corner}.tsv")
                _, model, _ = read_result(folder / f"model_{mode}_{corner}.tsv")
                netlist = {key: value for key, value in netlist.items() if key[0] not in excluded}
                model = {key: value for key, value in model.items() if key[0] not in excluded}
                shared = sorted(set(netlist) & set(model))
                for port, side in sorted(set(netlist) - set(model)):
                    errors.append(f"{design} {mode} {corner}: the view times no {side} path of port {port}")
                if not shared:
                    errors.append(f"{design} {mode} {corner}: no port is timed in both the netlist and the view")
                    continue
                optimistic = max(shared, key=lambda key: model[key] - netlist[key])
                pessimistic = min(shared, key=lambda key: model[key] - netlist[key])
                item = {"mode": mode, "corner": corner, "compared": len(shared),
                        "view_only": len(set(model) - set(netlist)),
                        "optimistic": [*optimistic, model[optimistic] - netlist[optimistic]],
                        "pessimistic": [*pessimistic, model[pessimistic] - netlist[pessimistic]]}
                entry["ports"].append(item)
                beyond = [key for key in shared
                          if not -PESSIMISM_NS <= model[key] - netlist[key] <= OPTIMISM_NS]
                item["beyond_bounds"] = len(beyond)
                if beyond:
                    misses.append(f"{design} {mode} {corner}: {len(beyond)} of {len(shared)} port paths of the view "
                                  f"lie outside {-PESSIMISM_NS:+.3f} to {OPTIMISM_NS:+.3f} ns of the netlist, the view "
                                  f"up to {item['optimistic'][2]:+.3f} ns at {optimistic[0]} ({optimistic[1]}) and "
                                  f"{item['pessimistic'][2]:+.3f} ns at {pessimistic[0]} ({pessimistic[1]})")

        # VIEWS AND PARASITICS
        for corner, (voltage, temperature) in CONDITIONS.items():
            facts = liberty_facts(handoff / design / f"{design}_{corner}.lib", design)
            entry["liberty"][corner] = facts
            if (facts["nom_voltage"], facts["nom_temperature"]) != (voltage, temperature):
                errors.append(f"{design}_{corner}.lib is at {facts['nom_voltage']} V, {facts['nom_temperature']} C")
        for pin in entry["liberty"]["slow"]["clock_tree_ns"]:
            latest = [entry["liberty"][corner]["clock_tree_ns"].get(pin, {}).get("max") for corner in
                      ("fast", "typ", "slow")]
            if None in latest or not latest[0] < latest[1] < latest[2]:
                errors.append(f"{design}: the latest clock arrival at {pin} is not slow > typ > fast: {latest}")
        arrivals = {}
        for clock, times in re.findall(r"^# mean clock arrival (\w+): (.*)$",
                                       (handoff / design / f"{design}_func.sdc").read_text(), re.M):
            arrivals[clock] = {corner: float(value) for corner, value in re.findall(r"(\w+) (-?[\d.]+) ns", times)}
        if not arrivals or any(set(times) != set(CORNERS) for times in arrivals.values()):
            errors.append(f"{design}_func.sdc does not state the mean clock arrival at every corner")
        entry["mean_arrival_ns"] = arrivals
        for corner in CORNERS:
            entry["spef"][corner] = spef_facts(handoff / design / f"{design}_{corner}.spef")
        nominal = entry["spef"]["typ"]
        for corner, factor in RC_FACTORS.items():
            facts = entry["spef"][corner]
            facts["share"] = facts["capacitance_pf"] / nominal["capacitance_pf"]
            if facts["design"] != design or facts["nets"] != nominal["nets"] or abs(facts["share"] - factor) > 0.001:
                errors.append(f"{design}_{corner}.spef: {facts}")

        # LAYOUT
        command = [klayout_python, "flow/handoff_layout.py", "--design", design,
                   "--lef", str(handoff / design / f"{design}.lef"), "--gds", str(handoff / design / f"{design}.gds"),
                   "--ports", str(folder / "ports.json")]
        if design == "babbitt_mbe":
            command += ["--instance-lef", str(handoff / "mbe_instant" / "mbe_instant.lef"),
                        "--instance-gds", str(handoff / "mbe_instant" / "mbe_instant.gds")]
        layout = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        try:
            entry["layout"] = json.loads(layout.stdout.strip().splitlines()[-1])
        except (IndexError, json.JSONDecodeError):
            fail(f"handoff_layout.py gave no result for {design}: {layout.stderr.strip()[-2000:]}")
        errors += entry["layout"]["errors"]
        if layout.returncode != 0 and not entry["layout"]["errors"]:
            errors.append(f"handoff_layout.py ended with status {layout.returncode} for {design}")
        record["designs"][design] = entry

    # BOUNDARY PATHS
    # flow/flat_timing.sh set each path across the instance pins in flat
    # timing beside the top's timing with the views. The views' slack may
    # lie above the flat slack by the optimism bound and below it by the
    # pessimism bound. The launch and capture sides of each difference show
    # where it arises.
    # A path from a port whose bound ignores clock latency, such as rst_n
    # in shift mode, where it reaches the instances' reset pins without a
    # register, cannot be held by a view, whose arcs carry the latency.
    # Flat timing judges those paths itself.
    flat_folder = ROOT / arguments.flat_timing
    record["boundary"] = []
    beyond_rows = []
    for mode in MODES:
        unbounded = latency_free_ports((handoff / "babbitt_mbe" / f"babbitt_mbe_{mode}.sdc").read_text())
        for corner in CORNERS:
            path = flat_folder / f"{mode}_{corner}.compare.tsv"
            if not path.is_file():
                fail(f"missing {path}: run flow/flat_timing.sh on the sign-off runs first")
            lines = path.read_text().splitlines()
            header = lines[0].split("\t") if lines else []
            if header[:9] != ["direction", "check", "instance", "boundary", "flat_slack", "views_slack", "difference",
                              "launch_side", "capture_side"]:
                fail(f"{path} does not begin with the expected header")
            if "flat_start" not in header:
                fail(f"{path} has no column flat_start")
            start = header.index("flat_start")
            rows = []
            skipped = 0
            for line in lines[1:]:
                fields = line.split("\t")
                if len(fields) != len(header):
                    fail(f"{path}: cannot read the line '{line}'")
                if fields[start] in unbounded:
                    skipped += 1
                    continue
                rows.append(fields)
            if not rows:
                fail(f"{path} holds no boundary path")
            item = {"mode": mode, "corner": corner, "compared": len(rows), "beyond_bounds": 0,
                    "not_compared": skipped, "unbounded_ports": sorted(unbounded)}
            above = max(rows, key=lambda row: float(row[5]) - float(row[4]))
            below = min(rows, key=lambda row: float(row[5]) - float(row[4]))
            item["optimistic"] = [above[2], above[3], above[1], float(above[5]) - float(above[4])]
            item["pessimistic"] = [below[2], below[3], below[1], float(below[5]) - float(below[4])]
            for row in rows:
                difference = float(row[5]) - float(row[4])
                if not -PESSIMISM_NS <= difference <= OPTIMISM_NS:
                    item["beyond_bounds"] += 1
                    beyond_rows.append([mode, corner] + row[:4] + [f"{difference:+.4f}", row[7], row[8]])
            record["boundary"].append(item)
            if item["beyond_bounds"]:
                misses.append(f"boundary {mode} {corner}: {item['beyond_bounds']} of {len(rows)} paths of the top's "
                              f"view-based timing lie outside {-PESSIMISM_NS:+.3f} to {OPTIMISM_NS:+.3f} ns of flat "
                              f"timing, the views up to {item['optimistic'][3]:+.3f} ns ({item['optimistic'][2]} at "
                              f"{item['optimistic'][1]}) and {item['pessimistic'][3]:+.3f} ns ({item['pessimistic'][2]} "
                              f"at {item['pessimistic'][1]})")
    (work / "boundary_beyond.tsv").write_text(
        "\n".join("\t".join(row) for row in [["mode", "corner", "direction", "check", "instance", "boundary",
                                              "views_less_flat", "flat_launch_side", "flat_capture_side"]]
                  + beyond_rows) + "\n")

    # BAD INPUTS
    # Each must fail, or its check could not fail either.
    worst, _, _ = read_result(bad / "period_6p5.tsv")
    expected = next(item for item in record["designs"]["mbe_instant"]["timing"]
                    if (item["mode"], item["corner"], item["side"]) == ("func", "slow", "max"))
    moved = worst["max"] - expected["signoff"]
    caught = abs(moved) > record["designs"]["mbe_instant"]["tolerance_ns"]
    record["bad_inputs"].append({"input": "instance SDC, clk period 6.5 ns for 7.2727 ns", "check": "slack against sign-off",
                                 "result": f"setup slack {worst['max']:.4f} ns against {expected['signoff']:.4f} ns",
                                 "caught": caught})

    lef_text = (handoff / "mbe_instant" / "mbe_instant.lef").read_text()
    lef_text, count = re.subn(r"\n  PIN smp_valid\n.*?\n  END smp_valid\n", "\n", lef_text, flags=re.S)
    if count != 1:
        fail("the instance LEF has no pin smp_valid to remove")
    (bad / "no_smp_valid.lef").write_text(lef_text)
    gds_bytes = (handoff / "mbe_instant" / "mbe_instant.gds").read_bytes()
    (bad / "half.gds").write_bytes(gds_bytes[:len(gds_bytes) // 2])
    for label, lef, gds in (("instance LEF without pin smp_valid", bad / "no_smp_valid.lef",
                             handoff / "mbe_instant" / "mbe_instant.gds"),
                            ("instance GDS cut to half its length", handoff / "mbe_instant" / "mbe_instant.lef",
                             bad / "half.gds")):
        run = subprocess.run([klayout_python, "flow/handoff_layout.py", "--design", "mbe_instant", "--lef", str(lef),
                              "--gds", str(gds), "--ports", str(work / "mbe_instant" / "ports.json")],
                             cwd=ROOT, capture_output=True, text=True)
        try:
            said = json.loads(run.stdout.strip().splitlines()[-1])["errors"]
        except (IndexError, json.JSONDecodeError, KeyError):
            said = [run.stderr.strip()[-300:]]
        record["bad_inputs"].append({"input": label, "check": "layout read-back",
                                     "result": said[0] if said else "no error", "caught": run.returncode != 0})
    for bad_input in record["bad_inputs"]:
        if not bad_input["caught"]:
            errors.append(f"bad input not caught: {bad_input['input']} ({bad_input['result']})")

    # PENDING
    # A difference between a view and its netlist may stand as a listed miss
    # under its own key in the pending list. Nothing else may.
    pending = ROOT / arguments.pending
    listed = pending.is_file() and any(line.split()[:1] == [PENDING_KEY] for line in pending.read_text().splitlines())
    if misses and not listed:
        errors += misses
    elif listed and not misses:
        errors.append(f"{arguments.pending} lists {PENDING_KEY}, but nothing under it fails: remove the row")

    # REPORT
    record["errors"] = errors
    record["misses"] = misses
    record["misses_listed"] = listed
    record["pending"] = arguments.pending
    (work / "readback.json").write_text(json.dumps(record, indent=1, default=list))
    for design, entry in record["designs"].items():
        print(f"{design}: sign-off figures from {entry['signoff_source']}")
        for item in entry["timing"]:
            print(f"  {item['mode']:5} {item['corner']:4} {item['side']}  read back {item['read_back']:8.4f}  "
                  f"sign-off {item['signoff']:8.4f}  difference {item['difference']:+.4f} ns")
        for item in entry["ports"]:
            print(f"  view, {item['mode']:5} {item['corner']:4} {item['compared']} port paths, "
                  f"{item['beyond_bounds']} beyond bounds, view at most {item['optimistic'][2]:+.4f} ns "
                  f"({item['optimistic'][0]} {item['optimistic'][1]}) and at least {item['pessimistic'][2]:+.4f} ns "
                  f"({item['pessimistic'][0]} {item['pessimistic'][1]}) from the netlist")
        if entry["ports_not_compared"]:
            print(f"  view, ports not compared: {' '.join(entry['ports_not_compared'])}")
        for mode, pairs in entry["clock_pairs_not_compared"].items():
            if pairs:
                print(f"  view, {mode}: port paths between the clocks {pairs} not compared, their bound ignores "
                      f"clock latency")
        layout = entry["layout"]
        print(f"  LEF {layout.get('lef_size_um')} um, {layout.get('lef_pins')} pins "
              f"{layout.get('lef_pin_shapes_by_edge')}; GDS {layout.get('gds_size_um')} um, "
              f"{layout.get('gds_cells')} cells, {layout.get('gds_labels')} labels")
    for item in record["boundary"]:
        print(f"boundary, {item['mode']:5} {item['corner']:4} {item['compared']} paths, {item['beyond_bounds']} beyond "
              f"bounds, views at most {item['optimistic'][3]:+.4f} ns and at least {item['pessimistic'][3]:+.4f} ns "
              f"from flat timing")
    for bad_input in record["bad_inputs"]:
        print(f"bad input: {bad_input['input']}: {bad_input['result']} "
              f"({'failed, as it must' if bad_input['caught'] else 'NOT CAUGHT'})")
    if listed:
        for miss in misses:
            print(f"MISS {miss} (listed in {arguments.pending} as {PENDING_KEY})")
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        fail(f"{len(errors)} errors")
    if misses:
        print(f"handoff_check: OPEN, {len(misses)} listed misses")
    else:
        print("handoff_check: PASS")


if __name__ == "__main__":
    main()
