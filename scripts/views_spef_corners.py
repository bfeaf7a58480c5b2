#!/usr/bin/env python3
# ============================================================================
# views_spef_corners.py : corner parasitics from the nominal extraction
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def scale(text, factor):
    lines = text.split("\n")
    section = None
    scaled = 0
    for index, line in enumerate(lines):
        if not line.startswith("*") and section == "CAP" and line:
            fields = line.split()
            if not NUMBER.match(fields[-1]):
                sys.exit(f"line {index + 1}: no capacitance at the end of {line!r}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            lines[index] = " ".join(fields)
            scaled += 1
            continue
        keyword = line.split(" ", 1)[0]
        if keyword == "*D_NET":
            fields = line.split()
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            lines[index] = " ".join(fields)
        elif keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUC"):
            section = keyword[1:]
        elif keyword == "*C_UNIT" and line.split()[1:] != ["1", "PF"]:
            sys.exit(f"line {index + 1}: expected *C_UNIT 1 PF, found {line!r}")
    return "\n".join(lines), scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal", help="SPEF of the typical extraction")
    parser.add_argument("corners", nargs="+", metavar="FILE=FACTOR",
                        help="output SPEF and its capacitance factor")
    args = parser.parse_args()

    text = Path(args.nominal).read_text()
    if "*C_UNIT" not in text[:2000]:
        sys.exit(f"{args.nominal}: no SPEF header")
    for corner in args.corners:
        path, factor = corner.rsplit("=", 1)
        result, scaled = scale(text, float(factor))
        if scaled == 0:
            sys.exit(f"{args.nominal}: no capacitance found")
        Path(path).write_text(result)
        print(f"{path}: {scaled} capacitances times {factor}")


if __name__ == "__main__":
    main()
