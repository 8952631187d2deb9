#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("LVT", "SLVT")

HEADER = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
EXPRESSION = re.compile(r"^[\w\s!*+^()]*$")
JUXTAPOSED = re.compile(r"[\w)]\s+[\w(!]|\)\s*\(|\w\s*\(|\)\s*\w")
STATE_GROUPS = ("ff", "latch", "statetable")
CONSTANT = {"L": "1'b0", "H": "1'b1"}


def fail(message):
    print(f"FAIL liberty_models: {message}")
    sys.exit(1)


def library_files():
    """One typical-corner file of each group and flavour; the newest when the kit has several."""
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(LIBRARY.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {flavour} Liberty under {LIBRARY}")
            files.append(found[-1])
    return files


def read_cells(path):
    """{cell: {"pins": {pin: {attribute: value}}, "state": (group, variables, {attribute: value}) or None, "gate": kind}}"""
    cells, stack, cell, target = {}, [], None, None
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            header = HEADER.match(line)
            if line.count("{") != (1 if header else 0):
                fail(f"{path.name}:{number}: cannot read '{line[:60]}'")
            if header:
                stack.append(header[1])
                if header[1] == "cell" and len(stack) == 2:
                    cell = cells.setdefault(header[2].strip(), {"pins": {}, "state": None, "gate": None})
                elif header[1] == "pin" and len(stack) == 3:
                    target = cell["pins"].setdefault(header[2].strip(), {})
                elif header[1] in STATE_GROUPS and len(stack) == 3:
                    variables = [word.strip(' "') for word in header[2].split(",")]
                    cell["state"] = (header[1], variables, {})
                    target = cell["state"][2]
            attribute = ATTRIBUTE.match(line)
            if attribute and len(stack) == 2 and stack[-1] == "cell" and attribute[1] == "clock_gating_integrated_cell":
                cell["gate"] = attribute[2].strip()
            elif attribute and len(stack) == 3 and stack[-1] in ("pin",) + STATE_GROUPS:
                target[attribute[1]] = attribute[2].strip()
            for _ in range(line.count("}")):
                if not stack:
                    fail(f"{path.name}:{number}: unbalanced braces")
                stack.pop()
    if stack:
        fail(f"{path.name}: unbalanced braces at the end")
    return cells


def verilog(expression, cell):
    if not EXPRESSION.match(expression) or JUXTAPOSED.search(expression):
        fail(f"{cell}: unsupported function '{expression}'")
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def ports(name, pins):
    directions = {pin: attributes.get("direction") for pin, attributes in pins.items()}
    lines = [f"  input  {pin};" for pin, direction in directions.items() if direction == "input"]
    lines += [f"  output {pin};" for pin, direction in directions.items() if direction == "output"]
    listed = ", ".join(pin for pin, direction in directions.items() if direction in ("input", "output"))
    return [f"module {name} ({listed});"] + lines


def outputs(name, pins):
    lines = []
    for pin, attributes in pins.items():
        if attributes.get("direction") != "output":
            continue
        if "function" not in attributes:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog(attributes['function'], name)};")
    return lines


def flop(name, cell):
    _, variables, attributes = cell["state"]
    if "clocked_on" not in attributes or "next_state" not in attributes:
        fail(f"{name}: ff group without clocked_on or next_state")
    state = variables[0]
    lines = [f"  reg {state};"]
    if len(variables) > 1:
        lines.append(f"  wire {variables[1]} = ~{state};")
    lines.append(f"  wire clock = {verilog(attributes['clocked_on'], name)};")
    events = ["posedge clock"]
    for control in ("clear", "preset"):
        if control in attributes:
            lines.append(f"  wire {control} = {verilog(attributes[control], name)};")
            events.append(f"posedge {control}")
    lines.append(f"  always @({' or '.join(events)})")
    if "clear" in attributes and "preset" in attributes:
        both = CONSTANT.get(attributes.get("clear_preset_var1"), "1'bx")
        lines.append(f"    if (clear && preset) {state} <= {both};")
        lines.append(f"    else if (clear) {state} <= 1'b0;")
        lines.append(f"    else if (preset) {state} <= 1'b1;")
        lines.append(f"    else {state} <= {verilog(attributes['next_state'], name)};")
    elif "clear" in attributes or "preset" in attributes:
        control = "clear" if "clear" in attributes else "preset"
        lines.append(f"    if ({control}) {state} <= 1'b{int(control == 'preset')};")
        lines.append(f"    else {state} <= {verilog(attributes['next_state'], name)};")
    else:
        lines.append(f"    {state} <= {verilog(attributes['next_state'], name)};")
    return lines


def clock_gate(name, cell):
    roles = {}
    for pin, attributes in cell["pins"].items():
        for role in ("clock", "enable", "test", "out"):
            if attributes.get(f"clock_gate_{role}_pin") == "true":
                roles[role] = pin
    if cell["gate"] != "latch_posedge_precontrol" or set(roles) != {"clock", "enable", "test", "out"}:
        fail(f"{name}: clock gate '{cell['gate']}' with pins {roles} is not modelled")
    return [
        "  reg open;",
        f"  always @(*) if (!{roles['clock']}) open = {roles['enable']} | {roles['test']};",
        f"  assign {roles['out']} = {roles['clock']} & open;",
    ]


def model(name, cell):
    if cell["gate"]:
        body = clock_gate(name, cell)
    elif cell["state"] is None:
        body = outputs(name, cell["pins"])
    elif cell["state"][0] == "ff":
        body = flop(name, cell) + outputs(name, cell["pins"])
    else:
        return None
    return "\n".join(ports(name, cell["pins"]) + body + ["endmodule", ""])


def physical_stubs(netlist, modelled):
    """Empty modules for the pinless cells of a netlist (taps and fillers) that no Liberty describes."""
    text = Path(netlist).read_text(errors="replace")
    pinless = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", text, re.M)) - set(modelled)
    return [f"module {name} ();\nendmodule\n" for name in sorted(pinless)]


def write_models(output, netlist=None):
    """Writes the models and returns {cell: {pin: direction}} of the modelled cells."""
    modules, modelled, skipped = [], {}, []
    for path in library_files():
        for name, cell in read_cells(path).items():
            text = model(name, cell)
            if text is None:
                skipped.append(name)
                continue
            modules.append(text)
            modelled[name] = {pin: attributes.get("direction") for pin, attributes in cell["pins"].items()}
    if not modules:
        fail("no cells read")
    stubs = physical_stubs(netlist, modelled) if netlist else []
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(modules + stubs))
    print(f"liberty_models: {len(modules)} cells and {len(stubs)} pinless stubs in {output}, {len(skipped)} latches left out")
    return modelled


def main():
    parser = argparse.ArgumentParser(description="Zero-delay Verilog models of the ASAP7 LVT and SLVT cells")
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("--netlist", help="add empty modules for the pinless cells of this netlist")
    arguments = parser.parse_args()
    write_models(arguments.output, arguments.netlist)


if __name__ == "__main__":
    main()
