#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_lef(path):
    """Outline and pins of the first macro: name -> (direction, use, sorted shapes)."""
    text = Path(path).read_text(errors="replace")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"FAIL pin {name} of {path}: a RECT without a layer")
                shapes.append((layer, *(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            sys.exit(f"FAIL pin {name} of {path} has no shapes")
        pins[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    if not pins:
        sys.exit(f"FAIL no pins in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description="two abstracts of one block: outline, signal and supply pins")
    parser.add_argument("reference")
    parser.add_argument("other")
    arguments = parser.parse_args()
    size, pins = read_lef(arguments.reference)
    other_size, other_pins = read_lef(arguments.other)

    failures = []
    if size != other_size:
        failures.append(f"outline {size[0]} x {size[1]} um against {other_size[0]} x {other_size[1]} um")
    for name in sorted(set(pins) - set(other_pins)):
        failures.append(f"pin {name} only in {arguments.reference}")
    for name in sorted(set(other_pins) - set(pins)):
        failures.append(f"pin {name} only in {arguments.other}")
    for name in sorted(set(pins) & set(other_pins)):
        if pins[name] != other_pins[name]:
            failures.append(f"pin {name}: {pins[name][:2]} {pins[name][2][:2]} against "
                            f"{other_pins[name][:2]} {other_pins[name][2][:2]}")

    supplies = sum(1 for pin in pins.values() if pin[1] in ("POWER", "GROUND"))
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {len(pins) - supplies} signal and {supplies} supply pins, outline {size[0]} x {size[1]} um: "
          f"{len(failures)} differences")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
