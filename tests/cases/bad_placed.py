#!/usr/bin/env python3
# ============================================================================
# bad_placed.py : placed DEF with overlapping macros and an open supply
# ============================================================================

import re
import sys

# Moves engine 1's macro onto engine 0's and takes the SRAM array supply
# (VDDARRAY!) off the VDD net. The placed-layout gate must fail on both.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

place = re.search(r"- g_hist\\\[0\\\]\.u_hist\.u_sram\.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist"
                  r" \+ FIXED \( (-?\d+) (-?\d+) \)", text)
if not place:
    sys.exit("bad_placed.py: engine 0's macro is not in the DEF")
text, moved = re.subn(r"(- g_hist\\\[1\\\]\.u_hist\.u_sram\.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist"
                      r" \+ FIXED \( )-?\d+ -?\d+( \))",
                      rf"\g<1>{place.group(1)} {place.group(2)}\2", text, count=1)
text, opened = re.subn(r" \( \* VDDARRAY! \)", "", text, count=1)
if moved != 1 or opened != 1:
    sys.exit("bad_placed.py: the placed DEF lacks the objects to edit")

open(target, "w").write(text)
