import re
import sys

counts = {}
areas = {}
with open(sys.argv[1]) as stat:
    for line in stat:
        match = re.match(r"\s+(\d+)\s+([\d.Ee+-]+)\s+(\S+_ASAP7_75t_\w+|fakeregfile_\w+)\s*$", line)
        if match:
            number, area, cell = match.groups()
            counts[cell] = counts.get(cell, 0) + int(number)
            areas[cell] = areas.get(cell, 0.0) + float(area)

if not counts:
    sys.exit(f"no cells found in {sys.argv[1]}")


def total(test):
    return sum(number for cell, number in counts.items() if test(cell))


def area(test):
    return sum(value for cell, value in areas.items() if test(cell))


def is_macro(cell):
    return cell.startswith("fakeregfile")


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_flop(cell):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None


cells = total(lambda cell: not is_macro(cell))
rows = [
    ("cells", cells),
    ("cells without buffers", total(lambda cell: not is_macro(cell) and not is_buffer(cell))),
    ("buffers", total(is_buffer)),
    ("inverters", total(lambda cell: cell.startswith("INV"))),
    ("flops", total(is_flop)),
    ("clock gates", total(lambda cell: cell.startswith("ICG"))),
    ("macros", total(is_macro)),
    ("cell area um2", round(area(lambda cell: not is_macro(cell)), 1)),
    ("macro area um2", round(area(is_macro), 1)),
    ("SLVT cells %", round(100.0 * total(lambda cell: cell.endswith("_SL")) / cells, 1)),
]
for name, value in rows:
    print(f"{name:24s} {value}")
