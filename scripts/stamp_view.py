#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

COMMENT = {".lib": ("/* ", " */"), ".v": ("// ", ""), ".spef": ("// ", "")}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: stamp_view.py SOURCE OUTPUT TEXT")
    source, output, text = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    if output.suffix not in COMMENT:
        sys.exit(f"stamp_view.py: no comment style for {output.suffix}")
    opening, closing = COMMENT[output.suffix]
    scratch = output.with_name(output.name + ".part")
    with open(source, "rb") as reader, open(scratch, "wb") as writer:
        writer.write(f"{opening}{text}{closing}\n".encode())
        shutil.copyfileobj(reader, writer, 1 << 20)
    scratch.replace(output)


if __name__ == "__main__":
    main()
