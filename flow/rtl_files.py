#!/usr/bin/env python3
"""The RTL sources in compile order: those of design.json, else the package and then rtl/*.sv."""

import json
import pathlib

design = pathlib.Path("design.json")
if design.is_file():
    files = json.loads(design.read_text())["files"]
else:
    package = pathlib.Path("rtl/pastel_pkg.sv")
    files = [str(package)] + sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv") if path != package)
print(" ".join(files))
