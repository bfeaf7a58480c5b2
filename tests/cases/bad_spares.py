#!/usr/bin/env python3
# ============================================================================
# bad_spares.py : placed DEF with misplaced and miswired spare cells
# ============================================================================

import os
import re
import sys


def move_pin(text, instance, pin, net):
    token = f" ( {instance} {pin} )"
    if text.count(token) != 1:
        sys.exit(f"bad_spares.py: {instance}/{pin} is not on exactly one net")
    text = text.replace(token, "")
    if net is None:
        return text
    text, found = re.subn(rf"(\n    - {re.escape(net)} )", lambda m: m.group(1) + token[1:] + " ",
                          text, count=1)
    if found != 1:
        sys.exit(f"bad_spares.py: no net {net}")
    return text


def net_of(text, instance, pin):
    match = re.search(rf"\n    - (\S+) [^;]*?\( {re.escape(instance)} {pin} \)", text)
    if not match:
        sys.exit(f"bad_spares.py: {instance}/{pin} is on no net")
    return match.group(1)


# Moves a spare into the column gap, leaves a spare input open, puts a spare
# flop's SCD on a register's Q and the flop into chain 0 of the chain order
# written beside the target, moves another spare flop's CLK onto its reset
# net and takes a cell out of a cluster. The floorplan check must fail on
# each.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

text, moved = re.subn(r"(\n    - spare_channel1w_1_nand2_1_0 sg13g2_nand2_1 \+ FIXED \( )\d+",
                      r"\g<1>1440000", text)

text = move_pin(text, "spare_west_2_nor2_1_1", "B", None)

register = re.search(r"\n    - (\S+) [^;]*?\( u_regs\.\S+ Q \)", text)
if not register:
    sys.exit("bad_spares.py: no register output in the DEF")
text = move_pin(text, "spare_north_1_sdfrbpq_1_0", "SCD", register.group(1))

reset = net_of(text, "spare_south_2_sdfrbpq_1_1", "RESET_B")
text = move_pin(text, "spare_south_2_sdfrbpq_1_1", "CLK", reset)

text, removed = re.subn(r"\n    - spare_readout_3_xor2_1_0 [^;]*;", "", text)
text = move_pin(text, "spare_readout_3_xor2_1_0", "A", None)
text = move_pin(text, "spare_readout_3_xor2_1_0", "B", None)
text = re.sub(r"\nCOMPONENTS (\d+) ;", lambda m: f"\nCOMPONENTS {int(m.group(1)) - 1} ;", text, count=1)
if moved != 1 or removed != 1:
    sys.exit("bad_spares.py: the placed DEF lacks the spare cells to edit")
open(target, "w").write(text)

order = open(os.path.join(os.path.dirname(os.path.abspath(source)), "scan_chains.order")).read().splitlines()
order.insert(1, "0 1 spare_north_1_sdfrbpq_1_0")
with open(os.path.join(os.path.dirname(os.path.abspath(target)), "scan_chains.order"), "w") as listing:
    listing.write("\n".join(order) + "\n")
