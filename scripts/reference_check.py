#!/usr/bin/env python3
"""Compare the ECO sessions' port-budget reference registers with sign-off's.

    reference_check.py LEVEL SIGNOFF_DIR [BUILD]

The ECO's sessions of one corner read the routed parasitics before the
constraints, as sign-off does, and name the register that the port budgets
count from (build/LEVEL/5_eco_ss_choose.log, 5_eco_ff_choose.log). Sign-off
writes the constraints it timed with (SIGNOFF_DIR/timing/func/CORNER/effective.sdc).
Each clock's register must be the same at SS and at FF. A clock or corner
that either side lacks fails the check.
"""

import re
import sys
from pathlib import Path

FLOW_LINE = re.compile(r"^hold: reference register of (\S+) at (ss|ff): (\S+)$")
SDC_LINE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]")


def flow_registers(build: Path, level: str, corner: str) -> dict[str, str]:
    found = {}
    path = build / level / f"5_eco_{corner}_choose.log"
    for line in path.read_text().splitlines():
        match = FLOW_LINE.match(line)
        if match and match.group(2) == corner:
            found[match.group(1)] = match.group(3)
    return found


def signoff_registers(signoff: Path, corner: str) -> dict[str, set[str]]:
    found: dict[str, set[str]] = {}
    path = signoff / "timing" / "func" / corner.upper() / "effective.sdc"
    for line in path.read_text().splitlines():
        if not line.startswith("set_input_delay"):
            continue
        match = SDC_LINE.search(line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
    return found


def main(argv: list[str]) -> int:
    if len(argv) not in (3, 4):
        print(__doc__)
        return 2
    level, signoff = argv[1], Path(argv[2])
    build = Path(argv[3]) if len(argv) == 4 else Path("build")
    failed = 0
    for corner in ("ss", "ff"):
        try:
            flow = flow_registers(build, level, corner)
            theirs = signoff_registers(signoff, corner)
        except OSError as error:
            print(f"reference_check: FAIL {corner}: {error}")
            failed += 1
            continue
        if not flow or not theirs:
            print(f"reference_check: FAIL {corner}: no reference register found (flow {len(flow)}, sign-off {len(theirs)})")
            failed += 1
            continue
        for clock in sorted(set(flow) | set(theirs)):
            ours = flow.get(clock, "none")
            signed = sorted(theirs.get(clock, {"none"}))
            same = len(signed) == 1 and signed[0] == ours
            print(f"reference_check: {'same' if same else 'FAIL'} {level} {clock} at {corner}: ECO {ours}, sign-off {' '.join(signed)}")
            failed += not same
    if failed:
        print(f"reference_check: FAIL {failed} differences")
        return 1
    print("reference_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
