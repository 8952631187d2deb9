#!/usr/bin/env python3
"""Summarise the worst setup paths of each stage from flow/stage_paths.tcl.

For every path: slack, the launch and capture clock arrivals and the
pessimism removed, the data path split into cell and wire delay, the logic
levels and buffers, the worst slew and load, and the places of the start and
end registers. Fails on a report that it cannot read whole.
"""
import argparse
import re
import statistics
import sys
from pathlib import Path

from check_stage_balance import RESETS, pattern
from design_files import fail

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(rf"^\s*((?:{NUMBER}\s+)+)([v^])\s+(\S+)\s+\((\S+)\)\s*$")
PATH_END = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)")


def parse_points(lines):
    points = []
    for line in lines:
        match = POINT.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            points.append({"numbers": numbers, "pin": match.group(3), "cell": match.group(4)})
    return points


def summarise(block, places):
    text = "\n".join(block)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(rf"^\s*({NUMBER})\s+slack", text, re.M)
    arrival = text.find("data arrival time")
    required = text.find("data required time")
    crpr = re.search(rf"^\s*({NUMBER})\s+{NUMBER}\s+clock reconvergence pessimism", text, re.M)
    setup = re.search(rf"^\s*({NUMBER})\s+{NUMBER}\s+library setup time", text, re.M)
    if not (start and end and slack) or arrival < 0 or required < 0:
        fail("a path without startpoint, endpoint, slack or times")
    launch_lines = text[:arrival].splitlines()
    capture_lines = text[arrival:required].splitlines()
    launch, capture = parse_points(launch_lines), parse_points(capture_lines)
    clock_pin = next((i for i, point in enumerate(launch) if point["pin"].endswith("/CLK")), None)
    capture_pin = next((point for point in capture if point["pin"].endswith("/CLK")), None)
    if clock_pin is None or capture_pin is None:
        fail(f"no register clock pin on the path to {end.group(1)}")
    launch_time = launch[clock_pin]["numbers"][-1]
    data = launch[clock_pin + 1:]
    cell = wire = 0.0
    levels = buffers = 0
    worst_slew = worst_cap = 0.0
    worst_wire = (0.0, "")
    for point in data:
        numbers = point["numbers"]
        delay, slew = numbers[-2], numbers[-3]
        worst_slew = max(worst_slew, slew)
        if len(numbers) == 5:
            cell += delay
            levels += 1
            worst_cap = max(worst_cap, numbers[1])
            if point["cell"].startswith(("BUF", "HB")):
                buffers += 1
        elif len(numbers) == 3:
            wire += delay
            if delay > worst_wire[0]:
                worst_wire = (delay, point["pin"])
        else:
            fail(f"unreadable point {point['pin']}")
    edge = re.search(rf"^\s*{NUMBER}\s+({NUMBER})\s+clock \S+ \(rise edge\)", text[arrival:required], re.M)
    if not edge:
        fail(f"no capture edge on the path to {end.group(1)}")
    period = float(edge.group(1))
    start_register = start.group(1)
    end_register = end.group(1)
    here, there = places.get(start_register), places.get(end_register)
    distance = abs(here[0] - there[0]) + abs(here[1] - there[1]) if here and there else float("nan")
    return {
        "slack": float(slack.group(1)),
        "start": start_register,
        "end": end_register,
        "launch": launch_time,
        "capture": capture_pin["numbers"][-1] - period,
        "crpr": float(crpr.group(1)) if crpr else 0.0,
        "setup": -float(setup.group(1)) if setup else 0.0,
        "cell": cell,
        "wire": wire,
        "levels": levels,
        "buffers": buffers,
        "slew": worst_slew,
        "cap": worst_cap,
        "worst_wire": worst_wire,
        "distance": distance,
        "from": here,
        "to": there,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the .txt of flow/stage_paths.tcl")
    parser.add_argument("--paths", action="store_true", help="one line for every path")
    arguments = parser.parse_args()
    report = Path(arguments.report)
    places_file = report.with_suffix(".places")
    if not report.exists() or not places_file.exists():
        fail(f"no {report} or {places_file}")
    places = {}
    for line in places_file.read_text().splitlines():
        name, x, y = line.rsplit(" ", 2)
        places[name.replace("\\", "")] = (float(x), float(y))
    # The reset synchronizers' paths are left out, as the stage balance check does
    resets = pattern(RESETS)
    stages = {}
    stage = None
    block = []
    for line in report.read_text(errors="replace").replace("\\", "").splitlines():
        if line.startswith("STAGE "):
            stage = line.split()[1]
            stages[stage] = []
            continue
        block.append(line)
        if PATH_END.match(line):
            if stage is None:
                fail("a path before the first STAGE line")
            path = summarise(block, places)
            if not resets.match(path["start"]):
                stages[stage].append(path)
            block = []
    if not stages or any(not paths for paths in stages.values()):
        fail(f"stages without paths: {[name for name, paths in stages.items() if not paths]}")
    print("stage              paths  slack  launch capture  crpr  skew   cell   wire levels bufs  slew   cap  dist(um)")
    for stage, paths in stages.items():
        def median(key):
            return statistics.median(path[key] for path in paths)
        worst = paths[0]
        skew = worst["capture"] + worst["crpr"] - worst["launch"]
        print(f"{stage:18s} {len(paths):5d} {worst['slack']:6.1f} {worst['launch']:7.1f} {worst['capture']:7.1f} "
              f"{worst['crpr']:5.1f} {skew:5.1f} {worst['cell']:6.1f} {worst['wire']:6.1f} {worst['levels']:6d} "
              f"{worst['buffers']:4d} {worst['slew']:5.1f} {worst['cap']:5.1f} {worst['distance']:7.1f}")
        print(f"{'  median of paths':18s} {'':5s} {median('slack'):6.1f} {median('launch'):7.1f} {median('capture'):7.1f} "
              f"{median('crpr'):5.1f} {'':5s} {median('cell'):6.1f} {median('wire'):6.1f} {median('levels'):6.0f} "
              f"{median('buffers'):4.0f} {median('slew'):5.1f} {median('cap'):5.1f} {median('distance'):7.1f}")
        if arguments.paths:
            for path in paths:
                skew = path["capture"] + path["crpr"] - path["launch"]
                print(f"    {path['slack']:6.1f} skew {skew:5.1f} cell {path['cell']:6.1f} wire {path['wire']:5.1f} "
                      f"lv {path['levels']:2d} buf {path['buffers']} slew {path['slew']:5.1f} dist {path['distance']:6.1f} "
                      f"{path['start']} -> {path['end']} (worst wire {path['worst_wire'][0]:.1f} at {path['worst_wire'][1]})")


if __name__ == "__main__":
    main()
