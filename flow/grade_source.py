#!/usr/bin/env python3
"""Point the design file of the grade's source copy at the copy's own files,
clocks, constraints and block settings."""
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source", type=Path)
parser.add_argument("--period", nargs="+", default=[], help="clock=ns")
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args()

design_file = args.source / "design.json"
design = json.loads(design_file.read_text())


def moved(path):
    return str(args.source / path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

periods = dict(item.split("=") for item in args.period)
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = clock["target_ns"] = float(periods.pop(clock["port"]))
if periods:
    raise SystemExit(f"no such clock in the design file: {', '.join(periods)}")

design["flow"]["config"] = args.config
design["flow"]["sdc"] = args.sdc
design_file.write_text(json.dumps(design, indent=2) + "\n")
