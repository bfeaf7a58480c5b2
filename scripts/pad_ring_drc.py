#!/usr/bin/env python3
# ============================================================================
# pad_ring_drc.py : the kit's full rule decks on the I/O ring, cell by cell
# ============================================================================
#
# Sign-off's rule check takes the kit's pad cells, bond pads and corners as
# black boxes: it checks this layout's shapes against their pins and metal,
# but not against what is drawn inside them, such as the pads' own cuts.
# This check cuts the I/O ring out of the final GDS with the cells' whole
# layout in it (the band from the die edge to 380 um inside it, which holds
# the seal ring, the bond pads, the pad cells, the supply ring and the pad
# straps), tile by tile with a halo, and runs the kit's KLayout decks on each
# tile: the main rules (ihp-sg13g2.drc) and the extra ones
# (sg13g2_maximal.drc), flat, without the density rules, which need the
# whole die and which sign-off runs.
#
# Each tile is run twice: once as it is, and once with the kit's cells alone
# (pad cells, I/O fillers, corners, bond pads, the seal ring and the SRAMs,
# without this layout's wires, vias, standard cells and fill). A marker of
# the first run that the second has too, same rule and same shape, is the
# kit's own layout against itself (for example the bond pad against its
# pad cell, Pad.fR); it is listed and not counted. Every other marker that
# touches a tile's inner window counts, and one fails the check. Markers
# that lie in the halo alone are the cut's own edges; each place of the band
# lies inside the inner window of some tile.
#
# A tile whose run cannot be read (no report, no end line, a crash) fails.

import argparse
import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

KIT_CELLS = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+|"
                       r"sealring\w*|RM_IHPSG13_\w+)$")
RUN_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")


def tiles(die, depth, size):
    """Inner windows of the band, in um: name -> DBox"""
    result = {}
    width = die.width()
    height = die.height()

    def split(low, high):
        count = max(1, int(round((high - low) / size)))
        step = (high - low) / count
        return [(low + i * step, low + (i + 1) * step) for i in range(count)]

    for i, (a, b) in enumerate(split(die.left, die.right)):
        result["S%d" % i] = db.DBox(a, die.bottom, b, die.bottom + depth)
        result["N%d" % i] = db.DBox(a, die.top - depth, b, die.top)
    for i, (a, b) in enumerate(split(die.bottom + depth, die.top - depth)):
        result["W%d" % i] = db.DBox(die.left, a, die.left + depth, b)
        result["E%d" % i] = db.DBox(die.right - depth, a, die.right, b)
    assert width > 2 * depth and height > 2 * depth
    return result


def kit_only(layout, top):
    """The same layout with the kit's cells alone in the top cell"""
    cell = layout.cell(top)
    cell.clear_shapes()
    doomed = [inst for inst in cell.each_inst() if not KIT_CELLS.match(inst.cell.name)]
    for inst in doomed:
        inst.delete()
    return layout


def write_cut(layout, top, box, path):
    clip = layout.clip(top, box.to_itype(layout.dbu))
    layout.cell(clip).name = "cut"
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(path, options)
    layout.prune_cell(clip, -1)


def run_deck(gds, run_dir, parts, threads, python):
    """The kit's runner on one cut; returns the merged report or an error"""
    log = run_dir + ".log"
    command = [python, RUN_DRC, "--path=" + gds, "--topcell=cut", "--run_dir=" + run_dir,
               "--mp=%d" % parts, "--density_thr=%d" % threads, "--no_density",
               "--run_mode=flat"]
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    stem = os.path.splitext(os.path.basename(gds))[0]
    report = os.path.join(run_dir, "%s_cut_full.lyrdb" % stem)
    maximal = os.path.join(run_dir, "%s_cut_sg13g2_maximal.log" % stem)
    if "Traceback" in text or "Total DRC Run time" not in text:
        return None, "the runner did not end (%s)" % log
    if not os.path.exists(report):
        return None, "no merged report (%s)" % report
    if not os.path.exists(maximal) or "maximum ruleSet completed" not in open(maximal).read():
        return None, "the extra rules did not end (%s)" % maximal
    return report, None


def markers(report):
    """(rule, shape) -> (bbox) for every marker; raises on a value it can't read"""
    database = rdb.ReportDatabase("")
    database.load(report)
    found = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        shapes = []
        box = db.DBox()
        for value in item.each_value():
            if value.is_polygon():
                shape = value.polygon()
            elif value.is_edge_pair():
                shape = value.edge_pair()
            elif value.is_edge():
                shape = value.edge()
            elif value.is_box():
                shape = value.box()
            elif value.is_path():
                shape = value.path()
            else:
                raise ValueError("%s: marker of %s with a value that is no shape: %s"
                                 % (report, rule, value.to_s()))
            shapes.append(str(shape))
            box += shape.bbox()
        if not shapes:
            raise ValueError("%s: marker of %s with no shape" % (report, rule))
        found[(rule, ";".join(sorted(shapes)))] = box
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the final GDS with its fill")
    parser.add_argument("--out", required=True, help="folder for the cuts, runs and summary")
    parser.add_argument("--depth", type=float, default=380.0, help="band depth from the die edge, um")
    parser.add_argument("--tile", type=float, default=400.0, help="tile length along the band, um")
    parser.add_argument("--halo", type=float, default=20.0, help="halo of each cut, um")
    parser.add_argument("--only", default="", help="comma-separated tile names (default: all)")
    parser.add_argument("--jobs", type=int, default=3, help="cuts run side by side")
    parser.add_argument("--parts", type=int, default=4, help="the runner's --mp for each cut")
    parser.add_argument("--threads", type=int, default=4, help="KLayout threads of each cut")
    parser.add_argument("--expect-rule", default="",
                        help="a bad input: pass only if this rule is among the counted markers")
    args = parser.parse_args()

    start = time.time()
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    python = os.environ.get("PYTHON_EXE", sys.executable)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell().cell_index()
    die = layout.cell(top).dbbox()
    windows = tiles(die, args.depth, args.tile)
    if args.only:
        names = args.only.split(",")
        unknown = [n for n in names if n not in windows]
        if unknown:
            print("ERROR unknown tiles: %s" % ", ".join(unknown))
            return 2
        windows = {n: windows[n] for n in names}

    cuts = []
    for name, inner in windows.items():
        outer = inner.enlarged(args.halo, args.halo)
        path = os.path.join(args.out, "%s_layout.gds" % name)
        write_cut(layout, top, outer, path)
        cuts.append((name, "layout", path))
    kit = kit_only(layout, top)
    for name, inner in windows.items():
        outer = inner.enlarged(args.halo, args.halo)
        path = os.path.join(args.out, "%s_kit.gds" % name)
        write_cut(kit, top, outer, path)
        cuts.append((name, "kit", path))
    print("die %s, %d tiles of the band %.0f um deep, halo %.0f um; cuts written in %.0f s"
          % (die, len(windows), args.depth, args.halo, time.time() - start))
    sys.stdout.flush()

    reports = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_deck, path, os.path.splitext(path)[0], args.parts,
                               args.threads, python): (name, kind)
                   for name, kind, path in cuts}
        for future in concurrent.futures.as_completed(futures):
            name, kind = futures[future]
            report, error = future.result()
            if error:
                errors.append("%s %s: %s" % (name, kind, error))
            reports[(name, kind)] = report

    counted = collections.Counter()
    kit_counted = collections.Counter()
    places = collections.defaultdict(list)
    lines = []
    for name in sorted(windows):
        inner = windows[name]
        if reports.get((name, "layout")) is None or reports.get((name, "kit")) is None:
            lines.append("TILE %-3s %s  not judged" % (name, inner))
            continue
        try:
            mine = markers(reports[(name, "layout")])
            theirs = markers(reports[(name, "kit")])
        except ValueError as error:
            errors.append("%s: %s" % (name, error))
            continue
        own = collections.Counter()
        kits = collections.Counter()
        for (rule, shape), box in mine.items():
            if not (inner.overlaps(box) or inner.touches(box)):
                continue
            if (rule, shape) in theirs:
                kits[rule] += 1
            else:
                own[rule] += 1
                places[rule].append(box)
        counted.update(own)
        kit_counted.update(kits)
        lines.append("TILE %-3s %s  counted %d  kit's own %d%s"
                     % (name, inner, sum(own.values()), sum(kits.values()),
                        "  " + ", ".join("%s %d" % kv for kv in sorted(own.items())) if own else ""))

    for line in lines:
        print(line)
    for rule in sorted(kit_counted):
        print("KIT  %-14s %6d  (in the kit's cells alone too; not counted)" % (rule, kit_counted[rule]))
    for rule in sorted(counted):
        boxes = sorted(places[rule], key=lambda b: (b.left, b.bottom))
        print("RULE %-14s %6d  at %s" % (rule, counted[rule],
                                          "; ".join("(%.3f, %.3f)" % (b.left, b.bottom) for b in boxes[:4])
                                          + ("; ..." if len(boxes) > 4 else "")))
    for error in errors:
        print("ERROR %s" % error)
    total = sum(counted.values())
    print("TOTAL %d markers counted in %d tiles, %d of the kit's own; %d tiles not judged; %.0f s"
          % (total, len(windows), sum(kit_counted.values()), len(errors), time.time() - start))

    if errors:
        print("PAD RING DRC ERROR")
        return 2
    if args.expect_rule:
        if args.expect_rule in counted:
            print("PAD RING DRC FAILS AS EXPECTED on %s" % args.expect_rule)
            return 0
        print("PAD RING DRC DID NOT FIND %s" % args.expect_rule)
        return 1
    print("PAD RING DRC %s" % ("PASS" if total == 0 else "FAIL"))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
