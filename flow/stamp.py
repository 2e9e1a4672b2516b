#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of a stage's inputs changes.

Make compares the stamp's date with the stage's results, so a stage is run again
only after an input's content or a setting has changed, not after a touch or a
fresh checkout.
"""

import argparse
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("inputs", nargs="*")
parser.add_argument("--value", action="append", default=[], help="a setting that the stage reads")
args = parser.parse_args()

digest = hashlib.sha256()
for name in args.inputs:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: input {name} is missing")
    digest.update(name.encode() + b"\0")
    digest.update(hashlib.sha256(path.read_bytes()).digest())
for value in args.value:
    digest.update(b"value\0" + value.encode() + b"\0")

stamp = pathlib.Path(args.stamp)
text = digest.hexdigest() + "\n"
if not stamp.is_file() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")
