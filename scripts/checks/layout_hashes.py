#!/usr/bin/env python3
"""Compare layouts with the SHA-256 digests of a release (sha256sum's format)."""

import argparse
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("digests", type=pathlib.Path)
parser.add_argument("--only", help="check only the lines that name this level")
arguments = parser.parse_args()

failed = 0
checked = 0
for line in arguments.digests.read_text().splitlines():
    if not line.strip():
        continue
    digest, path = line.split(maxsplit=1)
    path = path.lstrip("*")
    if arguments.only and arguments.only not in path:
        continue
    checked += 1
    if not pathlib.Path(path).is_file():
        print(f"FAIL release layout {path}: missing")
        failed += 1
        continue
    found = hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
    if found == digest:
        print(f"PASS release layout {path}: {digest[:12]}")
    else:
        print(f"FAIL release layout {path}: {found[:12]}, the release has {digest[:12]}")
        failed += 1
if checked == 0:
    print(f"FAIL release layout: no line of {arguments.digests} names {arguments.only}")
    sys.exit(1)
sys.exit(1 if failed else 0)
