#!/usr/bin/env python3
"""Copy of a netlist with every LVT and RVT cell turned SLVT"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist, open(target, "w") as out:
    for line in netlist:
        out.write(re.sub(r"_ASAP7_75t_(L|R)\b", "_ASAP7_75t_SL", line))
