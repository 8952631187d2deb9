#!/usr/bin/env python3
"""Tables of cells, power and hold repair by class, from scripts/cell_classes.tcl,
the sign-off's power/instances.tsv and scripts/hold_slacks.tcl."""
import argparse
import collections
import statistics
import sys
from pathlib import Path

CLASS_ORDER = ["flop", "clock_gate", "clock_tree", "hold", "port_buffer", "repair_buffer",
               "flop_inverter", "scan", "tie", "logic", "macro"]
CLASS_NAMES = {
    "flop": "flops",
    "clock_gate": "clock gates",
    "clock_tree": "clock tree cells",
    "hold": "hold-repair buffers",
    "port_buffer": "port buffers",
    "repair_buffer": "setup and design-repair buffers",
    "flop_inverter": "inverters on a flop output",
    "scan": "scan_out gates and buffers",
    "tie": "tie cells",
    "logic": "other logic",
    "macro": "SRAMs",
}
PATH_NAMES = {
    "scan_link": "scan link, QN to SI",
    "functional": "functional, register to register",
    "from_input": "from an input port",
    "to_output": "to an output port",
}


def fail(message):
    print(f"cell_classes: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path, width):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < width:
            fail(f"{path}:{number}: {len(fields)} fields, expected {width}")
        rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                       for i, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    rule = "  ".join("-" * width for width in widths)
    return "\n".join([lines[0], rule] + lines[1:])


def classes_table(rows, power):
    count = collections.Counter()
    area = collections.Counter()
    watts = collections.Counter()
    kinds = {kind: collections.Counter() for kind in ("internal", "switching", "leakage")}
    unpowered = 0
    for name, cell, kind, detail, cell_area in rows:
        name = name.replace("\\", "")
        count[kind] += 1
        area[kind] += float(cell_area)
        if power is not None:
            if name not in power:
                unpowered += 1
            else:
                for part, value in zip(("internal", "switching", "leakage"), power[name]):
                    kinds[part][kind] += value
                    watts[kind] += value
    unknown = set(count) - set(CLASS_ORDER)
    if unknown:
        fail(f"unknown classes {sorted(unknown)}")
    out = []
    for kind in CLASS_ORDER:
        row = [CLASS_NAMES[kind], count[kind], f"{area[kind]:.1f}"]
        if power is not None:
            row += [f"{kinds[part][kind] * 1e3:.3f}" for part in kinds] + [f"{watts[kind] * 1e3:.2f}"]
        out.append(row)
    total = ["total", sum(count.values()), f"{sum(area.values()):.1f}"]
    if power is not None:
        total += [f"{sum(kinds[part].values()) * 1e3:.3f}" for part in kinds] + [f"{sum(watts.values()) * 1e3:.2f}"]
    out.append(total)
    header = ["class", "cells", "area um2"]
    if power is not None:
        header += ["internal mW", "switching mW", "leakage mW", "total mW"]
    text = table(header, out)
    text += f"\n\nplaced cells without the SRAMs: {sum(count.values()) - count['macro']}"
    if power is not None and unpowered:
        fail(f"{unpowered} cells have no line in the power table")
    return text


def inverter_table(rows):
    detail = collections.Counter(row[3] for row in rows if row[2] == "flop_inverter")
    out = [[kind or "nothing", number] for kind, number in detail.most_common()]
    return table(["inverter output feeds", "inverters"], out)


def chains_table(chains):
    count = collections.Counter()
    buffers = collections.Counter()
    cells = collections.Counter()
    for first, size, masters, source, source_kind, sinks, path, ends in chains:
        count[path] += 1
        buffers[path] += int(size)
        for master in masters.split(","):
            cells[master] += 1
    out = [[PATH_NAMES[path], count[path], buffers[path]] for path in PATH_NAMES]
    out.append(["total", sum(count.values()), sum(buffers.values())])
    text = table(["path class", "chains", "buffers"], out)
    text += "\n\nhold-repair cells: " + ", ".join(f"{master} {number}" for master, number in cells.most_common())
    return text


def read_hold(path):
    endpoints = {}
    through = {}
    for fields in read_rows(path, 3):
        if fields[0] == "endpoint":
            endpoints[fields[1]] = float(fields[2])
        elif fields[0] == "through":
            through[fields[1]] = fields[2:]
        else:
            fail(f"{path}: unread line {fields}")
    return endpoints, through


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def hold_tables(chains, pre, cts, final):
    pre_end, _ = read_hold(pre)
    cts_end, _ = read_hold(cts)
    final_end, final_through = read_hold(final)

    # Endpoints behind each chain, by path class, from the final timing
    out = []
    for path in PATH_NAMES:
        slack_pre, skews, slack_final = [], [], []
        for fields in chains:
            if fields[6] != path:
                continue
            for end in fields[7].split():
                entry = final_through.get(end)
                if not entry or entry[0] in ("none", "missing"):
                    continue
                slack, skew, start, endpoint = entry
                skews.append(float(skew))
                slack_final.append(float(slack))
                if endpoint in pre_end:
                    slack_pre.append(pre_end[endpoint])
        if not skews:
            out.append([PATH_NAMES[path], 0, "", "", "", ""])
            continue
        out.append([PATH_NAMES[path], len(skews),
                    f"{statistics.median(slack_pre):.1f}" if slack_pre else "",
                    f"{min(slack_pre):.1f}" if slack_pre else "",
                    f"{statistics.median(skews):.1f}", f"{max(skews, key=abs):.1f}"])
    text = table(["path class", "ends", "median slack before repair", "worst before repair",
                  "median skew", "largest skew"], out)

    # Move of every endpoint from the clock step to the extracted route
    moves = [final_end[name] - cts_end[name] for name in cts_end if name in final_end]
    if not moves:
        fail("no endpoint in both the clock step and the final timing")
    near = [final_end[name] - cts_end[name] for name in cts_end
            if name in final_end and cts_end[name] < 40.0]
    text += "\n\n" + table(
        ["endpoints", "count", "worst move ps", "0.1% ps", "1% ps", "median ps"],
        [["all", len(moves), f"{min(moves):.1f}", f"{percentile(moves, 0.001):.1f}",
          f"{percentile(moves, 0.01):.1f}", f"{statistics.median(moves):.1f}"],
         ["below 40 ps after the tree", len(near), f"{min(near):.1f}", f"{percentile(near, 0.001):.1f}",
          f"{percentile(near, 0.01):.1f}", f"{statistics.median(near):.1f}"]])
    below = collections.Counter()
    for slack in pre_end.values():
        for limit in (0, 5, 10, 15):
            if slack < limit:
                below[limit] += 1
    text += "\n\nendpoints below a hold slack before repair: " + ", ".join(
        f"{limit} ps {below[limit]}" for limit in (0, 5, 10, 15))
    text += f"\nworst hold slack: after the tree {min(cts_end.values()):.1f} ps, final {min(final_end.values()):.1f} ps"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("classes", help="cell_classes.tcl output (its .chains file beside it)")
    parser.add_argument("--power", help="the sign-off's power/instances.tsv")
    parser.add_argument("--hold", nargs=3, metavar=("BEFORE", "CTS", "FINAL"),
                        help="hold_slacks.tcl output before repair, after the tree, and final")
    args = parser.parse_args()

    rows = read_rows(args.classes, 5)
    chains = read_rows(args.classes + ".chains", 8)
    power = None
    if args.power:
        power = {}
        for fields in read_rows(args.power, 6)[1:]:
            power[fields[0]] = tuple(float(value) for value in fields[2:5])

    print(classes_table(rows, power))
    print()
    print(inverter_table(rows))
    print()
    print(chains_table(chains))
    if args.hold:
        print()
        print(hold_tables(chains, *args.hold))


if __name__ == "__main__":
    main()
