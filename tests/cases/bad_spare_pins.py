#!/usr/bin/env python3
# ============================================================================
# bad_spare_pins.py : placed DEF with misused spare tie and clock pins
# ============================================================================

import re
import sys


def move_pin(text, instance, pin, net):
    token = f" ( {instance} {pin} )"
    if text.count(token) != 1:
        sys.exit(f"bad_spare_pins.py: {instance}/{pin} is not on exactly one net")
    text = text.replace(token, "")
    if net is None:
        return text
    text, found = re.subn(rf"(\n    - {re.escape(net)} )", lambda m: m.group(1) + token[1:] + " ",
                          text, count=1)
    if found != 1:
        sys.exit(f"bad_spare_pins.py: no net {net}")
    return text


# Ties a real flop's D to a spare tie-low, takes a spare flop's D off its
# tie-low and another spare flop's CLK off the clock. The placed-layout gate
# must fail on all three.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.search(r"\n    - (u_regs\.\S+) sg13g2_sdfrbpq_\d+ ", text)
if not flop:
    sys.exit("bad_spare_pins.py: no register flop in the DEF")
text = move_pin(text, flop.group(1), "D", "spare_west_1_low_4")
text = move_pin(text, "spare_east_1_sdfrbpq_1_1", "D", None)
text = move_pin(text, "spare_north_2_sdfrbpq_1_0", "CLK", None)

open(target, "w").write(text)
print(f"{flop.group(1)}/D tied low, spare_east_1_sdfrbpq_1_1/D and spare_north_2_sdfrbpq_1_0/CLK open")
