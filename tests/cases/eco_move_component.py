#!/usr/bin/env python3
# Moved component

import re
import sys

# Copy a DEF with the first placed component moved one site to the east
source, target = sys.argv[1], sys.argv[2]
moved = False
with open(source) as inputs, open(target, "w") as outputs:
    for line in inputs:
        if not moved:
            match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", line)
            if match:
                line = line.replace(match.group(0), f"+ PLACED ( {int(match.group(1)) + 54} {match.group(2)} )")
                moved = True
        outputs.write(line)
if not moved:
    sys.exit("eco_move_component: no placed component found")
print(f"eco_move_component: wrote {target} with one component moved")
