#!/usr/bin/env python3
# ============================================================================
# views_check.py : read-back of the hand-off views
# ============================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "rishikesh_sync"
LAYOUT = "build/flow/results/ihp-sg13g2/rishikesh_sync/eco"
MODES = ["func", "shift", "mbist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
PARTS = ["files", "gds", "lef", "netlist", "timing", "models"]

# Ports whose slack is compared between the timing model and the netlist
MODEL_PORTS = ["dout[0]", "dout[15]", "dout_frame", "spi_miso", "spi_mosi", "spi_cs_n"]

# Fill (datatype 22) on Metal1 to Metal5, and the seal ring (EdgeSeal)
GDS_LAYERS = {(8, 22): "Metal1 fill", (10, 22): "Metal2 fill", (30, 22): "Metal3 fill",
              (50, 22): "Metal4 fill", (67, 22): "Metal5 fill", (39, 0): "EdgeSeal"}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TIMEOUT = 1800


class Results:
    def __init__(self, open_items):
        self.rows = []
        self.open_items = open_items
        self.matched = set()

    def add(self, view, check, value, limit, passed):
        state = "pass" if passed else "FAIL"
        for pattern in self.open_items:
            if not passed and fnmatch.fnmatchcase(f"{view} {check}", pattern):
                state = "open"
                self.matched.add(pattern)
        self.rows.append((view, check, str(value), str(limit), state))
        print(f"{state:4s}  {view:10s} {check:44s} {value}  ({limit})")

    def failed(self):
        return [row for row in self.rows if row[4] == "FAIL"]

    def opened(self):
        return [row for row in self.rows if row[4] == "open"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_tool(command, script, env, log):
    """VIEWS lines of an open tool's run, or None if the run failed."""
    started = time.monotonic()
    full_env = dict(os.environ, **env)
    with open(log, "w") as handle:
        try:
            status = subprocess.call(shlex.split(command) + [str(script)], stdout=handle,
                                     stderr=subprocess.STDOUT, env=full_env, cwd=Path(log).parent,
                                     timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            status = f"time-out after {TIMEOUT} s"
    text = Path(log).read_text(errors="replace")
    lines = [line.split()[1:] for line in text.splitlines() if line.startswith("VIEWS ")]
    finished = bool(lines) and lines[-1] == ["done"]
    seconds = time.monotonic() - started
    if status != 0 or not finished:
        print(f"{log}: exit {status}, {'finished' if finished else 'not finished'}")
        return None, text, seconds
    return lines, text, seconds


# ============================================================================
# Layout facts
# ============================================================================

def def_pins(path):
    """Port rectangles of the layout's DEF, in database units, with its die."""
    rects = []
    pins = set()
    die = None
    section = False
    name = layer = None
    box = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                section = True
            elif line.startswith("END PINS"):
                break
            elif section:
                fields = line.split()
                if fields[:1] == ["-"]:
                    name = fields[1].replace("\\", "")
                    pins.add(name)
                if "LAYER" in fields:
                    at = fields.index("LAYER")
                    layer = fields[at + 1]
                    box = [int(value) for value in fields[at + 3:at + 5] + fields[at + 7:at + 9]]
                if ("FIXED" in fields or "PLACED" in fields) and box:
                    at = fields.index("FIXED" if "FIXED" in fields else "PLACED")
                    x, y = int(fields[at + 2]), int(fields[at + 3])
                    if fields[at + 5] != "N":
                        raise ValueError(f"{path}: pin {name} has orientation {fields[at + 5]}")
                    rects.append((name, layer, box[0] + x, box[1] + y, box[2] + x, box[3] + y))
    if die is None or not pins:
        raise ValueError(f"{path}: no DIEAREA or PINS section")
    return pins, sorted(rects), die


def def_components(path):
    count = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                count = int(line.split()[1])
                break
    if count is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    return count


# ============================================================================
# Checks
# ============================================================================

def check_files(args, results, views):
    expected = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.pg.v"]
    expected += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    expected += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    expected += [f"{mode}.sdc" for mode in MODES]
    missing = [name for name in expected if not (views / name).is_file()
               or (views / name).stat().st_size == 0]
    results.add("all", "files present and not empty", f"{len(expected) - len(missing)} of {len(expected)}",
                "all", not missing)
    for name in missing:
        results.add("all", f"missing {name}", "absent", "present", False)
    return not missing


def check_gds(args, results, views):
    import klayout.db as kdb

    path = views / f"{TOP}.gds"
    source = Path(args.layout) / "6_final_filled.gds"
    same = source.is_file() and sha256(path) == sha256(source)
    results.add("gds", "same bytes as 6_final_filled.gds", "same" if same else "differs", "same", same)

    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    results.add("gds", "top cells", " ".join(tops), TOP, tops == [TOP])
    present = {(layout.get_info(index).layer, layout.get_info(index).datatype)
               for index in layout.layer_indexes()}
    results.add("gds", "layers", len(present), "counted", len(present) > 0)
    for key, label in GDS_LAYERS.items():
        results.add("gds", f"{label} ({key[0]}/{key[1]})", "present" if key in present else "absent",
                    "present", key in present)
    if tops:
        box = layout.top_cells()[0].dbbox()
        _, _, die = def_pins(Path(args.layout) / "6_final.def")
        die_um = [value / 1000 for value in die]
        inside = (box.left >= die_um[0] and box.bottom >= die_um[1]
                  and box.right <= die_um[2] and box.top <= die_um[3])
        results.add("gds", "bounding box within the die", f"{box}", f"{die_um}", inside)


def check_lef(args, results, views, work):
    env = {"VIEWS_TECH_LEFS": " ".join(args.tech_lef + args.cell_lef), "VIEWS_LEF": str(views / f"{TOP}.lef"),
           "VIEWS_WORK": str(work)}
    lines, _, seconds = run_tool(args.openroad, ROOT / "scripts" / "views_lef.tcl", env, work / "lef.log")
    results.add("lef", "read by the router", "finished" if lines else "failed", "finished", lines is not None)
    if lines is None:
        return

    pins, rects, die = def_pins(Path(args.layout) / "6_final.def")
    size = [float(value) for value in next(line[1:] for line in lines if line[0] == "size")]
    die_um = [(die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000]
    results.add("lef", "size (um)", f"{size[0]} x {size[1]}", f"die {die_um[0]} x {die_um[1]}",
                size == die_um)

    lef_pins = {line[1] for line in lines if line[0] == "pin"}
    results.add("lef", "pins", len(lef_pins), f"{len(pins)} in the DEF", lef_pins == pins)
    lef_rects = sorted((line[1], line[2], *map(int, line[3:7])) for line in lines if line[0] == "rect")
    results.add("lef", "pin rectangles equal to the DEF's", f"{len(lef_rects)}",
                f"{len(rects)}, 0 nm apart", lef_rects == rects)
    layers = {rect[1] for rect in lef_rects}
    results.add("lef", "pin layers", " ".join(sorted(layers)), "TopMetal2", layers == {"TopMetal2"})

    blocked = {line[1] for line in lines if line[0] == "obstruction"}
    missing = [layer for layer in ROUTING_LAYERS if layer not in blocked]
    results.add("lef", "obstructed routing layers", f"{len(ROUTING_LAYERS) - len(missing)} of 7",
                "Metal1 to TopMetal2", not missing)

    access = {line[1]: int(line[2]) for line in lines if line[0] == "access"}
    reached = [name for name, count in access.items() if count > 0]
    signals = {line[1] for line in lines if line[0] == "pin" and line[2] == "SIGNAL"}
    results.add("lef", "signal pins with router access points", f"{len(reached)} of {len(signals)}",
                "all", set(reached) == signals and bool(signals))


def check_netlist(args, results, views, work):
    env = {"VIEWS_TECH_LEFS": " ".join(args.tech_lef + args.cell_lef),
           "VIEWS_NETLIST": str(views / f"{TOP}.pg.v")}
    lines, text, _ = run_tool(args.openroad, ROOT / "scripts" / "views_netlist.tcl", env,
                              work / "netlist_pg.log")
    results.add("netlist", "supply netlist linked", "finished" if lines else "failed", "finished",
                lines is not None)
    if lines is None:
        return
    facts = {line[0]: line[1:] for line in lines}
    components = def_components(Path(args.layout) / "6_final.def")
    count = int(facts["instances"][0])
    results.add("netlist", "instances of the supply netlist", count, f"{components} in the DEF",
                count == components)
    supplies = set(facts["supply_nets"])
    results.add("netlist", "supply nets", " ".join(sorted(supplies)), "VDD VSS IOVDD IOVSS",
                {"VDD", "VSS", "IOVDD", "IOVSS"} <= supplies)
    open_pins = int(facts["open_supply_pins"][0])
    results.add("netlist", "unconnected supply pins", open_pins, "0", open_pins == 0)


def libs_of(args, corner):
    return " ".join(args.libs[corner])


def timing_runs(args, views, work, signoff):
    """Netlist with the views' parasitics, and with sign-off's, in each mode and corner."""
    jobs = []
    for mode in args.modes if "timing" in args.only else []:
        for corner in args.corners:
            for source in ("views", "signoff"):
                spef = (views / f"{TOP}_{corner}.spef" if source == "views"
                        else signoff / "parasitics" / f"{corner}.spef")
                env = {"VIEWS_LIBS": libs_of(args, corner), "VIEWS_NETLIST": str(views / f"{TOP}.v"),
                       "VIEWS_SPEF": str(spef), "VIEWS_SDC": str(views / f"{mode}.sdc"),
                       "VIEWS_PORTS": " ".join(MODEL_PORTS)}
                jobs.append(((mode, corner, source), env, work / f"timing_{mode}_{corner}_{source}.log"))
    for corner in args.corners if "models" in args.only else []:
        env = {"VIEWS_LIBS": libs_of(args, corner), "VIEWS_NETLIST": str(views / f"{TOP}.v"),
               "VIEWS_SPEF": str(views / f"{TOP}_{corner}.spef"),
               "VIEWS_SDC": str(views / "work" / "func_model.sdc"), "VIEWS_PORTS": " ".join(MODEL_PORTS),
               "VIEWS_NO_CRPR": "1"}
        jobs.append((("model_reference", corner, "views"), env, work / f"model_reference_{corner}.log"))

    def one(job):
        key, env, log = job
        return key, run_tool(args.sta, ROOT / "scripts" / "views_timing.tcl", env, log)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return dict(pool.map(one, jobs))


def parse_timing(lines, text):
    facts = {"port": {}}
    for line in lines:
        if line[0] in ("setup", "hold"):
            facts[line[0]] = float(line[1])
        elif line[0] == "port" and line[3] != "none":
            facts["port"][(line[1], line[2])] = float(line[3])
    found = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)", text, re.M)
    facts["unannotated"] = found.group(2).split() if found else None
    if found and int(found.group(1)) != len(facts["unannotated"]):
        facts["unannotated"] = None
    facts["warnings"] = len(re.findall(r"^(Warning|Error)", text, re.M))
    return facts


def netlist_ports(path):
    text = Path(path).read_text(errors="replace")[:200000]
    ports = set()
    for width, name in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", text, re.M):
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(name)
    return ports


# Output pins that the netlist leaves open, such as the spare cells'
def open_outputs(path, lef_outputs):
    text = Path(path).read_text(errors="replace")
    found = set()
    for master, instance, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        connected = set(re.findall(r"\.(\w+)\(", body))
        for pin in lef_outputs.get(master, ()):
            if pin not in connected:
                found.add(f"{instance.lstrip(chr(92))}/{pin}")
    return found


def cell_outputs():
    lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
    outputs = {}
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", lef.read_text(), re.S | re.M):
        outputs[name] = [pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M)
                         if re.search(r"DIRECTION OUTPUT", pin_body)]
    if not outputs:
        raise SystemExit(f"views_check: no cells read from {lef}")
    return outputs


def check_timing(args, results, views, work, runs):
    report = json.loads((Path(args.signoff) / "report.json").read_text())["figures"]
    ports = netlist_ports(views / f"{TOP}.v")
    unloaded = open_outputs(views / f"{TOP}.v", cell_outputs())
    for mode in args.modes:
        for corner in args.corners:
            for side, tolerance in (("setup", args.setup_tolerance), ("hold", args.hold_tolerance)):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in report:
                    results.add("timing", f"{mode} {corner} {side}", "no sign-off figure", key, False)
                    continue
                reference = report[key]
                for source, limit in (("views", tolerance), ("signoff", args.exact_tolerance)):
                    lines, text, _ = runs[(mode, corner, source)]
                    if lines is None:
                        results.add("timing", f"{mode} {corner} {side} ({source} SPEF)", "run failed",
                                    "finished", False)
                        continue
                    facts = parse_timing(lines, text)
                    value = facts.get(side)
                    if value is None:
                        results.add("timing", f"{mode} {corner} {side} ({source} SPEF)", "no figure",
                                    "figure", False)
                        continue
                    delta = value - reference
                    results.add("timing", f"{mode} {corner} {side} ({source} SPEF)",
                                f"{value:.4f} against {reference:.4f} ns, {delta * 1000:+.1f} ps",
                                f"within {limit * 1000:.0f} ps", abs(delta) <= limit)
            lines, text, _ = runs[(mode, corner, "views")]
            if lines is not None:
                facts = parse_timing(lines, text)
                # The extraction stops at the pad cells, so the nets between
                # pad cells and bond pads carry no parasitics, as in sign-off.
                # An output left open in the netlist (a spare cell's) drives
                # no net, so it has nothing to annotate.
                inside = (None if facts["unannotated"] is None
                          else [name for name in facts["unannotated"]
                                if name not in ports and not name.endswith("/pad")
                                and name.replace(chr(92), "") not in unloaded])
                open_count = (0 if facts["unannotated"] is None
                              else sum(name.replace(chr(92), "") in unloaded for name in facts["unannotated"]))
                results.add("spef", f"{mode} {corner} unannotated drivers inside the chip",
                            "not read" if inside is None else
                            f"{len(inside)} ({len(facts['unannotated'])} with the ports and "
                            f"{open_count} open outputs)", "0",
                            inside == [])
                results.add("sdc", f"{mode} {corner} warnings and errors on reading", facts["warnings"],
                            "0", facts["warnings"] == 0)


def spef_totals(path):
    total = 0.0
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    return total, unit


def check_spef(args, results, views):
    totals = {}
    for corner in args.corners:
        total, unit = spef_totals(views / f"{TOP}_{corner}.spef")
        totals[corner] = total
        results.add("spef", f"{corner} capacitance unit", " ".join(unit or ["none"]), "1 PF",
                    unit == ["1", "PF"])
        report = json.loads((Path(args.signoff) / "report.json").read_text())["figures"]
        key = f"wire_capacitance_{corner}_pf"
        if key in report:
            share = total / report[key] - 1
            results.add("spef", f"{corner} total capacitance", f"{total:.1f} pF against {report[key]:.1f} pF, "
                        f"{share * 100:+.1f}%", f"within {args.capacitance_tolerance * 100:.0f}%",
                        abs(share) <= args.capacitance_tolerance)
        else:
            results.add("spef", f"{corner} total capacitance", f"{total:.1f} pF", key, False)


def check_models(args, results, views, work, runs):
    netlist_text = (views / f"{TOP}.v").read_text()
    header = netlist_text[:netlist_text.index(";", netlist_text.index(f"module {TOP}"))]
    ports = re.findall(r"[\w\[\]]+", header.split("(", 1)[1])
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", netlist_text, re.M)
    wrapper = work / "model_wrapper.v"
    wrapper.write_text(
        f"module views_model_top ({', '.join(ports)});\n"
        + "".join(f"  {kind} {width or ''}{name};\n" for kind, width, name in declarations)
        + f"  {TOP} u_chip ({', '.join(f'.{name}({name})' for name in ports)});\nendmodule\n")

    # The model's own constraints, less the lines on inner pins
    model_sdc = views / "work" / "func_model.sdc"
    wrapper_sdc = work / "model_wrapper.sdc"
    kept = [line for line in model_sdc.read_text().splitlines() if "get_pins" not in line]
    wrapper_sdc.write_text("\n".join(kept) + "\n")

    def one(corner):
        env = {"VIEWS_MODEL_LIB": str(views / f"{TOP}_{corner}.lib"), "VIEWS_WRAPPER": str(wrapper),
               "VIEWS_SDC": str(wrapper_sdc), "VIEWS_PORTS": " ".join(MODEL_PORTS)}
        return corner, run_tool(args.sta, ROOT / "scripts" / "views_model.tcl", env,
                                work / f"model_{corner}.log")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        model_runs = dict(pool.map(one, args.corners))

    for corner in args.corners:
        lines, text, _ = model_runs[corner]
        results.add("liberty", f"{corner} read by the timer", "finished" if lines else "failed", "finished",
                    lines is not None)
        reference_lines, reference_text, _ = runs[("model_reference", corner, "views")]
        if lines is None or reference_lines is None:
            continue
        model = parse_timing(lines, text)["port"]
        flat = parse_timing(reference_lines, reference_text)["port"]
        for port in MODEL_PORTS:
            for side, check in (("max", "setup"), ("min", "hold")):
                key = (port, side)
                if key not in model or key not in flat:
                    results.add("liberty", f"{corner} {port} {check} slack", "missing",
                                "in model and netlist", False)
                    continue
                delta = model[key] - flat[key]
                results.add("liberty", f"{corner} {port} {check} slack",
                            f"model {model[key]:.4f} against netlist {flat[key]:.4f} ns, {delta * 1000:+.1f} ps",
                            f"within {args.model_tolerance * 1000:.0f} ps", abs(delta) <= args.model_tolerance)


# ============================================================================
# Report
# ============================================================================

def write_report(path, args, results, elapsed):
    width = max(len(row[1]) for row in results.rows)
    lines = [f"Read-back of the hand-off views in {args.views}",
             f"layout {args.layout}",
             f"sign-off run {args.signoff}",
             f"checks {' '.join(args.only)}, {elapsed:.0f} s", ""]
    for view, check, value, limit, state in results.rows:
        lines.append(f"{state:4s}  {view:8s}  {check:{width}s}  {value}  [{limit}]")
    failed = len(results.failed())
    opened = len(results.opened())
    if args.open:
        lines += ["", "Open items, each failing and listed with its reason where the read-back is called:"]
        lines += [f"  {pattern}" for pattern in args.open]
    lines += ["", f"{len(results.rows) - failed - opened} passed, {failed} failed, {opened} open"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=str(ROOT / "build" / "views"))
    parser.add_argument("--layout", default=str(ROOT / LAYOUT),
                        help="layout results folder the views came from")
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff" / TOP),
                        help="sign-off run folder of the same layout")
    parser.add_argument("--report", help="report file, by default readback.rpt in the views folder")
    parser.add_argument("--sta", default="sta -no_splash -threads 1 -exit")
    parser.add_argument("--openroad", default="openroad -no_splash -threads 1 -exit")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty of one corner, once a file")
    parser.add_argument("--tech-lef", action="append", default=[])
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--only", default=",".join(PARTS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--setup-tolerance", type=float, default=0.025)
    parser.add_argument("--hold-tolerance", type=float, default=0.010)
    parser.add_argument("--exact-tolerance", type=float, default=0.001)
    parser.add_argument("--model-tolerance", type=float, default=0.020)
    parser.add_argument("--capacitance-tolerance", type=float, default=0.05)
    parser.add_argument("--open", action="append", default=[], metavar="PATTERN",
                        help="'VIEW CHECK' pattern of a known failure, reported as open")
    parser.add_argument("--expect-failure", action="store_true", help="succeed only if a check fails")
    args = parser.parse_args()

    args.only = args.only.split(",")
    args.modes = args.modes.split(",")
    args.corners = args.corners.split(",")
    if set(args.only) - set(PARTS) or set(args.modes) - set(MODES) or set(args.corners) - set(CORNERS):
        sys.exit("unknown part, mode or corner")
    args.libs = {}
    for item in args.lib:
        corner, path = item.split("=", 1)
        args.libs.setdefault(corner, []).append(path)
    views = Path(args.views).resolve()
    work = views / "readback"
    work.mkdir(parents=True, exist_ok=True)
    signoff = Path(args.signoff).resolve()
    results = Results(args.open)
    started = time.monotonic()

    try:
        if not (signoff / "report.json").is_file():
            results.add("all", "sign-off report", "absent", str(signoff / "report.json"), False)
        elif "files" in args.only and not check_files(args, results, views):
            pass
        else:
            if "gds" in args.only:
                check_gds(args, results, views)
            if "lef" in args.only:
                check_lef(args, results, views, work)
            if "netlist" in args.only:
                check_netlist(args, results, views, work)
            if "timing" in args.only or "models" in args.only:
                missing = [corner for corner in args.corners if len(args.libs.get(corner, [])) != 3]
                if missing:
                    results.add("timing", "cell, pad and SRAM Liberty at each corner", "incomplete",
                                " ".join(missing), False)
                else:
                    runs = timing_runs(args, views, work, signoff)
                    if "timing" in args.only:
                        check_timing(args, results, views, work, runs)
                        check_spef(args, results, views)
                    if "models" in args.only:
                        check_models(args, results, views, work, runs)
    except Exception as error:
        results.add("all", "read-back ran to the end", f"{type(error).__name__}: {error}", "no error", False)

    if not results.rows:
        results.add("all", "checks run", "none", "some", False)
    for pattern in args.open:
        if pattern not in results.matched and set(args.only) == set(PARTS):
            results.add("all", f"open item still fails: {pattern}", "nothing failed", "a failure", False)
    report = Path(args.report) if args.report else views / "readback.rpt"
    write_report(report, args, results, time.monotonic() - started)
    failed = len(results.failed())
    opened = len(results.opened())
    print(f"{len(results.rows) - failed - opened} passed, {failed} failed, {opened} open; report {report}")
    if args.expect_failure:
        print("failed as expected" if failed else "PASSED ON A BAD INPUT")
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
