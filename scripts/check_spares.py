#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

import numpy

from design_files import BUFFER, CLOCK_GATE, INVERTER, connectivity, fail, physical_only, read_design, read_lef

REACH_UM = 20.0
SHARE_PCT = (1.0, 2.0)
CLOCK_PATH = re.compile(r"(BUF|INV|CKINVDC|HB\d)\w*_ASAP7_75t_\w+$")
TIES = {"TIEHIx1_ASAP7_75t_L": "H", "TIELOx1_ASAP7_75t_L": "L"}
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
SPARE = re.compile(r"spare_(\w+?)_(tielo|tiehi|flop\d|nand\d|nor\d|aoi\d|oai\d|inv\d|buf\d|xor\d|hold\d)$")
SCAN_ENABLE = "scan_en"


def kind(role):
    return re.sub(r"\d$", "", role)


def read_list(path):
    """Spares of the committed list: {name: (cluster, cell, clock, x, y, orientation)}."""
    spares = {}
    with open(path) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(rows):
        try:
            spares[row["name"]] = (row["cluster"], row["cell"], row["clock"], float(row["x"]), float(row["y"]),
                                   ORIENTATIONS.get(row["orient"], row["orient"]))
        except (KeyError, TypeError, ValueError):
            fail(f"unread line in {path}: {row}")
    if not spares:
        fail(f"no spares in {path}")
    return spares


def read_used(path):
    """Names of the spares that an ECO used, one a line."""
    used = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the used spares: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 1:
            fail(f"{path}:{number}: unread line '{line}', expected one spare name")
        used.add(words[0])
    return used


def clock_root(net, drivers, inputs_by_instance, master_of):
    """(port, gated) at the root of a clock net, through the tree's buffers and inverters."""
    gated = False
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, gated
        instance, _pin = driver
        if instance == "PIN":
            return _pin, gated
        master = master_of[instance]
        if CLOCK_GATE.match(master):
            gated = True
            net = inputs_by_instance[instance].get("CLK")
        elif CLOCK_PATH.match(master):
            net = inputs_by_instance[instance].get("A")
        else:
            return None, gated
    return None, gated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="final database or DEF")
    parser.add_argument("spares", help="committed spare list (make spare-list)")
    parser.add_argument("--placed", help="the list that the placement step wrote, which must equal the committed one")
    parser.add_argument("--chains", help="scan chain members, 'CHAIN INSTANCE' a line")
    parser.add_argument("--used", help="spares that an ECO used, one name a line: held to their place, master, "
                                       "clock and scan connections, but not to their ties")
    arguments = parser.parse_args()
    masters = read_lef()
    listed = read_list(arguments.spares)
    used = read_used(arguments.used) if arguments.used else set()
    design = read_design(arguments.design)
    drivers, sinks = connectivity(design, masters)
    master_of = {name: entry[0] for name, entry in design.components.items()}
    pins_of = collections.defaultdict(dict)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of[instance][pin] = net
    misses = []

    # LIST AGAINST THE DATABASE
    if arguments.placed:
        placed = read_list(arguments.placed)
        if placed != listed:
            differ = sorted(set(placed.items()) ^ set(listed.items()))[:3]
            misses.append(f"the placement step's list differs from {arguments.spares}: {differ}")
    found = {name for name in design.components if SPARE.match(name)}
    for name in sorted(found - set(listed)):
        misses.append(f"{name} is not on the list")
    for name in sorted(used - set(listed)):
        misses.append(f"{name} is given as used but is no spare of the list")
    for name, (cluster, cell, clock, x, y, orientation) in sorted(listed.items()):
        if name not in design.components:
            misses.append(f"{name} was removed")
            continue
        master, status, final_x, final_y, final_orientation, _halo = design.components[name]
        if master != cell:
            misses.append(f"{name} was resized from {cell} to {master}")
        if abs(final_x - x) > 0.0005 or abs(final_y - y) > 0.0005 or final_orientation != orientation:
            misses.append(f"{name} moved from ({x:.3f}, {y:.3f}) {orientation} to ({final_x:.3f}, {final_y:.3f}) {final_orientation}")
        if status not in ("PLACED", "FIXED"):
            misses.append(f"{name} is {status}")

    # INVENTORY
    counts = collections.Counter()
    area = collections.Counter()
    for name, (cluster, cell, clock, *_rest) in listed.items():
        counts[(cell, clock)] += 1
        area[clock] += masters[cell].width * masters[cell].height
    cell_area = sum(masters[master].width * masters[master].height for master in master_of.values()
                    if master in masters and not physical_only(masters[master]) and not masters[master].kind.startswith("BLOCK"))
    clusters = {entry[0] for entry in listed.values()}
    print(f"spares: {len(listed)} cells in {len(clusters)} clusters")
    for (cell, clock), count in sorted(counts.items()):
        print(f"  {cell:24s} {clock:5s} {count:5d} {count * masters[cell].width * masters[cell].height:8.2f} um2")
    share = 100 * sum(area.values()) / cell_area
    print(f"spare area {sum(area.values()):.1f} um2 of {cell_area:.1f} um2 of cells ({share:.2f}%)")
    if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        misses.append(f"spare area is {share:.2f}% of the cell area, outside {SHARE_PCT[0]}% to {SHARE_PCT[1]}%")

    # TIES AND OPEN OUTPUTS
    # Every input of a gate, and D of a flop, hangs on a tie of its own
    # cluster. Every gate output is open, and a flop's QN reaches scan
    # inputs alone. A spare that an ECO used is exempt, but must not be free.
    def scan_loads(net):
        """Loads behind a net, through buffers and inverters, other than scan inputs."""
        others, waiting, seen = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in sinks.get(current, []):
                master = master_of.get(instance, "")
                if instance != "PIN" and (BUFFER.match(master) or INVERTER.match(master)):
                    waiting.extend(output for port, output in pins_of[instance].items()
                                   if masters[master].pins.get(port) == "OUTPUT")
                elif pin != "SI":
                    others.append((instance, pin))
        return others

    for name in sorted(set(listed) & set(design.components)):
        match = SPARE.match(name)
        if not match:
            misses.append(f"{name} has no spare role in its name")
            continue
        cluster, role = match[1], match[2]
        cell = masters.get(master_of[name])
        pins = pins_of.get(name, {})
        if role.startswith("tie"):
            continue
        faults = []
        checked = ["D"] if kind(role) == "flop" else [pin for pin, direction in cell.pins.items() if direction == "INPUT"]
        for pin in checked:
            net = pins.get(pin)
            driver = drivers.get(net) if net else None
            if driver is None or driver[0] == "PIN" or master_of[driver[0]] not in TIES \
                    or not driver[0].startswith(f"spare_{cluster}_tie"):
                faults.append(f"{name}/{pin} is not on a tie of its cluster (net {net}, driver {driver})")
        if kind(role) == "flop":
            loads = scan_loads(pins["QN"]) if pins.get("QN") else []
            if loads:
                faults.append(f"{name}/QN reaches {loads[:2]} besides the scan chain")
        else:
            for pin, direction in cell.pins.items():
                if direction == "OUTPUT" and pins.get(pin) and sinks.get(pins[pin]):
                    faults.append(f"{name}/{pin} drives {sinks[pins[pin]][:2]}")
        if name not in used:
            misses.extend(faults)
        elif not faults:
            misses.append(f"{name} is given as used but is still free")

    # SPARE FLOPS
    # Clocked from an ungated branch of their listed clock and scannable
    inputs_by_instance = {name: {pin: net for pin, net in pins.items()} for name, pins in pins_of.items()}
    chains = {}
    if arguments.chains:
        with open(arguments.chains) as stream:
            for line in stream:
                words = line.split()
                if len(words) != 2 or not words[0].isdigit():
                    fail(f"unread line in {arguments.chains}: {line.strip()}")
                chains[words[1]] = int(words[0])
    for name, (cluster, cell, clock, *_rest) in sorted(listed.items()):
        if not name.rsplit("_", 1)[1].startswith("flop") or name not in design.components:
            continue
        pins = pins_of.get(name, {})
        root, gated = clock_root(pins.get("CLK"), drivers, inputs_by_instance, master_of)
        if root != clock or gated:
            misses.append(f"{name} is clocked from {root}{' through a clock gate' if gated else ''}, not from an ungated {clock}")
        if pins.get("SI") is None or pins.get("SI") == pins.get("QN"):
            misses.append(f"{name} is not stitched into a scan chain")
        enable, gated = clock_root(pins.get("SE"), drivers, inputs_by_instance, master_of)
        if enable != SCAN_ENABLE or gated:
            misses.append(f"{name}/SE comes from {enable}, not from {SCAN_ENABLE}")
        if arguments.chains:
            chain = chains.get(name)
            if chain is None or (chain == 15) != (clock == "pclk"):
                misses.append(f"{name} ({clock}) is in scan chain {chain}")

    # REACH
    # Every standard cell has each kind of clk spare within the reach
    centres = {}
    for name, (master, status, x, y, _orientation, _halo) in design.components.items():
        cell = masters.get(master)
        if cell is None or physical_only(cell) or cell.kind.startswith("BLOCK") or name in listed or cell.kind == "CORE SPACER":
            continue
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        centres[name] = (x + cell.width / 2, y + cell.height / 2)
    if not centres:
        fail(f"no standard cells in {arguments.design}")
    points = numpy.array(list(centres.values()))
    names = list(centres)
    by_kind = collections.defaultdict(list)
    for name, (cluster, cell, clock, x, y, _orientation) in listed.items():
        if clock == "clk":
            by_kind[kind(SPARE.match(name)[2])].append((x + masters[cell].width / 2, y + masters[cell].height / 2))
    print(f"reach: {len(centres)} cells, {len(by_kind)} kinds of clk spare")
    for spare_kind, places in sorted(by_kind.items()):
        spares = numpy.array(places)
        distance = (numpy.abs(points[:, None, 0] - spares[None, :, 0]) + numpy.abs(points[:, None, 1] - spares[None, :, 1])).min(axis=1)
        worst = int(distance.argmax())
        print(f"  {spare_kind:6s} {len(places):4d} spares, farthest cell {distance[worst]:.1f} um ({names[worst]})")
        if distance[worst] > REACH_UM:
            misses.append(f"{int((distance > REACH_UM).sum())} cells have no {spare_kind} spare within {REACH_UM:g} um, "
                          f"the farthest {names[worst]} at {distance[worst]:.1f} um")

    for miss in misses[:20]:
        print(f"  miss: {miss}")
    print(f"{'PASS' if not misses else 'FAIL'} spares: {len(listed)} listed, {len(used)} given as used, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
