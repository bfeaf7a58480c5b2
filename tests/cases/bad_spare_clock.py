#!/usr/bin/env python3
# ============================================================================
# bad_spare_clock.py : routed DEF with a spare flop on the SPI tree
# ============================================================================

import re
import sys

# Moves one spare flop's CLK from its clk leaf to a leaf of the spi_sclk
# tree. The clock report must find that flop among no sinks of clk.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = "spare_readout_2_sdfrbpq_1_0"
token = f" ( {flop} CLK )"
leaf = re.search(r"\n    - (\S+) [^;]*?\( clkbuf_leaf_\d+_clock_spi Y \)", text)
if text.count(token) != 1 or not leaf:
    sys.exit("bad_spare_clock.py: the routed DEF lacks the spare flop or an SPI leaf")
text = text.replace(token, "")
text = re.sub(rf"(\n    - {re.escape(leaf.group(1))} )", lambda m: m.group(1) + token[1:] + " ",
              text, count=1)

open(target, "w").write(text)
print(f"{flop}/CLK moved to {leaf.group(1)}")
