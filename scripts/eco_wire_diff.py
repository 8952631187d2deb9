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


# A via named VIAab joins metal a and metal b through cut a; a generated
# via names its layers in the VIAS section.
VIA_NAME = re.compile(r"^VIA(\d)(\d)")


def via_layers(body):
    layers = {}
    for statement in body.split(";"):
        match = re.search(r"-\s+(\S+).*\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement, re.S)
        if match:
            layers[match.group(1)] = set(match.group(2, 3, 4))
    return layers


def segments(statement):
    """The wire, via and patch pieces of a net's routing, each as written."""
    routing = re.split(r"\+ ROUTED\b", statement, maxsplit=1)
    if len(routing) < 2:
        return []
    return [piece.split("+")[0].strip() for piece in re.split(r"\bNEW\b", routing[1])]


def layers_of(piece, generated):
    words = piece.split()
    layers = {words[0]}
    last = words[-1]
    if last in generated:
        layers |= generated[last]
    else:
        match = VIA_NAME.match(last)
        if match:
            low, high = match.groups()
            layers |= {f"M{low}", f"V{low}", f"M{high}"}
    return layers


def changed_layers(old, new, generated):
    before, after = segments(old), segments(new)
    changed = set()
    for piece in set(before) ^ set(after):
        if piece:
            changed |= layers_of(piece, generated)
    return changed


def geometry(statement):
    """The pieces of a net's routing, in any order, with the taper flag
    dropped: the tree's rules have the layers' default widths, so a tapered
    piece has the same shape."""
    return sorted(piece.replace(" TAPER", "") for piece in segments(statement))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="the base's final DEF")
    parser.add_argument("after", help="the ECO's final DEF")
    parser.add_argument("cleared", help="the nets that the ECO cleared for routing, one a line")
    parser.add_argument("--out", help="file for the full lists")
    parser.add_argument("--no-clock", action="store_true",
                        help="fail if the routing of a clock net changed")
    parser.add_argument("--restorable",
                        help="write the clock nets whose wires the router wrote again with the same shapes, "
                             "and fail if the shapes of a clock net changed")
    arguments = parser.parse_args()
    cleared = set(Path(arguments.cleared).read_text().split())
    before, after = sections(arguments.before), sections(arguments.after)
    old, new = statements(before["NETS"]), statements(after["NETS"])
    problems = []
    for name in sorted(old.keys() ^ new.keys()):
        if name not in cleared:
            problems.append(f"net {name} is in one DEF only and was not cleared by the ECO")
    groups = {"cleared": [], "clock": [], "neighbour": []}
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", Path(arguments.after).read_text(errors="replace"), re.M | re.S)
    generated = via_layers(vias.group(1)) if vias else {}
    layers = set()
    for name in sorted(old.keys() & new.keys()):
        if old[name] == new[name]:
            continue
        layers |= changed_layers(old[name], new[name], generated)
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
    for name in sorted(new.keys() - old.keys()):
        layers |= changed_layers("", new[name], generated)
    if arguments.restorable is not None:
        same = [name for name in groups["clock"] if geometry(old[name]) == geometry(new[name])]
        moved = sorted(set(groups["clock"]) - set(same))
        Path(arguments.restorable).write_text("".join(f"{name}\n" for name in same))
        print(f"{len(same)} clock nets written again with the same shapes, {len(moved)} with new shapes")
        if moved:
            problems.append(f"{len(moved)} clock nets rerouted: {' '.join(moved[:10])}")
        groups["clock"] = moved
    order = sorted(layers, key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer))
    lines = [f"{len(old)} nets compared; routing changed on {len(groups['cleared'])} cleared nets, "
             f"{len(groups['clock'])} clock nets and {len(groups['neighbour'])} other neighbours",
             "layers changed: " + " ".join(order)]
    for group, names in groups.items():
        lines.append(f"{group}: " + " ".join(names))
    if arguments.out:
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(lines[0])
    print(lines[1])
    print("clock: " + " ".join(groups["clock"]))
    if arguments.no_clock and groups["clock"]:
        problems.append(f"{len(groups['clock'])} clock nets rerouted")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"eco_wire_diff: {len(problems)} changes that a metal-only ECO does not make")
    print("PASS eco_wire_diff: only routing changed")


if __name__ == "__main__":
    main()
