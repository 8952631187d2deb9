#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
from pathlib import Path

from check_stage_balance import RESETS, SPREAD_PS, STAGES, pattern
from design_files import fail

ROOT = Path(__file__).resolve().parent.parent

# Pass-through paths, by their endpoint. Synthesis names the second stage
# after the port that it drives.
PASS_THROUGH = {
    "tx_in to stage A": ["u_tx_pipe.stage_a*"],
    "stage A to stage B": ["u_tx_pipe.stage_b*", "u_tx_pipe.tx_out*"],
    "stage B to tx_out": ["tx_out*"],
}
SUMMARY = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s*$", re.M)
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
EDGES = ["west", "east", "south", "north"]

# LATENCY FROM THE RTL
# One row per register stage on the frame's path, with its cycles. The FFT
# rows take their delays and steps from the parameters of rtl/fdi_fft.sv.
FRONT = [
    ("converter port", "fdi_conv_in.sv", "``beat_data``, ``beat_valid``", "last beat captured", 0),
    ("framer", "fdi_framer.sv", "``held[0]``", "beat register", 1),
    ("framer", "fdi_framer.sv", "``slot_data``, ``slot_end``", "FFT input register, last sample", 1),
]
BACK = [
    ("router", "fdi_router.sv", "``bc_data``, ``bc_end``, ``bc_tag``, ``bc_port[p].low``, ``.high``, ``.write``",
     "lane broadcast and write-port selects (the lookup registers ``lookup_lane[l].target[s]`` load one edge earlier, beside the FFT output register)", 1),
    ("router", "fdi_bank_port.sv, fdi_router.sv", "``data_register``, ``mask_register``, ``waddr``, ``wen``; ``done_valid``, ``done_tag``",
     "bank write register, last bins", 1),
    ("bank write", "fdi_sram_2p.sv, fdi_bank.sv", "SRAM on ``wclk``; ``newest``, ``record_slot[n].bits``, ``read_enable``, ``read_address``",
     "last bins written, W advances, word 0 issued", 1),
    ("read path", "fdi_sram_2p.sv, fdi_bank.sv", "SRAM on ``rclk``; ``macro_valid``, ``macro_tag``, ``macro_word``", "word 0 read", 1),
    ("read path", "fdi_bank.sv", "``capture[k]``, ``capture_valid``, ``capture_halves``, ``capture_tag``", "read capture flop", 1),
    ("read path", "fdi_bank.sv", "``sub_valid``, ``sub_data``, ``sub_tag``, ``sub_last``", "stream output register, word 0 presented", 1),
]


def parameters(text, module, instance):
    match = re.search(module + r"\s*#\((.*?)\)\s*" + instance + r"\s*\(", text, re.S)
    if not match:
        fail(f"no {module} {instance} in rtl/fdi_fft.sv")
    return {name: int(value) for name, value in re.findall(r"\.(\w+)\s*\((\d+)\)", match.group(1))}


def fft_rows():
    text = (ROOT / "rtl/fdi_fft.sv").read_text()
    rows = []
    for instance, label in [("u_stage1", "stage 1"), ("u_stage2", "stage 2")]:
        delay = parameters(text, "fdi_fft_sdf_stage", instance)["DELAY"]
        rows.append(sdf_row(instance, label, delay))
    steps = parameters(text, "fdi_fft_rotator", "u_lane_rotator")["STEPS"]
    rows.append(("FFT", "fdi_fft_rotator.sv", "``u_lane_rotator``: ``real_sum``, ``real_carry``, then ``real_low``, ``real_high_sum``, then ``out_i`` (``imag_*`` and ``out_q`` alike)",
                 f"lane rotator, {steps} steps", steps))
    for instance, label in [("u_stage3", "stage 3"), ("u_stage4", "stage 4")]:
        delay = parameters(text, "fdi_fft_sdf_stage", instance)["DELAY"]
        rows.append(sdf_row(instance, label, delay))
    steps = parameters(text, "fdi_fft_rotator", "u_w64_rotator")["STEPS"]
    rows.append(("FFT", "fdi_fft_rotator.sv", "``u_w64_rotator``: the same with ``real_held`` before ``out_i`` (lane 0: ``g_delay.delay_i[0]`` to ``[2]``, ``out_i``)",
                 f"W64 rotator, {steps} steps", steps))
    rows.append(("FFT", "fdi_fft_cross.sv", "``a0_i`` to ``b1_q``, then ``out_i``, ``out_q``", "cross stages, FFT output register", 2))
    return rows


def sdf_row(instance, label, delay):
    taps = "``g_tap[0].value_i``" if delay == 1 else f"``g_tap[0]`` to ``g_tap[{delay - 1}]``"
    return ("FFT", "fdi_fft_sdf_stage.sv", f"``{instance}``: {taps}, ``out_i``, ``out_q``", f"{label}, delay {delay} and output register", delay + 1)


def breakdown():
    rows = []
    edge = 0
    for unit, file, registers, step, cycles in FRONT + fft_rows() + BACK:
        edge += cycles
        rows.append((edge, cycles, unit, file, registers, step))
    return rows


# BENCH LOGS

def run_names():
    design = json.loads((ROOT / "design.json").read_text())
    return [",".join(word.lstrip("+") for word in entry.split()) for entry in design["bench"]["plusargs"]]


def bench_runs(folder):
    runs = []
    for name in run_names():
        log = folder / f"run.{name}.log"
        if not log.exists():
            fail(f"no bench log {log}")
        # Verilator's closing lines start with "- ", the sign-off probe's with "SIGNOFF "
        lines = [line for line in log.read_text(errors="replace").splitlines()
                 if line.strip() and not line.startswith(("- ", "SIGNOFF "))]
        if not lines or lines[-1] != "BENCH PASS":
            fail(f"{log} does not end in BENCH PASS")
        text = "\n".join(lines)
        measured = re.search(r"^\w+: latency over (\d+) frames, worst (\d+), best (\d+) cycles$", text, re.M)
        if measured:
            frames, worst, best = map(int, measured.groups())
        elif re.search(r"^\w+: latency measured on no frame$", text, re.M):
            frames, worst, best = 0, None, None
        else:
            fail(f"{log} has no latency line; the bench is older than this report")
        figures = dict((key, int(value)) for key, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M))
        runs.append({"name": name, "frames": frames, "worst": worst, "best": best, "figures": figures})
    return runs


def changed_inputs(report):
    changed = []
    for path, digest in report.get("inputs", {}).items():
        if path.startswith("build/"):
            continue
        file = ROOT / path
        if not file.exists() or hashlib.sha256(file.read_bytes()).hexdigest() != digest:
            changed.append(path)
    return changed


# STAGE PATHS

def worst_paths(report):
    if not report.exists():
        fail(f"no report at {report}")
    text = report.read_text(errors="replace").replace("\\", "")
    lines = SUMMARY.findall(text)
    if not lines:
        fail(f"no paths in {report}")
    resets = pattern(RESETS)
    groups = {name: pattern(names) for name, names in {**STAGES, **PASS_THROUGH}.items()}
    worst = {}
    for start, _, end, _, slack in lines:
        if resets.match(start):
            continue
        register = end.split("/")[0].split("$")[0]
        for name, registers in groups.items():
            if registers.match(register) and (name not in worst or float(slack) < worst[name][0]):
                worst[name] = (float(slack), start, end)
    missing = [name for name in groups if name not in worst]
    if missing:
        fail(f"no path into {missing} among {len(lines)} paths of {report}")
    return worst


def tcl_name(name):
    if "/" not in name:
        return "{" + name + "}"
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def endpoints(arguments):
    worst = worst_paths(Path(arguments.report))
    print("set stage_paths {")
    for name in {**STAGES, **PASS_THROUGH}:
        _, start, end = worst[name]
        print(f"  {{{name}}} {tcl_name(start)} {tcl_name(end)}")
    print("}")


def full_paths(report, names):
    if not report.exists():
        fail(f"no full path report at {report}")
    blocks = re.split(r"^STAGE (.+)\n", report.read_text(errors="replace"), flags=re.M)[1:]
    paths = {}
    for name, block in zip(blocks[::2], blocks[1::2]):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack and "data arrival time" in block):
            fail(f"the path of {name} in {report} lacks a startpoint, endpoint, arrival or slack")
        arrival_part, required_part = block.split("data arrival time", 1)
        points = [POINT.match(line) for line in arrival_part.splitlines()]
        points = [point for point in points if point]
        launch = next((point for point in points if point.group(4).startswith(start.group(1) + "/")
                       or point.group(4) == start.group(1)), None)
        if launch is None:
            fail(f"no startpoint pin of {start.group(1)} in the path of {name}")
        after = points[points.index(launch) + 1:]
        edge = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)", required_part, re.M)
        capture = [POINT.match(line) for line in required_part.splitlines()]
        capture = [point for point in capture if point and point.group(4).startswith(end.group(1) + "/")]
        skew = None
        if edge and capture and "/" in launch.group(4):
            skew = float(capture[0].group(2)) - float(edge.group(2)) - float(launch.group(2))
        paths[name] = {
            "start": start.group(1),
            "end": end.group(1),
            "slack": float(slack.group(1)),
            "delay": float(points[-1].group(2)) - float(launch.group(2)),
            "levels": sum(1 for point in after[:-1] if not point.group(4).startswith(start.group(1) + "/")),
            "skew": skew,
        }
    missing = [name for name in names if name not in paths]
    if missing:
        fail(f"no full path of {missing} in {report}")
    return paths


# LAYOUT

def def_pins(path):
    text = path.read_text(errors="replace")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (die and units and section):
        fail(f"no die, units or pins in {path}")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not layers or not place:
            fail(f"pin {name.group(1)} of {path} has no layer or place")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        shapes = [(layer, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale) for layer, x0, y0, x1, y1 in layers]
        pins.append({"name": name.group(1), "x": x, "y": y, "shapes": shapes, "supply": "+ SPECIAL" in entry})
    return box, pins, text, scale


def edge_of(pin, box):
    distances = {"west": pin["x"] - box[0], "east": box[2] - pin["x"], "south": pin["y"] - box[1], "north": box[3] - pin["y"]}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        fail(f"pin {pin['name']} at ({pin['x']}, {pin['y']}) is on no edge")
    return edge


def pin_group(name):
    base = name.split("[")[0]
    stream = re.match(r"sub(\d)_", base)
    if stream:
        return f"sub{stream.group(1)}_*"
    if base.startswith("apb_"):
        return "apb_*"
    if base.startswith("conv_"):
        return "conv_valid, conv_data"
    return base


def pin_table(box, pins):
    groups = {}
    for pin in pins:
        if pin["supply"]:
            continue
        edge = edge_of(pin, box)
        along = pin["y"] if edge in ("west", "east") else pin["x"]
        key = (edge, pin_group(pin["name"]))
        group = groups.setdefault(key, {"count": 0, "layers": set(), "low": along, "high": along})
        group["count"] += 1
        group["layers"].update(shape[0] for shape in pin["shapes"])
        group["low"] = min(group["low"], along)
        group["high"] = max(group["high"], along)
    rows = sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), -item[1]["high"] if item[0][0] in ("west", "east") else item[1]["low"]))
    return rows


def supply_pins(pins):
    supplies = {}
    for pin in pins:
        if not pin["supply"]:
            continue
        shapes = pin["shapes"]
        widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
        lengths = sorted({round(shape[4] - shape[2], 3) for shape in shapes})
        centres = sorted(pin["x"] + (shape[1] + shape[3]) / 2 for shape in shapes)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        supplies[pin["name"]] = {
            "layers": sorted({shape[0] for shape in shapes}),
            "count": len(shapes),
            "widths": widths,
            "lengths": lengths,
            "pitches": pitches,
            "first": centres[0],
            "last": centres[-1],
        }
    if set(supplies) != {"VDD", "VSS"}:
        fail(f"supply pins {sorted(supplies)} are not VDD and VSS")
    return supplies


def pass_through_columns(text, scale):
    columns = {}
    for stage, names in [("stage A", r"u_tx_pipe\.stage_a"), ("stage B", r"u_tx_pipe\.(?:stage_b|tx_out)")]:
        places = [(int(x) / scale, int(y) / scale) for x, y in
                  re.findall(r"^\s*- " + names + r"\\\[\d+\\\]\S* \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)]
        if len(places) != 320:
            fail(f"{len(places)} registers of the pass-through {stage} in the DEF, not 320")
        columns[stage] = places
    return columns


def scan_chains(path):
    if not path.exists():
        fail(f"no scan chain report at {path}")
    chains = {}
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"^(\d+) (\S+)$", line)
        if not match:
            fail(f"unread line in {path}: {line!r}")
        chains.setdefault(int(match.group(1)), []).append(match.group(2))
    if sorted(chains) != list(range(16)):
        fail(f"chains {sorted(chains)} in {path}, not 0 to 15")
    return chains


# SIGN-OFF REPORT

def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    fail(f"no item {check}/{name} in the sign-off report")


def figure(report, name):
    if name not in report.get("figures", {}):
        fail(f"no figure {name} in the sign-off report")
    return report["figures"][name]


def port_skew(report, mode, corner, clock):
    entry = item(report, "clocks", f"port_skew/{mode}/{corner}/{clock}")
    match = re.match(r"^([\d.]+) ns \(at most ([\d.]+)\), \S+ at [\d.]+, mean ([\d.]+); 0 of (\d+) port registers over$", entry["text"])
    if not match or entry["status"] != "pass":
        fail(f"unread or failed port skew item: {entry}")
    skew, limit, mean, count = match.groups()
    return float(skew), float(limit), float(mean), int(count)


def ir_drop(report, rail):
    entry = item(report, "ir", f"drop/{rail}")
    match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", entry["text"])
    if not match:
        fail(f"unread IR drop item: {entry}")
    return float(match.group(1)), float(match.group(2)), float(match.group(3)), entry["status"]


# DOCUMENT BLOCKS

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(map(str, widths)))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return lines


def latency_block(context):
    rows = breakdown()
    lines = ["Generated by ``make report-doc`` from the parameters in ``rtl/fdi_fft.sv`` and the register count of "
             "``scripts/latency_report.py``.", ""]
    lines += table(["edge", "cycles", "unit", "RTL file", "registers", "what the edge does"],
                   [[edge, cycles, unit, file, registers, step] for edge, cycles, unit, file, registers, step in rows])
    total = rows[-1][0]
    per_unit = {}
    for _, cycles, unit, _, _, _ in rows:
        per_unit[unit] = per_unit.get(unit, 0) + cycles
    lines += ["", "By unit: " + ", ".join(f"{unit} {cycles}" for unit, cycles in per_unit.items() if cycles) +
              f", which makes {total} cycles."]
    return lines, total


def runs_block(context, total):
    runs = context["runs"]
    lines = [f"Generated by ``make report-doc`` for {context['run']} from {context['bench_source']}.", ""]
    rows = []
    for run in runs:
        if run["frames"]:
            rows.append([run["name"], run["frames"], run["best"], run["worst"], run["worst"] - run["best"]])
        else:
            rows.append([run["name"], 0, "none measured", "none measured", ""])
    lines += table(["run", "frames measured", "best", "worst", "spread"], rows)
    measured = [run for run in runs if run["frames"]]
    frames = sum(run["frames"] for run in measured)
    worst = max(run["worst"] for run in measured)
    best = min(run["best"] for run in measured)
    workload = next(run for run in runs if run["name"].startswith("test=workload"))
    figures = workload["figures"]
    for key in ("latency_cycles", "latency_spread_cycles", "frame_interval_cycles"):
        if key not in figures:
            fail(f"the workload run prints no FIGURE {key}")
    lines += ["", f"Over {frames} frames of {len(measured)} runs the latency is {best} to {worst} cycles "
              f"(spread {worst - best}), against the limit of 40. The workload run prints "
              f"``FIGURE latency_cycles {figures['latency_cycles']}``, "
              f"``FIGURE latency_spread_cycles {figures['latency_spread_cycles']}`` and "
              f"``FIGURE frame_interval_cycles {figures['frame_interval_cycles']}``. "
              f"The register count above gives {total} cycles."]
    unmeasured = [run["name"] for run in runs if not run["frames"]]
    if unmeasured:
        lines += ["", "No frame met the measuring rule in " + ", ".join(f"``{name}``" for name in unmeasured) + "."]
    lines += ["", context["provenance"]]
    if worst != total or best != total:
        fail(f"the RTL gives {total} cycles and the bench measured {best} to {worst}")
    return lines


def stage_block(context):
    paths = context["paths"]
    names = list(STAGES)
    slacks = {name: paths[name]["slack"] for name in names}
    low = min(slacks, key=slacks.get)
    high = max(slacks, key=slacks.get)
    spread = slacks[high] - slacks[low]
    lines = [context["stamp"], ""]
    rows = []
    for name in names:
        path = paths[name]
        if path["skew"] is None:
            fail(f"no clock skew in the path of {name}")
        rows.append([name, f"{path['slack']:.1f}", f"{path['slack'] - slacks[low]:.1f}", f"{path['delay']:.1f}",
                     f"{path['skew']:.1f}", path["levels"], f"``{path['start']}``", f"``{path['end']}``"])
    lines += table(["stage", "worst slack (ps)", "above the worst stage (ps)", "path delay (ps)", "clock skew (ps)",
                    "cells", "startpoint", "endpoint"], rows)
    verdict = "within" if spread <= SPREAD_PS else "over"
    lines += ["", f"The worst slacks span {spread:.1f} ps, from {low} (+{slacks[low]:.1f} ps) to {high} "
              f"(+{slacks[high]:.1f} ps), {verdict} the limit of {SPREAD_PS:g} ps."]
    return lines


def pass_through_block(context):
    paths = context["paths"]
    columns = context["columns"]
    lines = [context["stamp"], ""]
    rows = []
    for name in PASS_THROUGH:
        path = paths[name]
        rows.append([name, f"{path['slack']:.1f}", f"{path['delay']:.1f}", f"``{path['start']}``", f"``{path['end']}``"])
    lines += table(["path", "worst slack (ps)", "path delay (ps)", "startpoint", "endpoint"], rows)
    rows = []
    for stage, cells in columns.items():
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        prefix = "u_tx_pipe.stage_a" if stage == "stage A" else ("u_tx_pipe.stage_b", "u_tx_pipe.tx_out")
        chained = sum(1 for members in context["chains"].values() for name in members if name.startswith(prefix))
        rows.append([stage, len(cells), f"{min(xs):.1f} to {max(xs):.1f}", f"{min(ys):.1f} to {max(ys):.1f}", chained])
    lines += [""] + table(["stage", "registers", "x (um)", "y (um)", "on scan chains"], rows)
    return lines


def pins_block(context):
    lines = [context["stamp"], ""]
    rows = []
    for (edge, group), data in context["pin_rows"]:
        low, high = data["low"], data["high"]
        span = f"{low:.2f}" if abs(high - low) < 0.005 else f"{low:.2f} to {high:.2f}"
        axis = "y" if edge in ("west", "east") else "x"
        rows.append([edge, f"``{group}``", data["count"], ", ".join(sorted(data["layers"])), f"{axis} = {span}"])
    lines += table(["edge", "ports", "pins", "layers", "place (um)"], rows)
    counts = {}
    for (edge, _), data in context["pin_rows"]:
        counts[edge] = counts.get(edge, 0) + data["count"]
    lines += ["", "Pins per edge: " + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in EDGES) +
              f". The die is {context['box'][2]:.3f} x {context['box'][3]:.3f} um."]
    return lines


def clocks_block(context):
    report = context["report"]
    lines = [context["stamp"], ""]
    rows = []
    for clock in ("clk", "pclk"):
        for corner in ("SS", "TT", "FF"):
            skew, limit, mean, count = port_skew(report, "func", corner, clock)
            rows.append([f"``{clock}``", corner, f"{1000 * mean:.1f}", f"{1000 * skew:.1f}", f"{1000 * limit:.0f}", count])
    lines += table(["clock", "corner", "mean arrival at the port registers (ps)", "largest deviation (ps)", "limit (ps)", "port registers"], rows)
    return lines


def scan_block(context):
    chains = context["chains"]
    pins = {pin["name"]: pin for pin in context["pins"]}
    lines = [context["stamp"], ""]
    rows = []
    for index, members in sorted(chains.items()):
        clock = "pclk" if index == max(chains) else "clk"
        scan_in = pins.get(f"scan_in[{index}]")
        scan_out = pins.get(f"scan_out[{index}]")
        if not scan_in or not scan_out:
            fail(f"no scan_in or scan_out pin of chain {index}")
        rows.append([index, f"``{clock}``", len(members), f"{len(members) * 10 / 1000:.2f}",
                     "inverted" if len(members) % 2 else "as shifted in", f"{scan_in['x']:.2f}", f"{scan_out['x']:.2f}"])
    lines += table(["chain", "clock", "flops", "load at 100 MHz (us)", "scan_out returns", "scan_in x (um)", "scan_out x (um)"], rows)
    longest = max(len(members) for members in chains.values())
    lines += ["", f"{sum(len(members) for members in chains.values())} scan flops in {len(chains)} chains. "
              f"The longest chain has {longest} flops, so one load or unload takes {longest} shift cycles, "
              f"{longest * 10 / 1000:.2f} us at 100 MHz."]
    return lines


def power_block(context):
    report = context["report"]
    supplies = context["supplies"]
    lines = [context["stamp"], ""]
    rows = []
    for name in ("VDD", "VSS"):
        supply = supplies[name]
        rows.append([f"``{name}``", ", ".join(supply["layers"]), supply["count"], "/".join(f"{width:.2f}" for width in supply["widths"]),
                     "/".join(f"{pitch:.2f}" for pitch in supply["pitches"]), f"{supply['first']:.2f} to {supply['last']:.2f}",
                     "/".join(f"{length:.2f}" for length in supply["lengths"])])
    lines += table(["pin", "layer", "straps", "width (um)", "pitch (um)", "centres x (um)", "length (um)"], rows)
    drops = {rail: ir_drop(report, rail) for rail in ("VDD", "VSS")}
    power = figure(report, "power_mw")
    macro = figure(report, "macro_power_mw")
    workload = item(report, "power", "total")["text"]
    lines += ["", f"Static drop at the block's M9 pins: VDD {drops['VDD'][0]:.2f}% ({drops['VDD'][2]:.2f} mV), "
              f"VSS {drops['VSS'][0]:.2f}% ({drops['VSS'][2]:.2f} mV), against {drops['VDD'][1]:g}% per rail. "
              f"The power behind it is {power:.1f} mW ({workload.split(' on the run ')[-1]}), "
              f"of which {macro:.1f} mW is the SRAMs'."]
    return lines


def replace_block(text, name, lines, path):
    begin = f".. generated {name} begin"
    end = f".. generated {name} end"
    if text.count(begin) != 1 or text.count(end) != 1:
        fail(f"{path} needs exactly one '{begin}' and one '{end}'")
    head, rest = text.split(begin, 1)
    _, tail = rest.split(end, 1)
    return head + begin + "\n\n" + "\n".join(lines) + "\n\n" + end + tail


def doc(arguments):
    flow = Path(arguments.flow)
    results = flow / "results/asap7/chengde_fdi" / arguments.variant
    reports = flow / "reports/asap7/chengde_fdi" / arguments.variant
    signoff = Path(arguments.signoff) / "report.json"
    if not signoff.exists():
        fail(f"no sign-off report at {signoff}")
    report = json.loads(signoff.read_text())
    if report.get("name") != arguments.name:
        fail(f"{signoff} is not the report of {arguments.name}")

    changed = changed_inputs(report)
    if changed:
        provenance = f"The checkout's files differ from the inputs of {arguments.run} in " + ", ".join(f"``{path}``" for path in changed) + "."
    else:
        provenance = f"The checkout's files equal the inputs of {arguments.run}."
    context = {
        "stamp": f"Generated by ``make report-doc`` from {arguments.run} (sign-off verdict {report['verdict']}).",
        "run": arguments.run,
        "bench_source": arguments.bench_source,
        "report": report,
        "runs": bench_runs(Path(arguments.bench_logs)),
        "provenance": provenance,
        "paths": full_paths(Path(arguments.paths), list(STAGES) + list(PASS_THROUGH)),
    }

    # The full report must show the worst path of the summary that the check reads
    for name, (slack, start, end) in worst_paths(reports / "6_final_paths.txt").items():
        path = context["paths"][name]
        if abs(path["slack"] - slack) > 0.05 or not start.startswith(path["start"]) or not end.startswith(path["end"]):
            fail(f"the full path of {name} ({path['slack']} ps, {path['start']} to {path['end']}) is not the "
                 f"worst of the summary ({slack} ps, {start} to {end})")
    box, pins, text, scale = def_pins(results / "6_final.def")
    context.update(box=box, pins=pins, pin_rows=pin_table(box, pins), supplies=supply_pins(pins),
                   columns=pass_through_columns(text, scale), chains=scan_chains(reports / "4_scan_chains.txt"))

    latency, total = latency_block(context)
    blocks = {
        arguments.latency: {"breakdown": latency, "runs": runs_block(context, total),
                            "stages": stage_block(context), "pass-through": pass_through_block(context)},
        arguments.integration: {"pins": pins_block(context), "clocks": clocks_block(context),
                                "scan": scan_block(context), "power": power_block(context)},
    }
    # A speed grade other than the released one writes the blocks that it
    # names, each under its own marker
    for path, named in blocks.items():
        if arguments.blocks:
            named = {name: lines for name, lines in named.items() if name in arguments.blocks}
        if not named:
            continue
        text = Path(path).read_text()
        for name, lines in named.items():
            text = replace_block(text, name + arguments.suffix, lines, path)
        Path(path).write_text(text)
        print(f"wrote {', '.join(named)} into {path}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("endpoints", help="Tcl list of the worst path of each stage")
    command.add_argument("report", help="flow/stage_balance.tcl's summary report")
    command = commands.add_parser("doc", help="write the generated tables into the documents")
    command.add_argument("--run", required=True, help="name of the run that built the flow folder")
    command.add_argument("--flow", required=True, help="the run's build/flow")
    command.add_argument("--signoff", required=True, help="the run's build/signoff/chengde_fdi")
    command.add_argument("--bench-logs", required=True, help="folder of run.NAME.log files of the bench")
    command.add_argument("--bench-source", required=True, help="which runs these logs come from")
    command.add_argument("--paths", required=True, help="scripts/report_paths.tcl's report")
    command.add_argument("--variant", default="base", help="the build's flow variant")
    command.add_argument("--name", default="chengde_fdi", help="the sign-off configuration's name")
    command.add_argument("--suffix", default="", help="appended to the name of every block's marker")
    command.add_argument("--blocks", nargs="*", help="the blocks to write, all where not given")
    command.add_argument("latency")
    command.add_argument("integration")
    arguments = parser.parse_args()
    if arguments.command == "endpoints":
        endpoints(arguments)
    else:
        doc(arguments)


if __name__ == "__main__":
    main()
