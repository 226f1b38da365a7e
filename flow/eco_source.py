#!/usr/bin/env python3
"""Point the design file of a patched source copy at the copy's own files."""
import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
design_file = source / "design.json"
design = json.loads(design_file.read_text())


def moved(path):
    return str(source / path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design_file.write_text(json.dumps(design, indent=2) + "\n")
