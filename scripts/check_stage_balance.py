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
    "router_lookup": ["u_router.lookup_lane*.entry*"],
    "router_broadcast": ["u_router.bc_*"],
    "router_bank_port": ["u_bank*.write_port*.u_port.*"],
}
ENDPOINT = re.compile(r"^(\S+)/(\w+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", re.M)


def pattern(text):
    return re.compile(".*".join(map(re.escape, text.split("*"))) + r"$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1, in ps")
    arguments = parser.parse_args()
    if not Path(arguments.report).exists():
        fail(f"no report at {arguments.report}")
    text = Path(arguments.report).read_text(errors="replace").replace("\\", "")
    ends = ENDPOINT.findall(re.sub(r"\n\s+(?=\()", " ", text))
    if not ends:
        fail(f"no endpoints in {arguments.report}")
    worst = {}
    for instance, pin, _, required, actual, slack in ends:
        register = instance.split("$")[0]
        for stage, patterns in STAGES.items():
            if any(pattern(text).match(register) for text in patterns):
                if stage not in worst or float(slack) < worst[stage][0]:
                    worst[stage] = (float(slack), float(actual), f"{instance}/{pin}")
    missing = [stage for stage in STAGES if stage not in worst]
    if missing:
        fail(f"no endpoint of {missing} in {len(ends)} endpoints")
    for stage, (slack, actual, endpoint) in worst.items():
        print(f"{stage} slack {slack:.1f} ps arrival {actual:.1f} ps at {endpoint}")
    low, high = min(worst, key=lambda stage: worst[stage][0]), max(worst, key=lambda stage: worst[stage][0])
    spread = worst[high][0] - worst[low][0]
    good = spread <= SPREAD_PS
    print(f"{'PASS' if good else 'FAIL'} stage_balance: worst slacks {spread:.1f} ps apart, {low} to {high} (at most {SPREAD_PS:g} ps)")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
