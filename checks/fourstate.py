#!/usr/bin/env python3
# Verdict of the four-state reset runs

import sys
from pathlib import Path

if len(sys.argv) < 2:
    sys.exit("FAIL fourstate: no run given")

failed = []
for log in map(Path, sys.argv[1:]):
    name = log.stem
    status_file = log.with_suffix(".status")
    if not log.is_file() or not status_file.is_file():
        failed.append(f"{name}: no log or exit status")
        print(f"FAIL {name}: no log or exit status")
        continue
    status = status_file.read_text().strip()
    lines = [line for line in log.read_text(errors="replace").splitlines()]
    verdicts = [line for line in lines if line.startswith("FOURSTATE ")]
    for line in lines:
        if line.startswith(("unknown ", "obs", "no Stokes", "ahb_hreadyout is", "gate enables")) or "samples checked" in line \
                or "clock gate enables unknown" in line:
            print(f"  {name}: {line}")
    if status == "124":
        failed.append(f"{name}: timed out")
    elif status != "0":
        failed.append(f"{name}: the simulator ended with status {status}")
    elif len(verdicts) != 1 or verdicts[0] != "FOURSTATE PASS":
        failed.append(f"{name}: {verdicts[-1] if verdicts else 'no verdict from the bench'}")
    print(f"{'PASS' if not failed or not failed[-1].startswith(name + ':') else 'FAIL'} {name}")

if failed:
    print(f"FAIL fourstate: {len(failed)} of {len(sys.argv) - 1} runs: {'; '.join(failed)}")
    sys.exit(1)
print(f"PASS fourstate: {len(sys.argv) - 1} runs, no unknown control output after reset")
