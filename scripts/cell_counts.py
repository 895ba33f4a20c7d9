#!/usr/bin/env python3
"""Cell counts of a synthesized dcr_bank netlist."""
import re
import sys
from collections import Counter

# Cells that the kit update bans, counted at every synthesis
BANNED = ["sg13g2_mux4_1", "sg13g2_nor4_1", "sg13g2_nor4_2",
          "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1"]

instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", re.M)
with open(sys.argv[1]) as netlist:
    counts = Counter(instance.findall(netlist.read()))
if not counts:
    sys.exit(f"{sys.argv[1]}: no kit cells found")


def total(test):
    return sum(number for name, number in counts.items() if test(name))


macros = total(lambda name: name.startswith("RM_IHPSG13"))
flops = total(lambda name: re.match(r"sg13g2_s?df", name) is not None)
ties = total(lambda name: name.startswith("sg13g2_tie"))
buffers = total(lambda name: re.match(r"sg13g2_buf_", name) is not None)
gates = total(lambda name: name.startswith("sg13g2_slgcp") or name.startswith("sg13g2_lgcp"))
cells = sum(counts.values()) - macros
logic = cells - flops - ties - buffers - gates

rows = [
    ("standard cells", cells),
    ("logic cells (no flops, ties, buffers, clock gates)", logic),
    ("flops", flops),
    ("ties", ties),
    ("buffers", buffers),
    ("clock gates", gates),
    ("SRAM macros", macros),
]
rows += [(name, counts.get(name, 0)) for name in BANNED]
for label, number in rows:
    print(f"{label:52s} {number:8d}")
