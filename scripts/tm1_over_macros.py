#!/usr/bin/env python3
# ============================================================================
# tm1_over_macros.py : vertical TopMetal1 wire over the SRAM macros, by net
# ============================================================================
"""Measures, from a routed DEF, how much vertical TopMetal1 wire each signal
net runs over the SRAM macros, where TopMetal1 is the only vertical layer,
and splits the nets into those that synthesis named and those that the
layout's repairs created (``net`` followed by a number). It answers a
question of the record "Runs 72 to 74: spare cells, the data-net slew limit
and the full rule deck", section 7: whose wires take TopMetal1's tracks over
the macros.

    python3 scripts/tm1_over_macros.py DEF [--nets OUT.tsv] [--macros]

With --macros it also prints, for each macro, the vertical TopMetal1 wire
over it divided by its height (the tracks in use across it, on average)
and the nets whose TopMetal1 crosses it from edge to edge.

It stops with exit 1 when the DEF has no units, no macro or no NETS
section, or when a routed TopMetal1 point cannot be read.
"""

import argparse
import re
import sys

MACRO = 'RM_IHPSG13_2P_256x32_c2_bm_bist'
MACRO_SIZE_UM = (702.83, 136.97)   # the macro's LEF size, placed N or FN


def fail(message):
    print(f'tm1_over_macros: {message}', file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('--nets', help='per-net table to write (name, um)')
    parser.add_argument('--macros', action='store_true',
                        help='print the wire over each macro and the nets crossing it')
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        fail('no UNITS DISTANCE MICRONS line')
    dbu = int(units.group(1))
    if '\nCOMPONENTS' not in text or '\nNETS' not in text:
        fail('no COMPONENTS or NETS section')

    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    macros = []
    names = []
    pattern = (r'- (\S+) ' + MACRO +
               r' \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|FN|S|FS)\b')
    for match in re.finditer(pattern, components):
        x, y = int(match.group(2)), int(match.group(3))
        macros.append((x, y, x + round(MACRO_SIZE_UM[0] * dbu),
                       y + round(MACRO_SIZE_UM[1] * dbu)))
        names.append(match.group(1))
    if not macros:
        fail(f'no placed {MACRO} in COMPONENTS')

    nets = text[text.index('\nNETS'):text.index('END NETS')]
    point = re.compile(r'\( (\S+) (\S+)(?: \S+)? \)')
    over = {}
    per_macro = [0.0] * len(macros)
    spans = [dict() for _ in macros]   # net -> covered y intervals
    for statement in nets.split(';'):
        name = re.search(r'^\s*- (\S+)', statement)
        if not name:
            continue
        for segment in re.split(r'\+ ROUTED|\n\s+NEW', statement):
            segment = segment.strip()
            if not segment.startswith('TopMetal1 '):
                continue
            last = None
            for xs, ys in point.findall(segment):
                try:
                    x = last[0] if xs == '*' else int(xs)
                    y = last[1] if ys == '*' else int(ys)
                except (TypeError, ValueError):
                    fail(f'unreadable point ( {xs} {ys} ) on net {name.group(1)}')
                if last is not None and x == last[0] and y != last[1]:
                    y0, y1 = sorted((last[1], y))
                    for index, (mx0, my0, mx1, my1) in enumerate(macros):
                        if mx0 <= x <= mx1:
                            length = min(y1, my1) - max(y0, my0)
                            if length > 0:
                                over[name.group(1)] = over.get(name.group(1), 0.0) + length / dbu
                                per_macro[index] += length / dbu
                                spans[index].setdefault(name.group(1), []).append(
                                    (max(y0, my0), min(y1, my1)))
                last = (x, y)

    repair = {n: v for n, v in over.items() if re.fullmatch(r'net\d+', n)}
    named = {n: v for n, v in over.items() if n not in repair}
    print(f'TM1 layout {args.def_file}')
    print(f'TM1 macros {len(macros)}')
    print(f'TM1 nets over macros {len(over)}, {sum(over.values()):.0f} um of vertical TopMetal1')
    print(f'TM1 nets made by repairs {len(repair)}, {sum(repair.values()):.0f} um')
    print(f'TM1 nets named by synthesis {len(named)}, {sum(named.values()):.0f} um')
    if args.macros:
        for index, (mx0, my0, mx1, my1) in sorted(enumerate(macros),
                                                  key=lambda item: (item[1][0], item[1][1])):
            height = (my1 - my0) / dbu
            crossing = 0
            for intervals in spans[index].values():
                covered = 0
                reach = my0
                for low, high in sorted(intervals):
                    if high > reach:
                        covered += high - max(low, reach)
                        reach = high
                if covered >= 0.95 * (my1 - my0):
                    crossing += 1
            print(f'TM1 macro {names[index]} at ({mx0 / dbu:.1f}, {my0 / dbu:.1f}): '
                  f'{per_macro[index] / height:.1f} tracks in use on average, '
                  f'{crossing} nets from edge to edge')
    if args.nets:
        with open(args.nets, 'w') as out:
            for net, length in sorted(over.items(), key=lambda item: -item[1]):
                out.write(f'{net}\t{length:.1f}\n')


if __name__ == '__main__':
    main()
