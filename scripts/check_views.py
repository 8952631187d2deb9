#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_floorplan import SIDES, SIGNAL_LAYERS  # noqa: E402

SLACK_PS = 3.0
ARRIVAL_PS = 0.1
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "shift"]
OBSTRUCTED = [f"M{n}" for n in range(1, 8)]
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")

failures = []


def judge(name, good, figure):
    print(f"{'PASS' if good else 'FAIL'} {name}: {figure}")
    if not good:
        failures.append(name)


def read(path):
    if not path.exists():
        judge(f"file {path.name}", False, f"no file at {path}")
        return None
    return path.read_text(errors="replace")


def side_of(width, height, x, y):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def netlist_ports(path):
    """Port bits of the netlist's module, from its declarations ahead of the first cell."""
    ports = {}
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.lstrip().startswith(("wire", "assign")) or re.match(r"^\s*\w+_ASAP7_75t_\w+\s", line):
                break
            match = DECLARATION.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = direction
    return ports


def same_parasitics(view, signoff):
    """The view, less its first line, equals sign-off's extraction except for the date."""
    with open(view, errors="replace") as one, open(signoff, errors="replace") as other:
        one.readline()
        count = 0
        for left, right in zip(one, other):
            count += 1
            if left != right and not (left.startswith("*DATE") and right.startswith("*DATE")):
                return f"differs at line {count + 1}: {left.strip()[:60]!r} against {right.strip()[:60]!r}"
        if one.readline() or other.readline():
            return "lengths differ"
    return None


def main():
    parser = argparse.ArgumentParser(description="Judge the read-back of the hand-off views against the sign-off run")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--check", default="build/views/check")
    parser.add_argument("--signoff", default="build/signoff/chengde_fdi")
    parser.add_argument("--odb", default="build/flow/results/asap7/chengde_fdi/base/6_final.odb",
                        help="the final database as the sign-off configuration names it")
    arguments = parser.parse_args()
    views, check, signoff = Path(arguments.views), Path(arguments.check), Path(arguments.signoff)

    # SAME DATABASE
    text = read(signoff / "report.json")
    manifest = read(views / "MANIFEST")
    if text is None or manifest is None:
        sys.exit(1)
    report = json.loads(text)
    figures = report.get("figures", {})
    judged = report.get("inputs", {}).get(arguments.odb)
    built = re.search(r"sha256 ([0-9a-f]{64})", manifest.splitlines()[0])
    judge("same database", judged is not None and built is not None and built[1] == judged,
          f"views of {built[1][:12] if built else 'no database'}, sign-off ({report.get('verdict')}) of {(judged or 'no database')[:12]}")

    # ABSTRACT
    harness = read(check / "harness.txt")
    if harness is None:
        sys.exit(1)
    records = {}
    for line in harness.splitlines():
        key, _, rest = line.strip().partition(" ")
        if key:
            records.setdefault(key, []).append(rest)
    kind, width, height = records["master"][0].split()
    width, height = float(width), float(height)
    die = (figures.get("die_width_um"), figures.get("die_height_um"))
    judge("outline", kind == "BLOCK" and None not in die and abs(width - die[0]) < 1e-3 and abs(height - die[1]) < 1e-3,
          f"{kind} {width} x {height} um, die of the sign-off run {die[0]} x {die[1]} um")

    pins, wrong, off_layer, supplies = {}, [], [], {}
    for rest in records.get("pin", []):
        name, direction, use, layers, shapes, x, y = split_tcl(rest)
        layers = layers.split()
        if use in ("POWER", "GROUND"):
            supplies[name] = (use, layers, int(shapes))
            continue
        pins[name] = direction.lower()
        wanted = next((side for pattern, side in SIDES if fnmatch.fnmatchcase(name, pattern)
                       or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern)), None)
        side = side_of(width, height, float(x), float(y))
        if side != wanted:
            wrong.append(f"{name} on the {side}, wanted {wanted}")
        if not set(layers) <= SIGNAL_LAYERS:
            off_layer.append(f"{name} on {layers}")
    judge("pin sides", pins and not wrong, f"{len(pins)} signal pins; on the wrong side {len(wrong)} {wrong[:3]}")
    judge("pin layers", pins and not off_layer, f"signal pins off M1-M7 {len(off_layer)} {off_layer[:3]}")
    judge("supply pins", set(supplies) == {"VDD", "VSS"} and all(layers == ["M9"] and shapes > 0 for _, layers, shapes in supplies.values()),
          ", ".join(f"{name} {use} on {'/'.join(layers)}, {shapes} shapes" for name, (use, layers, shapes) in sorted(supplies.items())) or "none")

    covered, m8, m9 = set(), 0, 0
    for rest in records.get("obstruction", []):
        layer, *box = rest.split()
        box = [float(value) for value in box]
        if layer in OBSTRUCTED and box[0] <= 0 and box[1] <= 0 and box[2] >= width - 1e-3 and box[3] >= height - 1e-3:
            covered.add(layer)
        m8 += layer == "M8"
        m9 += layer == "M9"
    judge("obstructions", covered == set(OBSTRUCTED) and m8 > 0 and m9 == 0,
          f"whole outline on {sorted(covered)}, {m8} straps on M8, {m9} shapes on M9")

    # PINS OF THE THREE VIEWS
    library = {}
    for rest in records.get("libpin", []):
        name, direction = split_tcl(rest)
        library[name] = direction
    library = {name: direction for name, direction in library.items()
               if name not in ("VDD", "VSS") and not any(other.startswith(name + "[") for other in library)}
    netlist = netlist_ports(views / "chengde_fdi.v")
    judge("pins agree", pins == library == netlist and len(pins) > 0,
          f"LEF {len(pins)}, Liberty {len(library)}, netlist {len(netlist)}; LEF but not netlist {sorted(set(pins) - set(netlist))[:3]}, "
          f"netlist but not LEF {sorted(set(netlist) - set(pins))[:3]}, directions differ {sorted(name for name in pins if netlist.get(name, pins[name]) != pins[name] or library.get(name, pins[name]) != pins[name])[:3]}")

    placed = records.get("placed", [""])[0].split()
    supply = {rest.split()[0]: int(rest.split()[1]) for rest in records.get("supply", [])}
    judge("placed", placed[:1] == ["FIRM"] and "legal" in records and supply == {"VDD": 1, "VSS": 1},
          f"{' '.join(placed) or 'not placed'}, {'legal' if 'legal' in records else 'not checked'}, supply pins joined {supply}")
    print(f"note: the harness times the view from the ideal edge, worst setup {records.get('setup_ps', ['?'])[0]} ps, hold {records.get('hold_ps', ['?'])[0]} ps")

    # NETLIST, PARASITICS AND CONSTRAINTS IN OPENSTA
    for mode in MODES:
        for corner, name in CORNERS.items():
            path = check / f"sta_{mode}_{corner}.txt"
            text = read(path)
            if text is None:
                continue
            measured = dict(line.split() for line in text.splitlines() if line.strip())
            for figure, key in (("setup", "setup_ps"), ("hold", "hold_ps")):
                reference = figures.get(f"{figure}_slack_{mode}_{name}_ns")
                value = float(measured[key]) if key in measured else None
                good = reference is not None and value is not None and abs(value - 1000 * reference) <= SLACK_PS
                judge(f"{figure} {mode} {name}", good,
                      f"OpenSTA {value} ps, sign-off {None if reference is None else round(1000 * reference, 2)} ps (within {SLACK_PS} ps)")

    # ARRIVALS OF THE CONSTRAINTS
    for mode in MODES:
        for corner, name in CORNERS.items():
            text = read(views / "work" / f"{mode}_{corner}.arrival")
            if text is None:
                continue
            for line in text.splitlines():
                words = split_tcl(line)
                clock, mean = words[0], float(words[words.index("mean") + 1])
                reference = figures.get(f"clock_arrival_{clock}_{mode}_{name}_ns")
                judge(f"arrival {clock} {mode} {name}", reference is not None and abs(mean - 1000 * reference) <= ARRIVAL_PS,
                      f"mean {mean} ps, sign-off {None if reference is None else round(1000 * reference, 3)} ps")

    # PARASITICS
    for corner, name in CORNERS.items():
        view, extracted = views / f"chengde_fdi_{corner}.spef", signoff / "parasitics" / f"{name}.spef"
        if not view.exists() or not extracted.exists():
            judge(f"parasitics {name}", False, f"missing {view if not view.exists() else extracted}")
            continue
        difference = same_parasitics(view, extracted)
        judge(f"parasitics {name}", difference is None, difference or f"{view.name} equals sign-off's {name} extraction but for its date")

    print(f"{'FAIL' if failures else 'PASS'} views_check: {len(failures)} failed {failures[:5]}")
    sys.exit(1 if failures else 0)


def split_tcl(text):
    """Words of a Tcl list as the harness writes them, braces around words with spaces or brackets."""
    words = re.findall(r"\{([^{}]*)\}|(\S+)", text)
    return [braced if braced or not bare else bare for braced, bare in words]


if __name__ == "__main__":
    main()
