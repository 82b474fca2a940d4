#!/usr/bin/env python3
# Liberty view with faster output arcs, for the check's own test

import re
import sys

CUT_PS = 100.0
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
TABLE = re.compile(r"(cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\);", re.S)


def cut(match):
    numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) - CUT_PS:g}", match.group(2))
    return match.group(0).replace(match.group(2), numbers)


text, count = TABLE.subn(cut, text)
if count == 0:
    sys.exit(f"faster: no cell_rise or cell_fall table in {source}")
open(target, "w").write(text)
print(f"faster: cut {count} delay tables of {source} by {CUT_PS:g} ps into {target}")
