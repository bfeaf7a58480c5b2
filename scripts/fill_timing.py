#!/usr/bin/env python3
# ============================================================================
# fill_timing.py : slack change from the metal fill, by mode and corner
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

HERE = os.path.dirname(os.path.abspath(__file__))

# ----------------------------------------------------------------------------
# SG13G2 fill layers (GDS layer numbers, datatype 22)
# ----------------------------------------------------------------------------

FILL_DATATYPE = 22
METAL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
                126: "TopMetal1", 134: "TopMetal2"}
FRONT_LAYERS = {1: "Activ", 5: "GatPoly"}

# Sign-off's report gives slack to 1e-6 ns. A larger gap than this means
# that the layout or the constraints moved since that run.
MATCH_NS = 0.000002
MATCH_PF = 1e-9


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure("missing input: %s" % path)
    return path


# ----------------------------------------------------------------------------
# Sign-off run settings
# ----------------------------------------------------------------------------

def session_settings(path):
    settings = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r'set ::so::(\w+) (.*)$', line.strip())
            if not match:
                continue
            value = match.group(2)
            if value.startswith("[list"):
                settings[match.group(1)] = re.findall(r'"([^"]*)"', value)
            else:
                settings[match.group(1)] = value.strip('"')
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise Failure("%s gives no %s" % (path, name))
    return settings[name]


def signoff_run(folder):
    run = {"folder": folder}
    report = need(os.path.join(folder, "report.json"))
    with open(report) as handle:
        run["figures"] = json.load(handle).get("figures", {})

    # Extraction rules and cut resistances
    parasitics = os.path.join(folder, "parasitics")
    scripts = sorted(name for name in os.listdir(parasitics) if name.endswith(".tcl")) \
        if os.path.isdir(parasitics) else []
    if not scripts:
        raise Failure("missing input: no extraction script in %s" % parasitics)
    path = os.path.join(parasitics, scripts[0])
    extraction = session_settings(path)
    run["rules"] = need(setting(extraction, "rules", path))
    run["cuts"] = setting(extraction, "cuts", path)

    path = os.path.join(folder, "layout", "export.tcl")
    run["lefs"] = [need(lef) for lef in setting(session_settings(path), "lefs", path)]

    # Modes and corners as timed
    timing = os.path.join(folder, "timing")
    if not os.path.isdir(timing):
        raise Failure("missing input: %s" % timing)
    run["sessions"] = []
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            path = os.path.join(timing, mode, corner, "sta.tcl")
            settings = session_settings(path)
            run["sessions"].append({
                "mode": mode, "corner": corner,
                "libs": [need(lib) for lib in setting(settings, "libs", path)],
                "sdc": [need(sdc) for sdc in setting(settings, "sdc", path)],
                "vars": setting(settings, "vars", path),
                "root": setting(settings, "root", path),
            })
    if not run["sessions"]:
        raise Failure("missing input: no timing sessions in %s" % timing)

    # Corner scale of the one extraction
    run["scale"] = {}
    for corner in sorted({session["corner"] for session in run["sessions"]}):
        path = need(os.path.join(parasitics, corner + ".spef"))
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    if unit != "PF":
                        raise Failure("%s: capacitance unit %s, not PF" % (path, unit))
                    run["scale"][corner] = float(value)
                    break
                if line.startswith("*D_NET"):
                    break
        if corner not in run["scale"]:
            raise Failure("%s: no *C_UNIT line" % path)
        run.setdefault("spef", path)
    return run


# ----------------------------------------------------------------------------
# Fill shapes from the filled GDS
# ----------------------------------------------------------------------------

def def_units(def_path):
    units, die = None, None
    with open(need(def_path)) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise Failure("%s: no UNITS or DIEAREA" % def_path)
    return units, die


def export_fill(gds_path, def_path, boxes_path):
    units, die = def_units(def_path)
    layout = db.Layout()
    layout.read(need(gds_path))
    top = layout.top_cell()
    scale = units * layout.dbu
    if abs(scale - round(scale)) > 1e-9:
        raise Failure("GDS grid %.4f um does not fit the DEF's %d units" % (layout.dbu, units))
    scale = int(round(scale))

    outline = top.bbox()
    if (outline.left * scale, outline.bottom * scale, outline.right * scale, outline.top * scale) != die:
        raise Failure("%s spans %s, the DEF's die %s" % (gds_path, outline, die))

    counts = {}
    with open(boxes_path, "w") as handle:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != FILL_DATATYPE:
                continue
            if info.layer in FRONT_LAYERS:
                counts[FRONT_LAYERS[info.layer]] = top.shapes(index).size()
                continue
            if info.layer not in METAL_LAYERS:
                raise Failure("fill on GDS layer %d/%d, which has no routing layer" % (info.layer, info.datatype))
            name = METAL_LAYERS[info.layer]
            region = db.Region(top.begin_shapes_rec(index))
            count = 0
            for polygon in region.each():
                parts = [polygon] if polygon.is_box() else polygon.decompose_trapezoids()
                for part in parts:
                    if not part.is_box():
                        raise Failure("%s fill shape %s is not Manhattan" % (name, polygon))
                    box = part.bbox()
                    handle.write("%s %d %d %d %d\n" % (name, box.left * scale, box.bottom * scale,
                                                       box.right * scale, box.top * scale))
                    count += 1
            counts[name] = count
    if not any(counts.get(name) for name in METAL_LAYERS.values()):
        raise Failure("%s holds no metal fill on datatype %d" % (gds_path, FILL_DATATYPE))
    return counts


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------

def openroad(script, environment, log_path, done):
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script]
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=dict(os.environ, **environment), stdout=log,
                                stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    if status != 0 or done not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise Failure("%s failed (exit %d), see %s\n%s" % (os.path.basename(script), status, log_path, tail))
    return text


def run_all(jobs, threads):
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = [pool.submit(*job) for job in jobs]
        return [future.result() for future in futures]


def extract(run, def_path, boxes, spef, log):
    environment = {
        "FILL_LEFS": " ".join(run["lefs"]),
        "FILL_DEF": def_path,
        "FILL_BOXES": boxes,
        "FILL_RULES": run["rules"],
        "FILL_CUTS": " ".join(run["cuts"]),
        "FILL_SPEF": spef,
    }
    return openroad(os.path.join(HERE, "fill_extract.tcl"), environment, log, "EXTRACTED")


def scaled_copy(source, target, scale):
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*C_UNIT"):
                line = "*C_UNIT %g PF\n" % scale
                writer.write(line)
                break
            writer.write(line)
        else:
            raise Failure("%s: no *C_UNIT line" % source)
        while True:
            block = reader.read(1 << 22)
            if not block:
                break
            writer.write(block)


def net_capacitance(spef):
    names, totals = {}, {}
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                totals[names.get(fields[1], fields[1])] = float(fields[2])
            elif line.startswith("*") and line[1:2].isdigit() and not totals:
                key, name = line.split(None, 1)
                names[key] = re.sub(r"\\(.)", r"\1", name.strip())
    if not totals:
        raise Failure("%s holds no nets" % spef)
    return totals


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+){3,4})([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$")
LABEL = re.compile(r"^\s*(-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+(data arrival time|data required time|slack)")


def read_path(report_path, json_path):
    with open(need(report_path)) as handle:
        lines = handle.read().splitlines()
    with open(need(json_path)) as handle:
        checks = json.load(handle).get("checks", [])
    if not checks:
        raise Failure("%s holds no path" % json_path)
    check = checks[0]

    sections = [[], []]
    figures = {}
    side = 0
    for line in lines:
        match = ROW.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            cap = numbers[0] if len(numbers) == 4 else None
            sections[side].append({"pin": match.group(3), "cap": cap, "delay": numbers[-2], "time": numbers[-1]})
            continue
        match = LABEL.match(line)
        if match:
            label = match.group(3)
            figures.setdefault(label, float(match.group(2)))
            if label == "data arrival time":
                side = 1
    for label in ("data arrival time", "data required time", "slack"):
        if label not in figures:
            raise Failure("%s: no '%s' line" % (report_path, label))

    # Launch clock rows come before the startpoint
    source, target = sections
    start = check["source_path"][0]["pin"]
    at = next((index for index, row in enumerate(source) if row["pin"] == start), None)
    if at is None:
        raise Failure("%s: startpoint %s not in the path" % (report_path, start))
    data = source[at:]
    launch = data[0]["time"] - data[0]["delay"]
    wire = sum(row["delay"] for row in data if row["cap"] is None)
    nets = []
    for point in check["source_path"]:
        if point.get("net") and point["net"] not in nets:
            nets.append(point["net"])
    return {
        "start": check["startpoint"], "end": check["endpoint"], "group": check.get("path_group", ""),
        "slack": figures["slack"], "arrival": figures["data arrival time"],
        "required": figures["data required time"], "launch": launch,
        "capture": target[-1]["time"] if target else 0.0,
        "data": figures["data arrival time"] - launch, "wire": wire,
        "load": sum(row["cap"] for row in data if row["cap"] is not None),
        "cells": len([row for row in data if row["cap"] is not None]), "nets": nets,
    }


def time_session(run, session, def_path, spefs, folder):
    os.makedirs(folder, exist_ok=True)
    environment = {
        "FILL_LIBS": " ".join(session["libs"]),
        "FILL_LEFS": " ".join(run["lefs"]),
        "FILL_DEF": def_path,
        "FILL_VARS": " ".join(session["vars"]),
        "FILL_ROOT": session["root"],
        "FILL_SDC": " ".join(session["sdc"]),
        "FILL_OUT": folder,
        "FILL_STAGES": "base %s fill %s recheck %s" % (spefs["base"], spefs["fill"], spefs["base"]),
    }
    text = openroad(os.path.join(HERE, "fill_timing.tcl"), environment,
                    os.path.join(folder, "timing.log"), "TIMED")
    slack = {}
    for stage, delay, value in re.findall(r"^SLACK (\w+) (max|min) (-?\d+\.\d+)$", text, re.M):
        slack[(stage, delay)] = float(value)
    if len(slack) != 6:
        raise Failure("%s: %d of 6 slack lines" % (folder, len(slack)))
    failing = {}
    for stage, delay, count, total in re.findall(r"^FAILING (\w+) (max|min) (\d+) (-?\d+\.\d+)$", text, re.M):
        failing[(stage, delay)] = (int(count), float(total))
    if len(failing) != 6:
        raise Failure("%s: %d of 6 failing-endpoint lines" % (folder, len(failing)))

    paths = {}
    for delay in ("max", "min"):
        for stage in ("base", "fill", "fill.traced", "recheck.fill_worst"):
            paths[(stage, delay)] = read_path(os.path.join(folder, "%s.%s.rpt" % (stage, delay)),
                                              os.path.join(folder, "%s.%s.json" % (stage, delay)))
    return {"slack": slack, "failing": failing, "paths": paths}


# ----------------------------------------------------------------------------
# Checks against the sign-off run
# ----------------------------------------------------------------------------

def check_extraction(base_caps, signoff_caps):
    if set(base_caps) != set(signoff_caps):
        return ["the extracted nets differ from sign-off's (%d against %d)" % (len(base_caps), len(signoff_caps))]
    worst = max(abs(base_caps[name] - signoff_caps[name]) for name in base_caps)
    if worst > MATCH_PF:
        return ["net capacitance differs from sign-off's by up to %.3g pF" % worst]
    return []


def check_slack(run, sessions):
    problems = []
    for (mode, corner), result in sorted(sessions.items()):
        for delay, kind in (("max", "setup"), ("min", "hold")):
            base = result["slack"][("base", delay)]
            again = result["slack"][("recheck", delay)]
            if base != again:
                problems.append("%s %s %s: %.6f ns, then %.6f ns on the same SPEF" % (mode, corner, kind, base, again))
            key = "%s_slack_%s_%s_ns" % (kind, mode, corner)
            if key not in run["figures"]:
                problems.append("sign-off's report has no %s" % key)
            elif abs(run["figures"][key] - base) > MATCH_NS:
                problems.append("%s %s %s: %.6f ns here, %.6f ns in sign-off"
                                % (mode, corner, kind, base, run["figures"][key]))
    return problems


def stop_on(problems):
    for problem in problems:
        print("MISMATCH: " + problem)
    if problems:
        raise Failure("the layout without fill does not repeat sign-off's run, so the fill figures are not comparable")


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def path_lines(title, path, other, base_caps, fill_caps, scale):
    lines = ["%s: %s -> %s (%s)" % (title, path["start"], path["end"], path["group"])]
    lines.append("  %-24s %12s %12s %10s" % ("", "without", "with fill", "change"))
    for label, key in (("slack", "slack"), ("launch clock", "launch"), ("data path", "data"),
                       ("data path wire delay", "wire"), ("capture clock", "capture"),
                       ("required time", "required")):
        lines.append("  %-24s %12.4f %12.4f %+10.4f" % (label + " (ns)", path[key], other[key],
                                                         other[key] - path[key]))
    lines.append("  wire share of data path delay %.1f %% without fill, %.1f %% with it"
                 % (100 * path["wire"] / path["data"], 100 * other["wire"] / other["data"]))
    lines.append("  %-48s %10s %10s %8s" % ("net (wire capacitance, fF)", "without", "with fill", "change"))
    total_base = total_fill = 0.0
    for net in path["nets"]:
        if net not in base_caps or net not in fill_caps:
            lines.append("  %-48s %10s" % (net[-48:], "no wire"))
            continue
        before = base_caps[net] * scale * 1000
        after = fill_caps[net] * scale * 1000
        total_base += before
        total_fill += after
        change = "%+7.1f%%" % (100 * (after - before) / before) if before else "   -"
        lines.append("  %-48s %10.2f %10.2f %8s" % (net[-48:], before, after, change))
    change = 100 * (total_fill - total_base) / total_base if total_base else 0.0
    lines.append("  %-48s %10.2f %10.2f %+7.1f%%" % ("all nets of the data path", total_base, total_fill, change))
    lines.append("  wire share of the data path's load %.1f %% without fill"
                 % (100 * total_base / 1000 / path["load"] if path["load"] else 0.0))
    return lines


def summarize(run, sessions, counts, base_caps, fill_caps, out):
    table = ["%-6s %-16s %10s %10s %8s %10s %10s %8s %8s %8s %13s" % (
        "mode", "corner", "setup", "with fill", "change", "hold", "with fill", "change",
        "wire su", "wire ho", "below 0 fill")]
    details = []
    rows = []
    for (mode, corner), result in sorted(sessions.items()):
        slack, paths = result["slack"], result["paths"]
        setup_path, hold_path = paths[("base", "max")], paths[("base", "min")]
        row = {
            "mode": mode, "corner": corner,
            "setup": slack[("base", "max")], "setup_fill": slack[("fill", "max")],
            "hold": slack[("base", "min")], "hold_fill": slack[("fill", "min")],
            "setup_wire": setup_path["wire"] / setup_path["data"],
            "hold_wire": hold_path["wire"] / hold_path["data"],
            "setup_same": paths[("fill.traced", "max")]["slack"] - setup_path["slack"],
            "hold_same": paths[("fill.traced", "min")]["slack"] - hold_path["slack"],
            "setup_failing": result["failing"][("fill", "max")],
            "hold_failing": result["failing"][("fill", "min")],
        }
        rows.append(row)
        table.append("%-6s %-16s %10.4f %10.4f %+8.4f %10.4f %10.4f %+8.4f %7.1f%% %7.1f%% %6d %6d" % (
            mode, corner, row["setup"], row["setup_fill"], row["setup_fill"] - row["setup"],
            row["hold"], row["hold_fill"], row["hold_fill"] - row["hold"],
            100 * row["setup_wire"], 100 * row["hold_wire"],
            row["setup_failing"][0], row["hold_failing"][0]))

        scale = run["scale"][corner]
        for delay, kind in (("max", "setup"), ("min", "hold")):
            details.append("")
            details += path_lines("%s %s, worst %s path without fill" % (mode, corner, kind),
                                  paths[("base", delay)], paths[("fill.traced", delay)],
                                  base_caps, fill_caps, scale)
            worst_fill = paths[("fill", delay)]
            if (worst_fill["start"], worst_fill["end"]) != (paths[("base", delay)]["start"],
                                                           paths[("base", delay)]["end"]):
                details.append("")
                details += path_lines("%s %s, worst %s path with fill (left: timed without)" % (mode, corner, kind),
                                      paths[("recheck.fill_worst", delay)], worst_fill,
                                      base_caps, fill_caps, scale)

    total_base = sum(base_caps.values())
    total_fill = sum(fill_caps.values())
    header = ["Layout %s, sign-off run %s" % (run["layout"], run["folder"]),
              "Fill modelled as one ground net: %s" % ", ".join(
                  "%s %d" % (name, counts[name]) for name in METAL_LAYERS.values() if name in counts),
              "Not modelled (no extraction layer): %s" % (", ".join(
                  "%s %d" % (name, counts[name]) for name in FRONT_LAYERS.values() if name in counts) or "none"),
              "Wire capacitance of all signal nets (pF): " + ", ".join(
                  "%s %.1f -> %.1f" % (corner, total_base * scale, total_fill * scale)
                  for corner, scale in sorted(run["scale"].items())) +
              " (%+.1f %%)" % (100 * (total_fill - total_base) / total_base),
              "Slack in ns; 'wire' is the wire delay share of the worst path's data path without fill;",
              "'below 0 fill' counts setup and hold endpoints at or below zero slack with fill", ""]
    text = "\n".join(header + table + details) + "\n"
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump({"rows": rows, "fill_shapes": counts,
                   "wire_capacitance_pf": {corner: [total_base * scale, total_fill * scale]
                                           for corner, scale in run["scale"].items()}}, handle, indent=1)
    return text


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Time a routed layout with and without its metal fill.")
    parser.add_argument("layout", help="folder with 6_final.def and 6_final_filled.gds")
    parser.add_argument("signoff", help="sign-off run folder of the same layout")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--require-met", action="store_true",
                        help="fail where a setup or hold slack with fill is below 0")
    args = parser.parse_args()

    def_path = need(os.path.join(args.layout, "6_final.def"))
    gds_path = need(os.path.join(args.layout, "6_final_filled.gds"))
    run = signoff_run(os.path.abspath(args.signoff))
    run["layout"] = os.path.abspath(args.layout)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Fill shapes
    boxes = os.path.join(out, "fill_boxes.txt")
    counts = export_fill(gds_path, def_path, boxes)
    print("fill shapes: " + ", ".join("%s %d" % item for item in sorted(counts.items())), flush=True)

    # Extraction without and with fill
    raw = {variant: os.path.join(out, "%s.spef" % variant) for variant in ("base", "fill")}
    run_all([(extract, run, def_path, "", raw["base"], os.path.join(out, "extract_base.log")),
             (extract, run, def_path, boxes, raw["fill"], os.path.join(out, "extract_fill.log"))],
            args.jobs)
    base_caps, fill_caps, signoff_caps = run_all(
        [(net_capacitance, raw["base"]), (net_capacitance, raw["fill"]), (net_capacitance, run["spef"])],
        args.jobs)
    print("extracted: %.1f pF without fill, %.1f pF with it (before corner scaling)"
          % (sum(base_caps.values()), sum(fill_caps.values())), flush=True)
    stop_on(check_extraction(base_caps, signoff_caps))

    # Corner copies
    spefs = {}
    for corner, scale in sorted(run["scale"].items()):
        for variant in raw:
            spefs.setdefault(corner, {})[variant] = os.path.join(out, "%s_%s.spef" % (variant, corner))
            scaled_copy(raw[variant], spefs[corner][variant], scale)

    # Timing
    jobs = [(time_session, run, session, def_path, spefs[session["corner"]],
             os.path.join(out, session["mode"], session["corner"])) for session in run["sessions"]]
    results = run_all(jobs, args.jobs)
    sessions = {(session["mode"], session["corner"]): result
                for session, result in zip(run["sessions"], results)}

    stop_on(check_slack(run, sessions))
    print(summarize(run, sessions, counts, base_caps, fill_caps, out))
    print("without fill, extraction and slack repeat sign-off's in every mode and corner")

    if args.require_met:
        misses = ["%s %s %s %.4f ns" % (mode, corner, kind, result["slack"][("fill", delay)])
                  for (mode, corner), result in sorted(sessions.items())
                  for delay, kind in (("max", "setup"), ("min", "hold"))
                  if result["slack"][("fill", delay)] < 0]
        if misses:
            raise Failure("slack with fill below 0: " + ", ".join(misses))
        print("with fill, setup and hold are met in every mode and corner")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print("fill_timing: %s" % failure, file=sys.stderr)
        sys.exit(1)
