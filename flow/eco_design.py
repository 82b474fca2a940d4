#!/usr/bin/env python3
# Design description of a patched copy

"""Write the design description of a patched copy of the sources, with its paths taken from the copy where
the copy holds the file and from the project root otherwise (documents, flow settings)."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder of the patched copy, relative to the project root")
    parser.add_argument("out")
    parser.add_argument("--design", default="design.json", help="description in the copy, relative to the copy")
    args = parser.parse_args()

    def place(path):
        copied = os.path.join(args.source, path)
        return copied if os.path.exists(copied) else path

    with open(os.path.join(args.source, args.design)) as handle:
        design = json.load(handle)
    design["files"] = [place(path) for path in design["files"]]
    design["inc"] = [place(path) for path in design["inc"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [place(path) for path in design["bench"][key]]
    design["model"] = place(design["model"])
    design["spec"] = place(design["spec"])
    design["flow"]["sdc"] = [place(path) for path in design["flow"]["sdc"]]
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"files of the patched design missing: {missing}")
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"Wrote {args.out}: {len(design['files'])} design and {len(design['bench']['files'])} bench files")


if __name__ == "__main__":
    main()
