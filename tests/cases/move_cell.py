#!/usr/bin/env python3
import re
import sys

source, copy, shift = sys.argv[1], sys.argv[2], int(sys.argv[3])
moved = None
with open(source) as given, open(copy, "w") as written:
    in_components = False
    for line in given:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and moved is None:
            match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", line)
            if match:
                x = int(match.group(1)) + shift
                line = line[:match.start()] + f"+ PLACED ( {x} {match.group(2)} )" + line[match.end():]
                moved = line.split()[1]
        written.write(line)
if moved is None:
    sys.exit(f"{source}: no placed cell to move")
print(f"moved {moved} by {shift} units")
