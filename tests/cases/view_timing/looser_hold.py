#!/usr/bin/env python3
# Liberty view with looser hold checks, for the check's own test

import re
import sys

CUT_PS = 30.0
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
HOLD = re.compile(r"timing_type\s*:\s*hold_rising\s*;.*?(?=timing\s*\(\s*\)|\n\s*pin\s*\(|\Z)", re.S)
TABLE = re.compile(r"(rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\);", re.S)


def cut_table(match):
    numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) - CUT_PS:g}", match.group(2))
    return match.group(0).replace(match.group(2), numbers)


tables = 0


def cut_group(match):
    global tables
    group, count = TABLE.subn(cut_table, match.group(0))
    tables += count
    return group


text, groups = HOLD.subn(cut_group, text)
if tables == 0:
    sys.exit(f"looser_hold: no hold table in {source}")
open(target, "w").write(text)
print(f"looser_hold: cut {tables} tables of {groups} hold checks of {source} by {CUT_PS:g} ps into {target}")
