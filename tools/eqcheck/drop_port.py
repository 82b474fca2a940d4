#!/usr/bin/env python3
"""Copy a gate netlist with one output port of its top module made an inner wire.

eqcheck compares the scan outputs of the stitched netlist with nothing: the RTL holds them low
until the chains are stitched in the layout, so they come off both the reference and this copy.
"""

import re
import sys

source, target, top, port = sys.argv[1:5]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {top} in {source}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"no port {port} on {top}")
kept = ",\n    ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
if count != 1:
    sys.exit(f"no output declaration of {port}")
open(target, "w").write(text)
