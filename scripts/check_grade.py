#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

failures = []


def judge(name, good, figure):
    print(f"{'PASS' if good else 'FAIL'} {name}: {figure}")
    if not good:
        failures.append(name)


def main():
    parser = argparse.ArgumentParser(description="speed grade settings against the grade's core period")
    parser.add_argument("grade", help="constraints/grade_GRADE.tcl")
    parser.add_argument("design", help="design file of the grade")
    parser.add_argument("config", help="sign-off configuration of the grade")
    parser.add_argument("--mode-files", nargs="+", required=True, help="mode files of the grade, func first")
    arguments = parser.parse_args()

    text = Path(arguments.grade).read_text()
    match = re.search(r"^set core_period ([0-9.]+)$", text, re.M)
    if not match:
        print(f"FAIL grade: no core period in {arguments.grade}")
        sys.exit(1)
    period_ps = float(match.group(1))
    print(f"core period {period_ps:g} ps from {arguments.grade}")

    # DESIGN FILE
    # The sign-off passes this period to every bench run, the power workload among them
    design = json.loads(Path(arguments.design).read_text())
    clocks = {clock["port"]: clock for clock in design.get("clocks", [])}
    clk = clocks.get("clk")
    judge("design clk period", clk is not None and abs(1000 * clk["period_ns"] - period_ps) < 1e-6,
          f"{None if clk is None else clk['period_ns']} ns in {arguments.design}")
    judge("design clk target", clk is not None and abs(1000 * clk.get("target_ns", -1) - period_ps) < 1e-6,
          f"{None if clk is None else clk.get('target_ns')} ns in {arguments.design}")

    # SIGN-OFF CONFIGURATION
    config = tomllib.loads(Path(arguments.config).read_text())
    judge("configuration design file", config.get("design") == arguments.design,
          f"{config.get('design')} in {arguments.config}")
    modes = {mode["name"]: mode.get("sdc", []) for mode in config.get("mode", [])}
    for name, path in zip(["func", "shift"], arguments.mode_files):
        judge(f"configuration {name} mode file", modes.get(name) == [path], f"{modes.get(name)} in {arguments.config}")
    limits_path = Path(config.get("include", ""))
    if not limits_path.is_file():
        judge("limits file", False, f"no file at {limits_path}")
    else:
        limits = tomllib.loads(limits_path.read_text())
        periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
                   if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
        judge("limits clk period", len(periods) == 1 and abs(1000 * periods[0] - period_ps) < 1e-6,
              f"{periods} ns in {limits_path}")
        bound = limits.get("timing", {}).get("max_delay_ns")
        judge("limits crossing bound", bound is not None and abs(1000 * bound - period_ps) < 1e-6,
              f"{bound} ns in {limits_path}")

    # MODE FILES
    # Each names the grade's file ahead of the shared one, or is the shared one
    for path in arguments.mode_files:
        mode_text = Path(path).read_text() if Path(path).is_file() else None
        if mode_text is None:
            judge(f"mode file {path}", False, "missing")
            continue
        sourced = re.findall(r"grade_(\d+)\.tcl", mode_text)
        grade = Path(arguments.grade).stem
        good = grade.removeprefix("grade_") in sourced
        judge(f"mode file {path}", good, f"sources {', '.join('grade_' + s for s in sourced) or 'no grade file'}")

    if failures:
        print(f"FAIL {len(failures)} of the grade's settings")
        sys.exit(1)
    print("PASS grade settings")


if __name__ == "__main__":
    main()
