#!/usr/bin/env python3
"""Checksums of a release's base layouts, views and netlists.

    base_sums.py write BUILD FILE...  > SUMS   print the checksums of FILEs under BUILD
    base_sums.py check BUILD SUMS              compare BUILD with SUMS, exit 1 on any difference

A metal-only release starts from the databases of an earlier release. make
builds them again from that release's own tree and checks them with this
script before any change is applied, so that a change never meets a base
that drifted from the release it was written for.

Two kinds of file carry the time of their writing, and are hashed without it:
a SPEF's *DATE line, and the modification and access times of a GDS's
BGNLIB and BGNSTR records (12 two-byte fields after each record header).
Every other file is hashed byte for byte. A file that is missing, unreadable
or not a well-formed GDS fails the check.
"""

import hashlib
import struct
import sys
from pathlib import Path

GDS_BGNLIB = 0x0102
GDS_BGNSTR = 0x0502


def gds_digest(data: bytes) -> str:
    """Hash a GDS stream with the time stamps of its BGNLIB and BGNSTR records zeroed."""
    out = bytearray(data)
    offset = 0
    records = 0
    while offset < len(out):
        if offset + 4 > len(out):
            raise ValueError(f"truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", out[offset:offset + 4])
        if length < 4 or offset + length > len(out):
            raise ValueError(f"bad record length {length} at byte {offset}")
        if kind in (GDS_BGNLIB, GDS_BGNSTR):
            if length != 28:
                raise ValueError(f"time record of length {length} at byte {offset}")
            out[offset + 4:offset + 28] = bytes(24)
        records += 1
        offset += length
        if kind == 0x0400:  # ENDLIB; the rest is padding
            break
    if records == 0:
        raise ValueError("no records")
    return hashlib.sha256(bytes(out[:offset])).hexdigest()


def spef_digest(data: bytes) -> str:
    """Hash a SPEF with its *DATE line left out."""
    digest = hashlib.sha256()
    for line in data.splitlines(keepends=True):
        if line.startswith(b"*DATE "):
            continue
        digest.update(line)
    return digest.hexdigest()


def digest(path: Path) -> str:
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_digest(data)
    if path.suffix == ".spef":
        return spef_digest(data)
    return hashlib.sha256(data).hexdigest()


def write(build: Path, names: list[str]) -> int:
    print("# Checksums of a release's base, one file a line: sha256 and the path under the base's build folder.")
    print("# Written by scripts/base_sums.py write; SPEF without its *DATE line, GDS without its record time stamps.")
    for name in names:
        print(f"{digest(build / name)}  {name}")
    return 0


def check(build: Path, sums: Path) -> int:
    entries = []
    for number, line in enumerate(sums.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split("  ", 1)
        if len(parts) != 2 or len(parts[0]) != 64:
            print(f"base_sums: {sums}:{number}: unreadable line: {line}")
            return 1
        entries.append((parts[0], parts[1]))
    if not entries:
        print(f"base_sums: {sums} lists no files")
        return 1
    differ = 0
    for expected, name in entries:
        path = build / name
        try:
            found = digest(path)
        except (OSError, ValueError) as error:
            print(f"base_sums: FAIL {name}: {error}")
            differ += 1
            continue
        if found != expected:
            print(f"base_sums: FAIL {name}: {found[:16]} where the release has {expected[:16]}")
            differ += 1
        else:
            print(f"base_sums: same {name}")
    if differ:
        print(f"base_sums: FAIL {differ} of {len(entries)} files differ from {sums}")
        return 1
    print(f"base_sums: PASS all {len(entries)} files match {sums}")
    return 0


def main(argv: list[str]) -> int:
    if len(argv) >= 3 and argv[1] == "write":
        return write(Path(argv[2]), argv[3:])
    if len(argv) == 4 and argv[1] == "check":
        return check(Path(argv[2]), Path(argv[3]))
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
