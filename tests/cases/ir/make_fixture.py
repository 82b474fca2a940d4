#!/usr/bin/env python3
# IR fixtures: two levels whose drops add to over the limit, and two whose power is not over a window

import json
import math
from pathlib import Path

HERE = Path(__file__).resolve().parent
SUPPLY = 0.7

WINDOW_NOTE = "activity is counted from 390.1 to 3490.1 ns of the run's 10720.2"
CASES = (("", "tracker_part", 0.9, 0.5, [WINDOW_NOTE]), ("", "tracker_top", 1.7, 0.9, [WINDOW_NOTE]),
         ("whole_run", "tracker_part", 0.5, 0.5, []), ("whole_run", "tracker_top", 1.0, 1.0, []))

for case, level, vdd, vss, power_notes in CASES:
    folder = HERE / case / level
    (folder / "ir").mkdir(parents=True, exist_ok=True)

    # Write the sign-off report's ir check
    items = [{"name": f"drop/{net}", "status": "pass",
              "text": f"{value} % (at most 1.6), {value * SUPPLY * 10:.3g} mV at _{index + 1}_ ({10 * (index + 1)}, {10 * (index + 1)})"}
             for index, (net, value) in enumerate((("VDD", vdd), ("VSS", vss)))]
    report = {"version": "1.6d", "name": level, "top": level, "verdict": "FAIL", "release": False, "not_run": [],
              "figures": {"ir_drop_pct": max(vdd, vss)},
              "checks": {"power": {"status": "pass", "seconds": 1.0, "items": [], "figures": {}, "notes": power_notes},
                         "ir": {"status": "pass", "seconds": 1.0, "items": items,
                                "figures": {"ir_drop_pct": {"value": max(vdd, vss)}}, "notes": []}}}
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")

    # Write a small voltage map for each rail, worst in the middle
    for net, value in (("VDD", vdd), ("VSS", vss)):
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        worst = value / 100 * SUPPLY
        for index in range(96):
            column, row = divmod(index, 8)
            drop = worst * math.exp(-((column - 6) ** 2 + (row - 4) ** 2) / 20)
            volts = SUPPLY - drop if net == "VDD" else drop
            rows.append(f"_{index}_,{net},M1,{column * 2.0:.4f},{row * 1.5:.4f},{volts:.6f}")
        (folder / "ir" / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")
