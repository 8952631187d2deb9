#!/usr/bin/env python3
"""List the routed nets that a metal-only ECO changed, from two DEFs.

Reads the base's final DEF and the ECO's, and sorts every net whose
routing statement differs into: nets the ECO cleared for routing (the list
that the ECO stage wrote, one name a line), clock nets (USE CLOCK) and other
neighbours that the router moved. Special nets and components are compared
too: a metal-only ECO moves no component and changes no special net, so
either fails the script, as do nets that appear or vanish without being in
the ECO's list. Prints a summary and the names, or writes them with --out.
"""
import argparse
import re
import sys
from pathlib import Path

from compare_wires import component, sections, statements
from design_files import fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="the base's final DEF")
    parser.add_argument("after", help="the ECO's final DEF")
    parser.add_argument("cleared", help="the nets that the ECO cleared for routing, one a line")
    parser.add_argument("--out", help="file for the full lists")
    arguments = parser.parse_args()
    cleared = set(Path(arguments.cleared).read_text().split())
    before, after = sections(arguments.before), sections(arguments.after)
    old, new = statements(before["NETS"]), statements(after["NETS"])
    problems = []
    for name in sorted(old.keys() ^ new.keys()):
        if name not in cleared:
            problems.append(f"net {name} is in one DEF only and was not cleared by the ECO")
    groups = {"cleared": [], "clock": [], "neighbour": []}
    for name in sorted(old.keys() & new.keys()):
        if old[name] == new[name]:
            continue
        if name in cleared:
            groups["cleared"].append(name)
        elif re.search(r"\+ USE CLOCK\b", old[name]):
            groups["clock"].append(name)
        else:
            groups["neighbour"].append(name)
    if statements(before["SPECIALNETS"]) != statements(after["SPECIALNETS"]):
        problems.append("special nets differ")
    old_cells, new_cells = statements(before["COMPONENTS"]), statements(after["COMPONENTS"])
    for name in sorted(old_cells.keys() - new_cells.keys()):
        problems.append(f"component {name} removed")
    for name in sorted(old_cells.keys() & new_cells.keys()):
        if component(old_cells[name])[1] != component(new_cells[name])[1]:
            problems.append(f"component {name} moved")
    lines = [f"{len(old)} nets compared; routing changed on {len(groups['cleared'])} cleared nets, "
             f"{len(groups['clock'])} clock nets and {len(groups['neighbour'])} other neighbours"]
    for group, names in groups.items():
        lines.append(f"{group}: " + " ".join(names))
    if arguments.out:
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(lines[0])
    print("clock: " + " ".join(groups["clock"]))
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"eco_wire_diff: {len(problems)} changes that a metal-only ECO does not make")
    print("PASS eco_wire_diff: only routing changed")


if __name__ == "__main__":
    main()
