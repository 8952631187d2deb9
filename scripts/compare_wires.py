#!/usr/bin/env python3
"""Compare the routing of two DEFs of one design, before and after an ECO.

Every net must keep its routed wires, every special net its shapes, and every
component its name, place and orientation. A component may change its master
only to a twin of another threshold flavour (same cell, other _ASAP7_75t_
suffix). Prints the counts and fails on any other difference, naming it.
"""
import argparse
import re
import sys
from pathlib import Path

from design_files import fail

TWIN = re.compile(r"^(\S+)_ASAP7_75t_(L|SL|R)$")


def sections(path):
    text = Path(path).read_text(errors="replace")
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            fail(f"no {name} section in {path}")
        found[name] = match.group(1)
    return found


def statements(body):
    items = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"unreadable statement: {statement[:80]}")
        name = statement[2:].split(None, 1)[0]
        if name in items:
            fail(f"{name} appears twice")
        items[name] = statement
    return items


def component(statement):
    words = statement.split()
    return words[2], " ".join(words[3:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before, after = sections(arguments.before), sections(arguments.after)
    problems = []
    counts = {}
    for section in ("NETS", "SPECIALNETS", "PINS"):
        old, new = statements(before[section]), statements(after[section])
        counts[section] = len(old)
        if old.keys() != new.keys():
            problems.append(f"{section}: {len(old.keys() ^ new.keys())} names differ, such as {sorted(old.keys() ^ new.keys())[0]}")
        changed = [name for name in old if name in new and old[name] != new[name]]
        if changed:
            problems.append(f"{section}: {len(changed)} of {len(old)} changed, such as {changed[0]}")
    old, new = statements(before["COMPONENTS"]), statements(after["COMPONENTS"])
    counts["COMPONENTS"] = len(old)
    if old.keys() != new.keys():
        problems.append(f"COMPONENTS: {len(old.keys() ^ new.keys())} names differ, such as {sorted(old.keys() ^ new.keys())[0]}")
    swapped = 0
    for name in old.keys() & new.keys():
        (old_master, old_place), (new_master, new_place) = component(old[name]), component(new[name])
        if old_place != new_place:
            problems.append(f"COMPONENTS: {name} moved: {old_place} to {new_place}")
        if old_master != new_master:
            old_twin, new_twin = TWIN.match(old_master), TWIN.match(new_master)
            if not (old_twin and new_twin and old_twin.group(1) == new_twin.group(1)):
                problems.append(f"COMPONENTS: {name} changed from {old_master} to {new_master}, not a twin")
            swapped += 1
    print(f"{counts['NETS']} nets, {counts['SPECIALNETS']} special nets, {counts['PINS']} pins, "
          f"{counts['COMPONENTS']} components compared; {swapped} masters swapped for their twins")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL compare_wires: {len(problems)} differences beyond twin swaps")
        sys.exit(1)
    print("PASS compare_wires: only twin masters changed")


if __name__ == "__main__":
    main()
