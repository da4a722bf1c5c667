#!/usr/bin/env python3
"""Scripted variants of a synthesized netlist, for routing trials.

    netlist_variant.py swap IN OUT [PORT_A PORT_B]   swap the drivers of two output ports (default scan_out[2], scan_out[3])
    netlist_variant.py shuffle IN OUT [SEED]          put the cell instances in a random order (default seed 1)

Both keep the netlist's function. The first is the difference between two
syntheses of release 1.2's partition, whose buffers of the constant scan_out
bits came in either order, and the second changes the order in which every
later stage meets the cells.
"""

import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^  \S+ \S.* \($")


def swap(lines: list[str], port_a: str, port_b: str) -> list[str]:
    """Exchange the output connections .Y(\\A ) and .Y(\\B ) of the two drivers."""
    pin_a, pin_b = f".Y(\\{port_a} )", f".Y(\\{port_b} )"
    found = {pin_a: 0, pin_b: 0}
    out = []
    for line in lines:
        stripped = line.strip()
        if stripped in found:
            found[stripped] += 1
            line = line.replace(stripped, pin_b if stripped == pin_a else pin_a)
        out.append(line)
    if found[pin_a] != 1 or found[pin_b] != 1:
        raise SystemExit(f"netlist_variant: expected one driver of each port, found {found}")
    return out


def shuffle(lines: list[str], seed: int) -> list[str]:
    """Reorder the instance blocks between the declarations and endmodule."""
    first = next(i for i, line in enumerate(lines) if INSTANCE.match(line))
    last = max(i for i, line in enumerate(lines) if line.startswith("endmodule"))
    blocks, block = [], []
    for line in lines[first:last]:
        if not block and not INSTANCE.match(line):
            raise SystemExit(f"netlist_variant: unexpected line between instances: {line.rstrip()}")
        block.append(line)
        if line.rstrip() == "  );":
            blocks.append(block)
            block = []
    if block:
        raise SystemExit("netlist_variant: unterminated instance at the end of the module")
    order = list(range(len(blocks)))
    random.Random(seed).shuffle(order)
    print(f"netlist_variant: {len(blocks)} instances reordered with seed {seed}")
    return lines[:first] + [line for index in order for line in blocks[index]] + lines[last:]


def main(argv: list[str]) -> int:
    if len(argv) < 4 or argv[1] not in ("swap", "shuffle"):
        print(__doc__)
        return 2
    lines = Path(argv[2]).read_text().splitlines(keepends=True)
    if argv[1] == "swap":
        ports = argv[4:6] if len(argv) >= 6 else ["scan_out[2]", "scan_out[3]"]
        out = swap(lines, *ports)
    else:
        out = shuffle(lines, int(argv[4]) if len(argv) >= 5 else 1)
    if out == lines:
        raise SystemExit("netlist_variant: the variant equals its input")
    Path(argv[3]).write_text("".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
