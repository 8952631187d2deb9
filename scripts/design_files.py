import os
import re
import shutil
import subprocess
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)  # name: direction
    shapes: dict = field(default_factory=dict)  # name: [(layer, x0, y0, x1, y1)]


def read_lef(paths=None):
    """Masters of the kit's LEFs, or of the files given."""
    masters, master, pin, layer = {}, None, None, None
    for path in paths or sorted(KIT_LEF.glob("*.lef")):
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or words[0] == "SITE" and master is None:
                master = masters.setdefault(words[1], Master(words[1], "SITE" if words[0] == "SITE" else ""))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and master.kind != "SITE":
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin:
                master.pins[pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                master.pins[pin] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                master.shapes.setdefault(pin, []).append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master, pin = None, None
    if not masters:
        fail(f"no LEF masters found under {KIT_LEF}")
    return masters


@dataclass
class Design:
    units: float = 1000.0
    die: tuple = ()
    rows: list = field(default_factory=list)  # (x0, y0, x1, y1) in um
    components: dict = field(default_factory=dict)  # name: (master, status, x, y, orientation, halo)
    pins: dict = field(default_factory=dict)  # name: (net, direction, use, layer, x, y)
    nets: dict = field(default_factory=dict)  # name: [(instance or "PIN", pin)]
    layers: dict = field(default_factory=dict)  # signal net: set of routed layers
    supplies: dict = field(default_factory=dict)  # supply net: [(layer, x0, y0, x1, y1)]
    blockages: list = field(default_factory=list)  # (x0, y0, x1, y1) of placement blockages


def _statements(path):
    """(section, words) for each statement of a DEF."""
    section, words = "", []
    opener = open if not str(path).endswith(".gz") else __import__("gzip").open
    with opener(path, "rt", errors="replace") as text:
        for line in text:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "END" and not words:
                section = ""
                continue
            for part in parts:
                if part == ";":
                    if words and not section and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                        section = words[0]
                    else:
                        yield section, words
                    words = []
                else:
                    words.append(part)


def _points(words):
    return [(float(words[at + 1]), float(words[at + 2])) for at, word in enumerate(words[:-2]) if word == "(" and words[at + 1] != "*"]


def _segments(words, scale):
    """(layer, box) of each wire of a ROUTED or NEW part; * repeats the previous coordinate."""
    found, layer, width, last = [], None, 0.0, None
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words):
            layer, last = words[at + 1], None
            width = float(words[at + 2]) / scale if at + 2 < len(words) and words[at + 2].isdigit() else 0.0
            at += 2
            continue
        if word == "(" and layer:
            x, y = words[at + 1], words[at + 2]
            point = (float(x) / scale if x != "*" else last[0], float(y) / scale if y != "*" else last[1])
            if last:
                half = width / 2
                found.append((layer, min(point[0], last[0]) - half, min(point[1], last[1]) - half,
                              max(point[0], last[0]) + half, max(point[1], last[1]) + half))
            last = point
            at += 3
            continue
        if word == "RECT" and at + 1 < len(words) and words[at + 1] != "(":
            box = [float(value) / scale for value in words[at + 2:at + 9] if value not in "()"]
            found.append((words[at + 1], *box[:4]))
            at += 9
            continue
        if word == "RECT" and layer:
            found.append((layer, *last, *last) if last else (layer, 0.0, 0.0, 0.0, 0.0))
            at += 6
            continue
        at += 1
    return found


def read_def(path):
    design = Design()
    if not Path(path).exists():
        fail(f"no DEF at {path}")
    for section, words in _statements(path):
        if not words:
            continue
        if not section and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design.units = float(words[3])
        elif not section and words[0] == "DIEAREA":
            points = [(x / design.units, y / design.units) for x, y in _points(words)]
            xs, ys = zip(*points)
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif not section and words[0] == "ROW":
            x, y = float(words[3]) / design.units, float(words[4]) / design.units
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = (float(words[11]) / design.units, float(words[12]) / design.units) if "STEP" in words else (0.0, 0.0)
            design.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
        elif section == "COMPONENTS" and words[0] == "-":
            status, x, y, orientation, halo = "UNPLACED", 0.0, 0.0, "N", None
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x, y = float(words[at + 2]) / design.units, float(words[at + 3]) / design.units
                    orientation = words[at + 5]
                elif word == "HALO":
                    halo = tuple(float(value) / design.units for value in words[at + 1:at + 5])
            design.components[words[1].replace("\\", "")] = (words[2], status, x, y, orientation, halo)
        elif section == "PINS" and words[0] == "-":
            net = direction = use = layer = None
            x = y = None
            box = (0.0, 0.0, 0.0, 0.0)
            for at, word in enumerate(words):
                following = words[at + 1] if at + 1 < len(words) else ""
                if word == "NET":
                    net = following.replace("\\", "")
                elif word == "DIRECTION":
                    direction = following
                elif word == "USE":
                    use = following
                elif word == "LAYER" and layer is None:
                    layer = following
                    box = tuple(value / design.units for point in _points(words[at:at + 12]) for value in point)
                elif word in ("PLACED", "FIXED") and x is None:
                    x, y = float(words[at + 2]) / design.units, float(words[at + 3]) / design.units
            if x is not None and len(box) == 4:
                x, y = x + (box[0] + box[2]) / 2, y + (box[1] + box[3]) / 2
            design.pins[words[1].replace("\\", "")] = (net, direction, use, layer, x, y)
        elif section == "NETS" and words[0] == "-":
            connections, at = [], 2
            while at + 3 < len(words) and words[at] == "(":
                connections.append((words[at + 1].replace("\\", ""), words[at + 2].replace("\\", "")))
                at += 4
            design.nets[words[1].replace("\\", "")] = connections
            routed = {segment[0] for segment in _segments(words, design.units)}
            if routed:
                design.layers[words[1].replace("\\", "")] = routed
        elif section == "SPECIALNETS" and words[0] == "-":
            design.supplies.setdefault(words[1], []).extend(_segments(words, design.units))
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT" and "SOFT" not in words:
            points = [(x / design.units, y / design.units) for x, y in _points(words)]
            for first, second in zip(points[::2], points[1::2]):
                design.blockages.append((*first, *second))
    return design


def read_verilog(path):
    """Components, nets and ports of a flat gate-level netlist."""
    if not Path(path).exists():
        fail(f"no netlist at {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
    design = Design()
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in text.split(";"):
        port = re.match(r"\s*(?:module\s+\S+\s*\(.*?\)\s*)?(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if port:
            bits = range(min(int(port[2]), int(port[3])), max(int(port[2]), int(port[3])) + 1) if port[2] else [None]
            for base in re.split(r"[\s,]+", port[4].strip()):
                for bit in bits:
                    label = base.lstrip("\\") if bit is None else f"{base.lstrip(chr(92))}[{bit}]"
                    design.pins[label] = (label, port[1].upper(), "SIGNAL", None, None, None)
                    design.nets.setdefault(label, []).append(("PIN", label))
            continue
        match = re.match(rf"\s*{name}\s+{name}\s*\((.*)\)\s*$", statement, re.S)
        if not match or match[1] in ("module", "wire", "assign", "endmodule", "reg", "supply0", "supply1"):
            continue
        instance = match[2].lstrip("\\")
        design.components[instance] = (match[1], "PLACED", 0.0, 0.0, "N", None)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match[3]):
            if net:
                design.nets.setdefault(net.lstrip("\\").strip(), []).append((instance, pin))
    for assigned, source in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        design.nets.setdefault(source.lstrip("\\"), []).extend(design.nets.pop(assigned.lstrip("\\"), []))
    return design


def read_design(path):
    if str(path).endswith(".odb"):
        written = def_of(path)
        design = read_def(written)
        shutil.rmtree(written.parent)
        return design
    return read_verilog(path) if str(path).endswith((".v", ".v.gz")) else read_def(path)


def def_of(odb):
    """A DEF of an OpenROAD database, written beside it in a temporary folder."""
    if not Path(odb).exists():
        fail(f"no database at {odb}")
    folder = Path(tempfile.mkdtemp(prefix="def_"))
    script, target = folder / "write.tcl", folder / (Path(odb).stem + ".def")
    script.write_text(f"read_db {{{Path(odb).resolve()}}}\nwrite_def {{{target}}}\n")
    try:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], check=True,
                       stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=900)
    except (OSError, subprocess.SubprocessError) as error:
        fail(f"openroad could not write a DEF of {odb}: {error}")
    if not target.exists():
        fail(f"openroad wrote no DEF of {odb}")
    return target


def connectivity(design, masters):
    """{net: driver} and {net: [sinks]}, each an (instance or "PIN", pin). A block input drives its net, an output sinks it."""
    drivers, sinks = {}, {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = "OUTPUT" if design.pins.get(pin, (None, "INPUT"))[1] == "INPUT" else "INPUT"
            else:
                master = masters.get(design.components.get(instance, ("",))[0])
                direction = master.pins.get(pin) if master else None
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            elif direction in ("INPUT", "INOUT"):
                sinks.setdefault(net, []).append((instance, pin))
    return drivers, sinks


def outputs_of(design, masters):
    """{instance: {pin: net}} for the output pins of every component."""
    found = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            master = masters.get(design.components.get(instance, ("",))[0])
            if master and master.pins.get(pin) == "OUTPUT":
                found.setdefault(instance, {})[pin] = net
    return found


def inputs_of(design, masters):
    """{instance: {pin: net}} for the input pins of every component."""
    found = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            master = masters.get(design.components.get(instance, ("",))[0])
            if master and master.pins.get(pin) == "INPUT":
                found.setdefault(instance, {})[pin] = net
    return found


def component_box(design, masters, name):
    master, _, x, y, orientation, _ = design.components[name]
    cell = masters[master]
    width, height = (cell.height, cell.width) if orientation in ("E", "W", "FE", "FW") else (cell.width, cell.height)
    return (x, y, x + width, y + height)


def core_box(design, masters):
    """The rows' bounding box."""
    if not design.rows:
        fail("the DEF has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        size = masters.get(site)
        if size is None:
            fail(f"no LEF site {site}")
        width = count_x * (step_x or size.width)
        height = count_y * (step_y or size.height) if count_y > 1 else size.height
        boxes.append((x, y, x + width, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def physical_only(master):
    return master is not None and master.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST")
