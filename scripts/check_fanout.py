#!/usr/bin/env python3
import argparse
import re
import sys

from design_files import BUFFER, INVERTER, REGISTER, connectivity, fail, outputs_of, read_design, read_lef

LIMIT = 32
GROUPS = {
    "fft control": ["u_fft.*.phase*", "u_fft.u_cross.count*"],
    "twiddle address": ["u_fft.*rotator.phase*", "u_fft.*rotator.g_rotate.twiddle_*"],
    "map lookup": ["u_router.lookup_lane*.phase*", "u_router.lookup_lane*.target*", "u_router.bc_port*"],
}


def pattern(text):
    return re.compile(".*".join(map(re.escape, text.split("*"))) + r"(\[\d+\])*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="routed netlist (.v), DEF or database")
    arguments = parser.parse_args()
    masters = read_lef()
    design = read_design(arguments.design)
    drivers, sinks = connectivity(design, masters)
    outputs = outputs_of(design, masters)
    master_of = {name: entry[0] for name, entry in design.components.items()}

    def leaves(net):
        """Sinks behind the net, looking through buffers and inverters."""
        count, waiting, seen = 0, [net], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, _ in sinks.get(current, []):
                if instance != "PIN" and (BUFFER.match(master_of[instance]) or INVERTER.match(master_of[instance])):
                    waiting.extend(outputs.get(instance, {}).values())
                else:
                    count += 1
        return count

    registers = [name for name, master in master_of.items() if REGISTER.match(master)]
    failed = False
    for group, patterns in GROUPS.items():
        found = {}
        for text in patterns:
            matched = [name for name in registers if pattern(text).match(name.split("$")[0])]
            if not matched:
                fail(f"{group}: {text} matches no register")
            for name in matched:
                found[name] = max(leaves(net) for net in outputs.get(name, {}).values()) if outputs.get(name) else 0
        worst = max(found, key=found.get)
        over = sorted(name for name, count in found.items() if count > LIMIT)
        good = not over
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'} fanout {group}: {len(found)} registers, worst {found[worst]} sinks at {worst}, {len(over)} over {LIMIT} {over[:3]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
