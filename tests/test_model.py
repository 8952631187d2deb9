import filecmp
import math
import os
import random
import sys
import tempfile

import numpy

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))

import fdi_model as model
import make_vectors


def exact_twiddle(m, points):
    return complex(math.cos(2 * math.pi * m / points),
                   -math.sin(2 * math.pi * m / points))


def as_complex(values):
    return numpy.array([complex(i, q) for i, q in values])


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().split("\n")
    assert lines[0] == make_vectors.HEADER.strip()
    return [int(line, 16) for line in lines[1:] if line]


# TWIDDLES AND ROTATOR

def test_twiddle_points():
    assert model.twiddle64(0) == (1024, 0)
    assert model.twiddle64(16) == (0, -1024)
    assert model.twiddle64(8) == (724, -724)
    assert model.twiddle64(32) == (-1024, 0)
    assert model.twiddle64(48) == (0, 1024)
    assert model.twiddle64(1) == (1019, -100)
    for m in range(16):
        assert model.twiddle16(m) == model.twiddle64(4 * m)
    for real, imag in model.TWIDDLE64:
        assert model.fits(real, 12) and model.fits(imag, 12)


def test_twiddle_table_has_no_tie():
    for m in range(64):
        for value in (math.cos(2 * math.pi * m / 64), math.sin(2 * math.pi * m / 64)):
            scaled = 1024 * value
            if abs(scaled - round(scaled)) > 1e-9:
                assert abs(scaled - math.floor(scaled) - 0.5) > 1e-3


def test_rotator_rounds_half_up():
    # 724 * 128 = 90.5 * 1024 is a tie on both signs
    assert model.rotate((64, 64), model.twiddle64(8), 10) == ((91, 0), False)
    assert model.rotate((-64, -64), model.twiddle64(8), 10) == ((-90, 0), False)
    assert model.rotate((1, 0), model.twiddle64(8), 10) == ((1, -1), False)
    assert model.rotate((100, -7), model.twiddle64(0), 12) == ((100, -7), False)


def test_rotator_saturates():
    assert model.rotate((-512, 0), model.twiddle16(4), 10) == ((0, 511), True)
    assert model.rotate((511, 511), model.twiddle64(8), 10) == ((511, 0), True)
    assert model.rotate((-2048, -2048), model.twiddle64(8), 12) == ((-2048, 0), True)


# FFT

def rounding_bound(peak):
    """Worst error magnitude of a bin against the exact DFT for inputs of
    magnitude at most peak. Each rounding adds at most 0.5 LSB per component,
    each twiddle is off by at most delta, and both grow by the gain of the
    stages after them (4 in stages 3 and 4, 4 across the lanes)."""
    delta16 = max(abs(complex(*model.twiddle16(m)) / 1024 - exact_twiddle(m, 16))
                  for m in range(16))
    delta64 = max(abs(complex(*model.twiddle64(m)) / 1024 - exact_twiddle(m, 64))
                  for m in range(64))
    rounding = math.sqrt(2) / 2
    lane_rotator_in = 4 * peak
    lane_out = 16 * peak
    lane_error = 4 * (lane_rotator_in * delta16 + rounding)
    w64_error = lane_error * (1 + delta64) + lane_out * delta64 + rounding
    return 4 * w64_error


def frame_error(samples):
    bins, saturated = model.fft64(samples)
    assert not saturated
    exact = numpy.fft.fft(as_complex(samples))
    return as_complex(bins) - exact


def random_frames(count, low, high, seed):
    rng = random.Random(seed)
    return [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(64)]
            for _ in range(count)]


def test_fft_matches_dft_within_bound():
    frames = random_frames(200, -64, 63, 1) + random_frames(50, -90, 90, 2)
    for samples in frames:
        peak = max(abs(complex(i, q)) for i, q in samples)
        error = numpy.abs(frame_error(samples))
        assert error.max() <= rounding_bound(peak)


def test_fft_impulse_and_constant():
    impulse = [(0, 0)] * 64
    impulse[0] = (-128, 127)
    bins, saturated = model.fft64(impulse)
    assert bins == [(-128, 127)] * 64 and not saturated

    bins, saturated = model.fft64([(-128, -128)] * 64)
    assert bins[0] == (-8192, -8192) and bins[1:] == [(0, 0)] * 63
    assert not saturated


def test_rounding_is_unbiased():
    errors = numpy.array([frame_error(samples)
                          for samples in random_frames(400, -64, 63, 3)])
    mean = errors.mean(axis=0)
    assert numpy.abs(mean.real).max() < 0.5
    assert numpy.abs(mean.imag).max() < 0.5


def test_native_order():
    table = {0: [0, 16, 32, 48], 1: [8, 24, 40, 56], 5: [10, 26, 42, 58],
             10: [5, 21, 37, 53], 15: [15, 31, 47, 63]}
    for t, row in table.items():
        assert [model.native_bin(t, q) for q in range(4)] == row
    cycles = sorted(model.native_bin(t, q) for t in range(16) for q in range(4))
    assert cycles == list(range(64))

    samples = random_frames(1, -128, 127, 4)[0]
    bins, _ = model.fft64(samples)
    native, _ = model.fft64_native(samples)
    for t in range(16):
        for q in range(4):
            assert native[t][q] == bins[model.bitrev4(t) + 16 * q]


def test_fullscale_saturates_both_rotators():
    lane = 0
    w64 = 0
    for samples in make_vectors.group_frames(make_vectors.fullscale_stream(), False):
        trace = {}
        model.fft64(samples, trace)
        lane += trace["lane_saturations"] > 0
        w64 += trace["w64_saturations"] > 0
    assert lane >= 8 and w64 >= 8


def test_bins_file_matches_dft():
    beats = read_hex("random_beats.hex")
    bins = read_hex("random_bins.hex")
    samples = []
    for word in beats:
        samples.extend(model.unpack_beat(word))
    for g in range(1, 64):
        frame = samples[48 * g - 16:48 * g + 48]
        got = as_complex([model.unpack_bin(word) for word in bins[64 * g:64 * g + 64]])
        peak = max(abs(complex(i, q)) for i, q in frame)
        error = numpy.abs(got - numpy.fft.fft(as_complex(frame)))
        assert error.max() <= rounding_bound(peak)


# FRAMER

def converter_stream(samples, phase, extra_cycles=8):
    """Beats on three of every four cycles, the empty cycle at phase."""
    stream = []
    for _ in range(phase):
        stream.append((0, None))
    beats = [samples[4 * b:4 * b + 4] for b in range(len(samples) // 4)]
    cycle = phase
    while beats:
        if cycle % 4 == (phase + 3) % 4:
            stream.append((0, None))
        else:
            stream.append((1, beats.pop(0)))
        cycle += 1
    stream.extend([(0, None)] * extra_cycles)
    return stream


def counting_samples(count, base):
    return [((base + n) % 128, -((base + n) % 128)) for n in range(count)]


def test_framer_locks_and_overlaps():
    samples = counting_samples(4 * 48, 0)
    frames, errors = model.framer(converter_stream(samples, 2))
    assert errors == []
    assert [frame.sequence for frame in frames] == [0, 1, 2, 3]
    assert all(frame.kept for frame in frames)
    assert [frame.start for frame in frames] == [2, 18, 34, 50]
    assert frames[0].samples == [(0, 0)] * 16 + samples[:48]
    assert frames[2].samples == samples[80:144]
    assert not frames[0].carried and frames[3].carried


def test_framer_cadence_error():
    samples = counting_samples(5 * 48, 0)
    stream = converter_stream(samples, 0)

    # group 2 loses beat 5 (offset 6 from its first beat at cycle 32)
    assert stream[38][0] == 1
    stream[38] = (0, None)
    frames, errors = model.framer(stream)
    assert errors == [38]
    assert [(frame.sequence, frame.kept) for frame in frames] == [
        (0, True), (1, True), (2, False), (2, True), (3, True)]

    cancelled = frames[2]
    assert cancelled.samples[:16] == samples[80:96]
    # slot cycles 0 to 5 went out before the error: the overlap and beats 0, 1
    assert cancelled.samples[16:24] == samples[96:104]
    assert cancelled.samples[24:] == [(0, 0)] * 40

    after = frames[3]
    assert after.start == 48 and not after.carried
    assert after.samples == [(0, 0)] * 16 + samples[144:192]
    assert frames[4].samples == samples[176:240]


def test_framer_beat_in_empty_cycle():
    samples = counting_samples(3 * 48, 0)
    stream = converter_stream(samples, 0)

    # a beat in the empty cycle after the twelfth beat of group 0
    assert stream[15][0] == 0
    stream[15] = (1, [(1, 1)] * 4)
    frames, errors = model.framer(stream)
    assert errors[0] == 15
    assert frames[0].kept and frames[0].sequence == 0

    # cycle 16 follows a beat, so the framer relocks at cycle 20
    assert frames[1].start == 20 and not frames[1].carried
    assert frames[1].sequence == 1


def test_framer_pause_after_group():
    samples = counting_samples(3 * 48, 0)
    stream = converter_stream(samples[:48], 0, 0)
    stream.extend([(0, None)] * 5)
    stream.extend(converter_stream(samples[48:], 0))
    frames, errors = model.framer(stream)

    # no beat 16 cycles after the first group, so no overlap and no error
    assert errors == []
    assert [frame.start for frame in frames] == [0, 20, 36]
    assert [frame.sequence for frame in frames] == [0, 1, 2]
    assert frames[1].samples == [(0, 0)] * 16 + samples[48:96]
    assert frames[2].carried and frames[2].samples == samples[80:144]


def test_framer_enable():
    samples = counting_samples(4 * 48, 0)
    stream = converter_stream(samples, 0)
    enable = [True] * len(stream)
    enable[16] = False
    frames, errors = model.framer(stream, enable)
    assert frames[0].start == 0 and frames[0].sequence == 0

    # cycle 16 sees the enable clear, the framer hunts from cycle 20
    assert frames[1].start == 20 and frames[1].sequence == 1
    assert not frames[1].carried
    assert frames[1].samples[16:] == samples[60:108]

    # the last group runs out of beats
    assert errors == [64] and not frames[3].kept


# ROUTER AND BUFFERS

def one_cycle(entries, values):
    return model.port_writes([model.map_entry(*entry) for entry in entries], values)


def test_merge_two_halves():
    writes, dropped = one_cycle([(1, 0, 4), (1, 0, 5), (0, 0, 0), (0, 0, 0)],
                                ["a", "b", "c", "d"])
    assert writes == {0: (2, {0: "a", 1: "b"})} and dropped == []


def test_lower_lane_wins_half():
    writes, dropped = one_cycle([(0, 0, 0), (1, 1, 3), (1, 1, 3), (1, 1, 2)],
                                ["a", "b", "c", "d"])
    assert writes == {3: (1, {1: "b", 0: "d"})} and dropped == []


def test_conflict_drops_other_word():
    writes, dropped = one_cycle([(1, 2, 1), (1, 2, 5), (1, 2, 0), (1, 2, 3)],
                                ["a", "b", "c", "d"])
    assert writes == {4: (0, {1: "a", 0: "c"}), 5: (1, {1: "d"})}
    assert dropped == [1]


def test_route_frame_rules():
    bins = [(k, -k) for k in range(64)]

    # bins 0 and 8 (cycles 0 and 1) on one position, the later one stays
    entries = [model.map_entry(0, 0, 0)] * 64
    entries[0] = model.map_entry(1, 1, 6)
    entries[8] = model.map_entry(1, 1, 6)
    words, conflict = model.route_frame(bins, entries)
    assert not conflict
    assert words[1][3] == model.pack_bin((8, -8))
    assert sum(sum(subcarrier) for subcarrier in words) == words[1][3]

    # bin 1 (cycle 8) overwrites bin 8 (cycle 1)
    entries[1] = model.map_entry(1, 1, 6)
    words, _ = model.route_frame(bins, entries)
    assert words[1][3] == model.pack_bin((1, -1))

    # bin 16 asks for another word of bin 0's SRAM in cycle 0 and is dropped
    entries[16] = model.map_entry(1, 1, 2)
    words, conflict = model.route_frame(bins, entries)
    assert conflict and words[1][1] == 0


def test_contiguous_map():
    bins = [(k, 100 - k) for k in range(64)]
    words, conflict = model.route_frame(bins, model.contiguous_map())
    assert not conflict
    for s in range(4):
        for w in range(8):
            low = model.pack_bin(bins[16 * s + 2 * w])
            high = model.pack_bin(bins[16 * s + 2 * w + 1])
            assert words[s][w] == low | (high << 28)


def test_map_files():
    maps = read_hex("maps.hex")
    words = read_hex("map_words.hex")
    conflicts = read_hex("map_conflict.hex")
    assert len(maps) == 512 and len(words) == 1024 and len(conflicts) == 32
    assert conflicts[0:4] == [0] * 4 and conflicts[8:12] == [1] * 4
    assert words[5 * 128:6 * 128] == [0] * 128
    assert all(word < (1 << 56) for word in words)


# VECTORS

def test_vectors_reproducible():
    with tempfile.TemporaryDirectory() as fresh:
        make_vectors.main(["make_vectors.py", fresh])
        names = sorted(os.listdir(fresh))
        assert names == sorted(name for name in os.listdir(CASES) if name.endswith(".hex"))
        match, mismatch, errors = filecmp.cmpfiles(CASES, fresh, names, shallow=False)
        assert mismatch == [] and errors == []


if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("PASS", name)
            except Exception as error:
                failed += 1
                print("FAIL", name, repr(error))
    print("%d failed" % failed)
    sys.exit(1 if failed else 0)
