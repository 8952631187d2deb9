#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from design_files import (BUFFER, CLOCK_GATE, INVERTER, component_box, connectivity, core_box, fail, inputs_of, outputs_of,
                          physical_only, read_design, read_lef)

UTILIZATION_PCT = (50.0, 54.0)
ASPECT = (1.5, 1.7)
FROZEN_DIE_UM = (179.766, 114.480)      # outline of the RTL freeze
AND_GATE = re.compile(r"AND2x\d+_ASAP7_75t_\w+$")
SRAM = "fakeregfile_128x64"
SRAM_COUNT = 8
CHANNEL_UM = 15.0
FLUSH_UM = 1.0
KEEP_OUT_UM = 1.0
STRAP_UM = 5.0
PASS_THROUGH_SPAN_UM = (45.0, 60.0)
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
SIDES = [
    ("conv_*", "south"), ("sub*", "north"), ("tx_in*", "west"), ("tx_out*", "east"), ("apb_*", "west"),
    ("clk", "west"), ("pclk", "west"), ("rst_n", "west"), ("presetn", "west"),
    ("scan_en", "south"), ("test_mode", "south"), ("scan_in*", "south"), ("scan_out*", "north"),
]
CHAINS = 16
PCLK_CHAIN = 15
PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"
PENDING_KEY = "check_floorplan"

failures = []
figures = {}


def judge(name, good, figure):
    print(f"{'PASS' if good else 'FAIL'} {name}: {figure}")
    figures[name] = figure
    if not good:
        failures.append(name)


# LISTED MISSES
# A row of signoff/pending under this check's key names the judgement that
# it lists and gives its figure. A miss is open only while its row holds the
# figure of this run, and a row whose judgement passes is an error.
def listed_rows():
    if not PENDING.exists():
        fail(f"no {PENDING}")
    rows = []
    for line in PENDING.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if key == PENDING_KEY:
            judgement, _, text = reason.strip().partition(" ")
            rows.append((judgement, text))
    return rows


def verdict():
    rows = listed_rows()
    listed, problems = [], []
    for judgement, text in rows:
        if judgement not in figures:
            problems.append(f"row for unknown judgement {judgement}")
        elif judgement not in failures:
            problems.append(f"row for {judgement}, which passes")
    for name in failures:
        number = re.match(r"[\d.]+%?", figures[name])
        if any(judgement == name and number and number[0] in text for judgement, text in rows):
            listed.append(name)
        else:
            problems.append(f"{name} failed and has no row with its figure {number[0] if number else figures[name]!r}")
    for problem in problems:
        print(f"FAIL pending: {problem}")
    if problems:
        print(f"FAIL check_floorplan: {len(failures)} failed {failures}, {len(listed)} of them listed with this figure in "
              f"signoff/pending, {len(problems)} problems with the list")
        return 1
    if listed:
        print(f"OPEN check_floorplan: {len(listed)} failed {listed}, each listed with its figure in signoff/pending")
        return 0
    print("PASS check_floorplan: 0 failed []")
    return 0


def side_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def overlap(one, other):
    return min(one[2], other[2]) - max(one[0], other[0]) > 1e-6 and min(one[3], other[3]) - max(one[1], other[1]) > 1e-6


def start(design, masters):
    core = core_box(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for name, (master, *_rest) in design.components.items():
        cell = masters.get(master)
        if cell is None:
            fail(f"no LEF master {master} for {name}")
        if physical_only(cell):
            continue
        area = cell.width * cell.height
        if cell.kind.startswith("BLOCK"):
            macros += area
        else:
            cells += area
    utilization = 100 * (cells + macros) / core_area
    judge("utilization", UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1],
          f"{utilization:.1f}% ({cells:.0f} um2 cells + {macros:.0f} um2 macros in {core_area:.0f} um2 core)")
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    judge("outline", width > height and ASPECT[0] <= width / height <= ASPECT[1], f"{width:.1f} x {height:.1f} um, {width / height:.2f}:1")
    frozen = abs(width - FROZEN_DIE_UM[0]) < 0.0005 and abs(height - FROZEN_DIE_UM[1]) < 0.0005
    judge("frozen outline", frozen, f"die {width:.3f} x {height:.3f} um, frozen {FROZEN_DIE_UM[0]:.3f} x {FROZEN_DIE_UM[1]:.3f} um")


def pins(design):
    wrong, unplaced, unknown = [], [], []
    spans = {}
    for name, (net, direction, use, layer, x, y) in sorted(design.pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in SIDES if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern)), None)
        if wanted is None:
            unknown.append(name)
        elif x is None:
            unplaced.append(name)
        elif side_of(design.die, x, y) != wanted:
            wrong.append(f"{name} on the {side_of(design.die, x, y)}")
        bus = re.match(r"(tx_in|tx_out)\[", name)
        if bus and x is not None:
            spans.setdefault(bus[1], []).append((y, layer))
    judge("pin sides", not (wrong or unplaced or unknown),
          f"{len(design.pins)} pins; wrong side {len(wrong)} {wrong[:3]}, unplaced {len(unplaced)} {unplaced[:3]}, no rule {unknown[:3]}")
    for bus in ("tx_in", "tx_out"):
        places = spans.get(bus, [])
        if not places:
            judge(f"{bus} span", False, "no placed pins")
            continue
        low, high = min(y for y, _ in places), max(y for y, _ in places)
        layers = sorted({layer for _, layer in places})
        from_top = design.die[3] - low
        judge(f"{bus} span", PASS_THROUGH_SPAN_UM[0] <= high - low and from_top <= PASS_THROUGH_SPAN_UM[1] and set(layers) <= {"M4", "M6"},
              f"{len(places)} pins over {high - low:.1f} um, lowest {from_top:.1f} um below the north edge, on {layers}")


def macros(design, masters):
    core = core_box(design, masters)
    names = sorted((name for name, entry in design.components.items() if entry[0] == SRAM), key=lambda name: design.components[name][2])
    judge("sram count", len(names) == SRAM_COUNT, f"{len(names)} {SRAM}")
    boxes = {name: component_box(design, masters, name) for name in names}
    problems = []
    for name in names:
        if core[3] - boxes[name][3] > FLUSH_UM or boxes[name][3] > core[3] + 1e-6:
            problems.append(f"{name} top {boxes[name][3]:.2f} against core top {core[3]:.2f}")
    for west, east in zip(names[0::2], names[1::2]):
        orientations = {design.components[west][4], design.components[east][4]}
        gap = boxes[east][0] - boxes[west][2]
        faces = [pin_side(design, masters, west), pin_side(design, masters, east)]
        if orientations != {"N", "FN"} or faces != ["east", "west"] or gap < CHANNEL_UM:
            problems.append(f"{west} {design.components[west][4]} pins {faces[0]}, {east} {design.components[east][4]} pins {faces[1]}, channel {gap:.1f} um")
    judge("macro pairs", not problems and len(names) == SRAM_COUNT, "; ".join(problems) or f"{len(names) // 2} pairs R0/MY, pins facing channels of at least {CHANNEL_UM:g} um, flush with the north edge")
    return boxes


def pin_side(design, masters, name):
    master, _, x, y, orientation, _ = design.components[name]
    cell = masters[master]
    xs = [(shape[1] + shape[3]) / 2 for pin, shapes in cell.shapes.items() if cell.pins.get(pin) in ("INPUT", "OUTPUT") for shape in shapes]
    mean = sum(xs) / len(xs)
    mirrored = orientation in ("FN", "S")
    return "east" if (mean > cell.width / 2) != mirrored else "west"


def keep_outs(design, masters, boxes):
    zones = [(box[0] - KEEP_OUT_UM, box[1] - KEEP_OUT_UM, box[2] + KEEP_OUT_UM, box[3] + KEEP_OUT_UM) for box in boxes.values()]
    intruders = []
    for name, (master, status, *_rest) in design.components.items():
        cell = masters.get(master)
        if status == "UNPLACED" or cell is None or cell.kind.startswith("BLOCK"):
            continue
        box = component_box(design, masters, name)
        if any(overlap(box, zone) for zone in zones) or any(overlap(box, blockage) for blockage in design.blockages):
            intruders.append(name)
    judge("keep-outs", not intruders, f"{len(intruders)} cells within {KEEP_OUT_UM:g} um of a macro or on a placement blockage {intruders[:3]}")


def settings(config):
    text = Path(config).read_text() if Path(config).exists() else ""
    found = dict(re.findall(r"^\s*export\s+(M(?:IN|AX)_ROUTING_LAYER)\s*\??=\s*(\S+)", text, re.M))
    judge("flow routing layers", found.get("MAX_ROUTING_LAYER") in SIGNAL_LAYERS and found.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
          f"{config}: {found or 'no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER'}")


def layers(design, boxes):
    high_pins = [name for name, (_, _, use, layer, *_rest) in design.pins.items() if use not in ("POWER", "GROUND") and layer not in SIGNAL_LAYERS]
    high_nets = [net for net, used in design.layers.items() if not used <= SIGNAL_LAYERS]
    judge("signal layers", not high_pins and not high_nets, f"pins off M1-M7 {high_pins[:3]}, nets routed off M1-M7 {high_nets[:3]}")
    supply_pins = {name: layer for name, (_, _, use, layer, *_rest) in design.pins.items() if use in ("POWER", "GROUND")}
    used = {segment[0] for segments in design.supplies.values() for segment in segments}
    judge("supply layers", bool(supply_pins) and set(supply_pins.values()) == {"M9"} and SUPPLY_LAYERS <= used,
          f"supply pins on {sorted(set(supply_pins.values()))}, supply wires on {sorted(used)}")
    if boxes:
        band = (min(box[1] for box in boxes.values()), max(box[3] for box in boxes.values()))
        straps = [segment for segments in design.supplies.values() for segment in segments
                  if segment[0] == "M6" and segment[3] - segment[1] >= STRAP_UM and min(segment[4], band[1]) - max(segment[2], band[0]) > 1e-6]
        judge("sram band M6", not straps, f"{len(straps)} M6 supply straps between y {band[0]:.1f} and {band[1]:.1f} um")


def chains(design, masters):
    drivers, sinks = connectivity(design, masters)
    outputs, inputs = outputs_of(design, masters), inputs_of(design, masters)
    master_of = {name: entry[0] for name, entry in design.components.items()}

    def from_test_mode(net):
        for _ in range(200):
            driver = drivers.get(net)
            if driver is None:
                return False
            if driver[0] == "PIN":
                return driver[1] == "test_mode"
            if not BUFFER.match(master_of[driver[0]]):
                return False
            net = inputs.get(driver[0], {}).get("A")
        return False

    # A chain ends in an AND with test_mode ahead of its scan_out
    def reached(net, wanted):
        found, waiting, seen = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in sinks.get(current, []):
                if instance == "PIN" and pin in wanted:
                    found.append(("PIN", pin))
                elif instance != "PIN" and pin == "SI":
                    found.append((instance, pin))
                elif instance != "PIN" and BUFFER.match(master_of[instance]):
                    waiting.extend(outputs.get(instance, {}).values())
                elif instance != "PIN" and AND_GATE.match(master_of[instance]) and pin == "A" and \
                        from_test_mode(inputs.get(instance, {}).get("B")):
                    waiting.extend(outputs.get(instance, {}).values())
        return found

    def clock_of(instance):
        net = inputs.get(instance, {}).get("CLK")
        for _ in range(200):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            cell = master_of[driver[0]]
            pins = inputs.get(driver[0], {})
            if CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A")
            else:
                return f"logic {driver[0]}"
        return None

    chained, lengths, problems = set(), [], []
    for index in range(CHAINS):
        port, end = f"scan_in[{index}]", f"scan_out[{index}]"
        net = design.pins.get(port, (None,))[0]
        flops, clocks = [], set()
        while net is not None:
            found = reached(net, {end})
            if len(found) != 1:
                problems.append(f"chain {index} breaks after {len(flops)} flops ({len(found)} next stages)")
                break
            instance, _ = found[0]
            if instance == "PIN":
                break
            if instance in chained or instance in flops:
                problems.append(f"chain {index} meets {instance} twice")
                break
            flops.append(instance)
            clocks.add(clock_of(instance))
            net = outputs.get(instance, {}).get("QN") or outputs.get(instance, {}).get("Q")
        wanted = "pclk" if index == PCLK_CHAIN else "clk"
        if clocks != {wanted}:
            problems.append(f"chain {index} clocked by {sorted(map(str, clocks))}, not {wanted}")
        chained |= set(flops)
        lengths.append(len(flops))
    scan_flops = {name for name, master in master_of.items() if master.startswith("SDF")}
    loose = sorted(scan_flops - chained)
    judge("scan chains", not problems and not loose and min(lengths) > 0,
          f"lengths {lengths}; {len(loose)} scan flops on no chain {loose[:3]}; {'; '.join(problems[:4])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="DEF or database of the floorplan with the scan flops")
    parser.add_argument("placed", help="DEF or database after global placement and scan stitching")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's settings")
    arguments = parser.parse_args()
    masters = read_lef()
    start(read_design(arguments.floorplan), masters)
    design = read_design(arguments.placed)
    pins(design)
    boxes = macros(design, masters)
    keep_outs(design, masters, boxes)
    layers(design, boxes)
    settings(arguments.config)
    chains(design, masters)
    sys.exit(verdict())


if __name__ == "__main__":
    main()
