#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from design_files import fail

SPREAD_PS = 100.0
STAGES = {
    "fft_stage1": ["u_fft.g_lane*.u_stage1.*"],
    "fft_stage2": ["u_fft.g_lane*.u_stage2.*"],
    "fft_lane_rotator": ["u_fft.g_lane*.u_lane_rotator.*"],
    "fft_stage3": ["u_fft.g_lane*.u_stage3.*"],
    "fft_stage4": ["u_fft.g_lane*.u_stage4.*"],
    "fft_w64_rotator": ["u_fft.g_lane*.u_w64_rotator.*"],
    "fft_cross1": ["u_fft.u_cross.a*", "u_fft.u_cross.b*"],
    "fft_cross2": ["u_fft.u_cross.out_i*", "u_fft.u_cross.out_q*"],
    "router_lookup": ["u_router.lookup_lane*.target*"],
    "router_broadcast": ["u_router.bc_*"],
    "router_bank_port": ["u_bank*.write_port*.u_port.*"],
}
RESETS = ["u_core_reset_sync.*", "u_apb_reset_sync.*"]
PATH = re.compile(r"^(\S+) \([^)]*\)\s+(\S+)/(\w+) \(\S+\)\s+(-?[\d.]+)\s*$", re.M)


def pattern(names):
    return re.compile("|".join(".*".join(map(re.escape, name.split("*"))) for name in names) + r"$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", help="report_checks -path_delay max -format summary -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint, in ps")
    parser.add_argument("--stages", action="store_true", help="print the stage map for the flow's ECO and stop")
    arguments = parser.parse_args()
    if arguments.stages:
        print(f"spread {SPREAD_PS:g}")
        print("resets " + " ".join(RESETS))
        for stage, names in STAGES.items():
            print(f"{stage} " + " ".join(names))
        return
    if arguments.report is None:
        fail("no report given")
    if not Path(arguments.report).exists():
        fail(f"no report at {arguments.report}")
    text = Path(arguments.report).read_text(errors="replace").replace("\\", "")
    paths = PATH.findall(text)
    if not paths:
        fail(f"no paths in {arguments.report}")
    resets, stages = pattern(RESETS), {stage: pattern(names) for stage, names in STAGES.items()}
    worst = {}
    for start, instance, pin, slack in paths:
        if resets.match(start):
            continue
        register = instance.split("$")[0]
        for stage, registers in stages.items():
            if registers.match(register) and (stage not in worst or float(slack) < worst[stage][0]):
                worst[stage] = (float(slack), start, f"{instance}/{pin}")
    missing = [stage for stage in STAGES if stage not in worst]
    if missing:
        fail(f"no path into {missing} among {len(paths)} paths")
    for stage, (slack, start, end) in worst.items():
        print(f"{stage} {slack:.1f} ps from {start} to {end}")
    low, high = min(worst, key=lambda stage: worst[stage][0]), max(worst, key=lambda stage: worst[stage][0])
    spread = worst[high][0] - worst[low][0]
    good = spread <= SPREAD_PS
    print(f"{'PASS' if good else 'FAIL'} stage_balance: worst slacks {spread:.1f} ps apart, {low} to {high} (at most {SPREAD_PS:g} ps)")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
