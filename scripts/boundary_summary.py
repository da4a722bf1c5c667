#!/usr/bin/env python3
"""Summary of boundary_compare.txt tables: the range of flat less view-based
slack for each check and direction, and how many endpoints lie within 10 ps.

usage: scripts/boundary_summary.py TABLE [TABLE ...]
Fails when a table cannot be read or holds no endpoint rows.
"""
import re
import sys

ROW = re.compile(r'^(setup|hold)\s+(hub to partition|partition to hub)\s+(\S+)'
                 r'\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)')


def summarize(path):
    groups = {}
    with open(path) as table:
        for line in table:
            match = ROW.match(line)
            if match:
                groups.setdefault((match[1], match[2]), []).append(float(match[6]))
    if not groups:
        raise SystemExit(f'boundary_summary: no endpoint rows in {path}')
    print(path)
    for (check, direction), diffs in groups.items():
        within = sum(abs(diff) <= 10.0 for diff in diffs)
        print(f'  {check:<5} {direction:<17} n={len(diffs)} diff {min(diffs):6.1f}..{max(diffs):6.1f}'
              f' within10 {within}/{len(diffs)}')


if __name__ == '__main__':
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for table_path in sys.argv[1:]:
        summarize(table_path)
