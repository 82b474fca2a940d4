#!/usr/bin/env python3
# Memory timing view without power tables

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# Drop every internal_power group, since the memories' power for power and drop analysis is the
# specification's estimate (power.macro_mw in the sign-off configurations), not the view's tables.
kept = []
position = 0
removed = 0
for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    kept.append(text[position:match.start()])
    position = end + 1
    removed += 1
kept.append(text[position:])
if removed == 0:
    sys.exit(f"no internal_power group in {source}")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(kept))
print(f"wrote {target}: {removed} internal_power groups removed from {source.name}")
