#!/usr/bin/env python3
# Bad partition parasitics for the flat timing check

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=("cut", "drop"), help="cut the file inside a net, or drop one port's net")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--port", default="clk_core", help="port whose net is dropped")
args = parser.parse_args()

text = Path(args.source).read_text(errors="replace")
starts = []
at = text.find("\n*D_NET ")
while at >= 0:
    starts.append(at + 1)
    at = text.find("\n*D_NET ", at + 1)
if len(starts) < 2:
    print(f"error: {args.source} holds {len(starts)} nets")
    sys.exit(1)

# Cut the middle net after its capacitors, so that it has no resistors and no *END
if args.case == "cut":
    start = starts[len(starts) // 2]
    cut = text.find("\n*RES", start)
    if cut < 0 or cut > starts[len(starts) // 2 + 1]:
        print(f"error: the middle net of {args.source} has no *RES")
        sys.exit(1)
    Path(args.target).write_text(text[:cut + 1])
    print(f"wrote {args.target}: {args.source} cut before the resistors of its net {len(starts) // 2 + 1} of {len(starts)}")

# Drop the net of one port
else:
    ends = starts[1:] + [len(text)]
    found = [(start, end) for start, end in zip(starts, ends) if f"\n*P {args.port} " in text[start:end]]
    if len(found) != 1:
        print(f"error: {len(found)} nets of {args.source} reach port {args.port}")
        sys.exit(1)
    start, end = found[0]
    Path(args.target).write_text(text[:start] + text[end:])
    print(f"wrote {args.target}: {args.source} without the net of port {args.port}")
