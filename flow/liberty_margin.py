#!/usr/bin/env python3
# Setup guard band of a Liberty view

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Move every setup check of a Liberty view later by a margin")
parser.add_argument("liberty", help="view as the timing model wrote it")
parser.add_argument("out", help="view with the guard band")
parser.add_argument("--margin-ps", type=float, required=True, help="guard band added to every setup value")
parser.add_argument("--written-by", default="flow/liberty_margin.py", help="named in the view's header")
args = parser.parse_args()


def fail(text):
    print(f"liberty_margin: {text}", file=sys.stderr)
    sys.exit(1)


text = open(args.liberty).read()
unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if not unit:
    fail(f"{args.liberty} states no time_unit of 1ps or 1ns")
margin = args.margin_ps if unit.group(1) == "ps" else args.margin_ps / 1000.0
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
BRACE = re.compile(r"[{}]")


def shifted(match):
    value = float(match.group(0)) + margin
    return f"{value:.4f}".rstrip("0").rstrip(".")


def shift_values(group):
    # Move only the values of a constraint table, never its indices
    head, body = group.group(1), group.group(2)
    body = re.sub(r"values\s*\((.*?)\)\s*;", lambda v: "values(" + NUMBER.sub(shifted, v.group(1)) + ");",
                  body, flags=re.S)
    return head + body + "}"


def timing_groups(text):
    """Yield (start, end) of each timing() group, its closing brace included."""
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth:
            brace = BRACE.search(text, position)
            if brace is None:
                fail("a timing group has no closing brace")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.start(), position


# Move the setup checks only. Hold checks and delay arcs stay as written, since a slower view hides hold misses.
pieces, last, setups, tables = [], 0, 0, 0
for start, end in timing_groups(text):
    group = text[start:end]
    if re.search(r'timing_type\s*:\s*"?setup_(rising|falling)\b', group):
        new, count = re.subn(r"((?:rise|fall)_constraint\s*\([^)]*\)\s*\{)([^{}]*)\}", shift_values, group)
        if count == 0:
            fail(f"a setup check at offset {start} has no constraint table")
        setups += 1
        tables += count
        group = new
    pieces.append(text[last:start])
    pieces.append(group)
    last = end
pieces.append(text[last:])
if setups == 0:
    fail(f"{args.liberty} has no setup check")

header = (f"/* Setup checks carry a guard band of {args.margin_ps:g} ps against the model's table error "
          f"({args.written_by}) */\n")
body = "".join(pieces)
# Keep a generator's first line first, where the hand-off package looks for it
first, newline, rest = body.partition("\n")
if re.match(r"^\s*/\*\s*generated-by:", first):
    body = first + newline + header + rest
else:
    body = header + body
with open(args.out, "w") as stream:
    stream.write(body)
print(f"liberty_margin: {setups} setup checks, {tables} tables, moved by {args.margin_ps:g} ps into {args.out}")
