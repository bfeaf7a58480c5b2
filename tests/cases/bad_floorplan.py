#!/usr/bin/env python3
# ============================================================================
# bad_floorplan.py : placed DEF with a flipped macro and plain flop
# ============================================================================

import re
import sys

# Turns engine 0's macro upright, so its pins face the back gap, and gives
# one scan flop back its plain master. The floorplan check must fail on both.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

text, flipped = re.subn(r"(- g_hist\\\[0\\\]\.u_hist\.u_sram\.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist"
                        r"(?:[^;]*?)\+ FIXED \( -?\d+ -?\d+ \) )FS", r"\1N", text, count=1)
text, plain = re.subn(r"(- \S+ )sg13g2_sdfrbpq_1 ", r"\1sg13g2_dfrbpq_1 ", text, count=1)
if flipped != 1 or plain != 1:
    sys.exit("bad_floorplan.py: the placed DEF lacks the objects to edit")

open(target, "w").write(text)
