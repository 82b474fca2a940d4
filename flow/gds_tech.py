#!/usr/bin/env python3
"""KLayout technology file for the GDS merge, with every LEF named by its full path."""

import re
import sys

platform_lyt, output, *lefs = sys.argv[1:]
text = open(platform_lyt).read()
# The platform's file names one LEF relative to the DEF's folder, which fails for a DEF streamed from
# elsewhere without more than a warning, so every LEF is named in full.
entries = "".join(f"<lef-files>{lef}</lef-files>" for lef in lefs)
text, count = re.subn(r"<lef-files>[^<]*</lef-files>", lambda match: entries if entries else "", text, count=1)
if count != 1:
    sys.exit(f"{platform_lyt}: no lef-files entry to replace")
open(output, "w").write(text)
print(f"{output}: {len(lefs)} LEF files")
