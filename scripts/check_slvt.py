#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from design_files import fail, physical_only, read_design, read_lef

LIMIT_PCT = 32.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="routed netlist (.v), DEF or database")
    arguments = parser.parse_args()
    masters = read_lef()
    design = read_design(arguments.design)
    counts = collections.Counter()
    for name, (master, *_rest) in design.components.items():
        cell = masters.get(master)
        if cell is None:
            fail(f"no LEF master {master} for {name}")
        if physical_only(cell) or cell.kind.startswith("BLOCK"):
            continue
        flavour = re.search(r"_ASAP7_75t_(\w+)$", master)
        counts[flavour[1] if flavour else "other"] += 1
    total = sum(counts.values())
    if not total:
        fail(f"no standard cells in {arguments.design}")
    share = 100 * counts["SL"] / total
    print(" ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items())))
    print(f"{'PASS' if share <= LIMIT_PCT else 'FAIL'} slvt_share: {share:.1f}% of {total} cells (at most {LIMIT_PCT:g}%)")
    sys.exit(0 if share <= LIMIT_PCT else 1)


if __name__ == "__main__":
    main()
