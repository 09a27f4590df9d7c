#!/usr/bin/env python3
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"(SDFH\w+ (spare_\w+) \([^;]*?\.SE\()([^)]*)\)", text)
if match is None:
    sys.exit(f"{source}: no spare scan flip-flop")
text = text[:match.start(3)] + "scan_en" + text[match.end(3):]
open(copy, "w").write(text)
print(f"scan enable of {match.group(2)} moved from {match.group(3)} to scan_en")
