#!/usr/bin/env python3
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fdi_model as model

# Cycles from in_start to the saturation output for the element at input
# position 0 of each rotator: the lane rotator sees stage 2's output at cycle
# 14 and clips it in its third step, the W64 rotator sees stage 4's output at
# cycle 22 and clips it in its fourth step, and the event is registered once.
LANE_ROTATOR_CYCLE = 14 + 3 + 1
W64_ROTATOR_CYCLE = 22 + 4 + 1
MASK_BITS = 48


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def frame_mask(samples):
    trace = {}
    bins, saturated = model.fft64(samples, trace)
    mask = 0
    for lane in range(model.LANES):
        v = trace["stage2"][lane]
        for a in range(2):
            for b in range(2):
                for n3 in range(4):
                    _, clipped = model.rotate(v[a][b][n3], model.twiddle16(n3 * (a + 2 * b)),
                                              model.LANE_ROTATOR_BITS)
                    if clipped:
                        mask |= 1 << (LANE_ROTATOR_CYCLE + 8 * a + 4 * b + n3)
        lane_bins = trace["lane_output"][lane]
        for t in range(model.LANE_POINTS):
            k1 = model.bitrev4(t)
            _, clipped = model.rotate(lane_bins[k1], model.TWIDDLE64[(lane * k1) % model.FFT_POINTS],
                                      model.W64_ROTATOR_BITS)
            if clipped:
                mask |= 1 << (W64_ROTATOR_CYCLE + t)
    if bool(mask) != saturated:
        raise SystemExit("saturation cycles disagree with the model's flag")
    return mask


def main(argv):
    if len(argv) != 3:
        raise SystemExit("usage: make_saturation.py NAME OUT")
    name, out = argv[1], argv[2]
    cases = os.path.join(ROOT, "tests", "cases")
    beats = read_hex(os.path.join(cases, name + "_beats.hex"))
    flags = read_hex(os.path.join(cases, name + "_sat.hex"))
    groups = [beats[12 * g:12 * g + 12] for g in range(len(beats) // 12)]
    if len(groups) != len(flags):
        raise SystemExit("%s: %d groups but %d flags" % (name, len(groups), len(flags)))

    words = []
    tail = [(0, 0)] * model.OVERLAP
    for g, group in enumerate(groups):
        samples = [z for beat in group for z in model.unpack_beat(beat)]
        masks = [frame_mask(tail + samples), frame_mask([(0, 0)] * model.OVERLAP + samples)]
        for bit, mask in enumerate(masks):
            if bool(mask) != bool((flags[g] >> bit) & 1):
                raise SystemExit("%s group %d: saturation differs from %s_sat.hex" % (name, g, name))
        words.extend(masks)
        tail = samples[-model.OVERLAP:]

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, name + "_satcycles.hex"), "w") as handle:
        for word in words:
            handle.write("%012x\n" % word)
    print("%s: %d groups, %d saturating frames" % (name, len(groups), sum(1 for w in words if w)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
