import math

FFT_POINTS = 64
LANES = 4
LANE_POINTS = 16
OVERLAP = 16
NEW_SAMPLES = 48
BEATS_PER_GROUP = 12
CYCLES_PER_FRAME = 16
SUBCARRIERS = 4
POSITIONS = 16
WORDS_PER_FRAME = 8

SAMPLE_BITS = 8
BIN_BITS = 14
TWIDDLE_BITS = 12
TWIDDLE_ONE = 1024
LANE_ROTATOR_BITS = 10
W64_ROTATOR_BITS = 12


# TWIDDLES

def _round_half_up(value):
    return math.floor(value + 0.5)


def twiddle64(m):
    m %= FFT_POINTS
    angle = 2.0 * math.pi * m / FFT_POINTS
    real = _round_half_up(TWIDDLE_ONE * math.cos(angle))
    imag = -_round_half_up(TWIDDLE_ONE * math.sin(angle))
    return (real, imag)


def twiddle16(m):
    return twiddle64(4 * m)


TWIDDLE64 = [twiddle64(m) for m in range(FFT_POINTS)]


# ARITHMETIC

def signed_range(bits):
    return (-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def fits(value, bits):
    low, high = signed_range(bits)
    return low <= value <= high


def check_width(z, bits, where):
    if not (fits(z[0], bits) and fits(z[1], bits)):
        raise ArithmeticError("%s: %r exceeds %d bits" % (where, z, bits))


def add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def sub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def times_minus_j(z):
    return (z[1], -z[0])


def saturate(value, bits):
    low, high = signed_range(bits)
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def round_product(p):
    return (p + TWIDDLE_ONE // 2) >> 10


def rotate(z, w, bits):
    """Full-precision complex product, each component rounded half up once,
    then saturated to bits. Returns (value, saturated)."""
    real = z[0] * w[0] - z[1] * w[1]
    imag = z[0] * w[1] + z[1] * w[0]
    real, real_sat = saturate(round_product(real), bits)
    imag, imag_sat = saturate(round_product(imag), bits)
    return (real, imag), (real_sat or imag_sat)


def butterfly(x, y, negate, minus_j):
    """x + (-j)^minus_j * (-1)^negate * y, exact."""
    if minus_j:
        y = times_minus_j(y)
    return sub(x, y) if negate else add(x, y)


# FFT

def bitrev4(t):
    return ((t & 1) << 3) | ((t & 2) << 1) | ((t & 4) >> 1) | ((t & 8) >> 3)


def lane_fft16(y, trace=None):
    """16-point radix-2^2 DIF of one lane. Returns (Y in natural order of k1,
    number of saturated rotator outputs)."""
    saturations = 0

    # stage 1, delay 8
    u = [[None] * 8 for _ in range(2)]
    for a in range(2):
        for n in range(8):
            u[a][n] = butterfly(y[n], y[n + 8], a, 0)
            check_width(u[a][n], 9, "stage 1")

    # stage 2, delay 4
    v = [[[None] * 4 for _ in range(2)] for _ in range(2)]
    for a in range(2):
        for b in range(2):
            for n3 in range(4):
                v[a][b][n3] = butterfly(u[a][n3], u[a][n3 + 4], b, a)
                check_width(v[a][b][n3], 10, "stage 2")

    # lane rotator
    w = [[[None] * 4 for _ in range(2)] for _ in range(2)]
    for a in range(2):
        for b in range(2):
            for n3 in range(4):
                twiddle = twiddle16(n3 * (a + 2 * b))
                w[a][b][n3], saturated = rotate(v[a][b][n3], twiddle,
                                                LANE_ROTATOR_BITS)
                saturations += saturated

    # stages 3 and 4, delays 2 and 1
    result = [None] * LANE_POINTS
    for a in range(2):
        for b in range(2):
            s = [[None] * 2 for _ in range(2)]
            for c in range(2):
                for m2 in range(2):
                    s[c][m2] = butterfly(w[a][b][m2], w[a][b][m2 + 2], c, 0)
                    check_width(s[c][m2], 11, "stage 3")
            for c in range(2):
                for d in range(2):
                    k3 = c + 2 * d
                    value = butterfly(s[c][0], s[c][1], d, c)
                    check_width(value, 12, "stage 4")
                    result[a + 2 * b + 4 * k3] = value

    if trace is not None:
        trace.setdefault("stage1", []).append(u)
        trace.setdefault("stage2", []).append(v)
        trace.setdefault("lane_rotator", []).append(w)
        trace.setdefault("lane_output", []).append(result)
        trace["lane_saturations"] = trace.get("lane_saturations", 0) + saturations
    return result, saturations


def fft64(samples, trace=None):
    """64-point FFT of 64 (I, Q) samples. Returns (bins in natural order,
    saturated). Pass a dict as trace to get the stage values and the
    saturation counts of each rotator."""
    if len(samples) != FFT_POINTS:
        raise ValueError("fft64 takes 64 samples")
    for z in samples:
        check_width(z, SAMPLE_BITS, "input")

    # lane pipelines
    lane_bins = []
    lane_saturations = 0
    for lane in range(LANES):
        y = [samples[LANES * c + lane] for c in range(LANE_POINTS)]
        result, saturations = lane_fft16(y, trace)
        lane_bins.append(result)
        lane_saturations += saturations

    # W64 rotator
    w64_saturations = 0
    rotated = [[None] * LANE_POINTS for _ in range(LANES)]
    for lane in range(LANES):
        for k1 in range(LANE_POINTS):
            twiddle = TWIDDLE64[(lane * k1) % FFT_POINTS]
            rotated[lane][k1], saturated = rotate(lane_bins[lane][k1], twiddle,
                                                  W64_ROTATOR_BITS)
            w64_saturations += saturated

    # cross stages
    bins = [None] * FFT_POINTS
    for k1 in range(LANE_POINTS):
        z = [rotated[lane][k1] for lane in range(LANES)]
        a0 = add(z[0], z[2])
        a1 = sub(z[0], z[2])
        b0 = add(z[1], z[3])
        b1 = sub(z[1], z[3])
        for value in (a0, a1, b0, b1):
            check_width(value, 13, "cross stage 1")
        bins[k1] = add(a0, b0)
        bins[k1 + 32] = sub(a0, b0)
        bins[k1 + 16] = butterfly(a1, b1, 0, 1)
        bins[k1 + 48] = butterfly(a1, b1, 1, 1)
    for value in bins:
        check_width(value, BIN_BITS, "cross stage 2")

    if trace is not None:
        trace["w64_rotator"] = rotated
        trace["w64_saturations"] = w64_saturations
    return bins, (lane_saturations + w64_saturations) > 0


def native_bin(t, q):
    """Bin carried by output lane q in output cycle t."""
    return bitrev4(t) + LANE_POINTS * q


def native_order(bins):
    """Natural-order bins as 16 cycles of 4 lanes."""
    return [[bins[native_bin(t, q)] for q in range(LANES)]
            for t in range(CYCLES_PER_FRAME)]


def fft64_native(samples):
    bins, saturated = fft64(samples)
    return native_order(bins), saturated


# PACKING

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_bin(z):
    return to_unsigned(z[0], BIN_BITS) | (to_unsigned(z[1], BIN_BITS) << BIN_BITS)


def unpack_bin(word):
    return (to_signed(word, BIN_BITS), to_signed(word >> BIN_BITS, BIN_BITS))


def pack_beat(samples):
    word = 0
    for lane, z in enumerate(samples):
        word |= to_unsigned(z[0], SAMPLE_BITS) << (16 * lane)
        word |= to_unsigned(z[1], SAMPLE_BITS) << (16 * lane + 8)
    return word


def unpack_beat(word):
    return [(to_signed(word >> (16 * lane), SAMPLE_BITS),
             to_signed(word >> (16 * lane + 8), SAMPLE_BITS))
            for lane in range(LANES)]


# FRAMER

class Frame:
    """One emitted group: its slot's sequence number, the 64 FFT input
    samples, whether it is whole (kept) or cancelled, the stream cycle of its
    first beat and whether its overlap came from the previous group."""

    def __init__(self, sequence, samples, kept, start, carried):
        self.sequence = sequence
        self.samples = samples
        self.kept = kept
        self.start = start
        self.carried = carried

    def __repr__(self):
        return "Frame(sequence=%d, kept=%s, start=%d, carried=%s)" % (
            self.sequence, self.kept, self.start, self.carried)


def framer(stream, enable=True, sequence=0):
    """Frames of a cycle-by-cycle converter stream.

    stream holds one (conv_valid, four samples) pair per cycle, enable is a
    bool or one bool per cycle (CTRL.enable), sequence is the counter after
    the core reset. Returns (frames, cadence error cycles). A group still
    open when the stream ends is left out."""
    frames = []
    errors = []
    zeros = [(0, 0)] * OVERLAP

    last_start = None
    tail = None
    previous_beat = False
    group = None

    for cycle, (valid, beat) in enumerate(stream):
        valid = bool(valid)
        enabled = enable if isinstance(enable, bool) else bool(enable[cycle])

        if group is not None:
            offset = cycle - group.start
            if offset < 15:
                expected = offset % 4 != 3
                if valid != expected:
                    # slot cycles from the offending cycle on carry zeros
                    errors.append(cycle)
                    sent = group.samples[:LANES * offset]
                    group.samples = sent + [(0, 0)] * (FFT_POINTS - len(sent))
                    group.kept = False
                    group.sequence = sequence
                    frames.append(group)
                    tail = None
                    group = None
                elif valid:
                    group.samples.extend(beat)
            else:
                group.sequence = sequence
                frames.append(group)
                sequence = (sequence + 1) % 256
                tail = group.samples[-OVERLAP:]
                if valid:
                    errors.append(cycle)
                    tail = None
                group = None
            previous_beat = valid
            continue

        may_start = last_start is None or cycle - last_start >= CYCLES_PER_FRAME
        if valid and not previous_beat and may_start:
            if enabled:
                carried = tail is not None and cycle - last_start == CYCLES_PER_FRAME
                overlap = tail if carried else zeros
                group = Frame(None, list(overlap) + list(beat), True, cycle, carried)
                last_start = cycle
            tail = None
        previous_beat = valid

    return frames, errors


# ROUTER AND BUFFERS

def map_entry(valid, subcarrier, position):
    """MAP{k} register value."""
    return (int(bool(valid)) << 8) | ((subcarrier & 3) << 4) | (position & 15)


def decode_entry(entry):
    if isinstance(entry, tuple):
        return entry
    return ((entry >> 8) & 1, (entry >> 4) & 3, entry & 15)


def sram_index(subcarrier, position):
    """SRAM (s, p[1]) numbered 2s + p[1]."""
    return 2 * subcarrier + ((position >> 1) & 1)


def sram_address(sequence, position):
    return ((sequence % 32) << 2) | ((position >> 2) & 3)


def port_writes(entries, values):
    """One cycle at the eight write ports. entries and values are the map
    entries and bins of lanes 0 to 3. Returns ({sram: (word, {half: value})},
    dropped lanes). The word is p[3:1] and the half p[0]."""
    requests = {}
    for lane in range(LANES):
        valid, subcarrier, position = decode_entry(entries[lane])
        if valid:
            requests.setdefault(sram_index(subcarrier, position), []).append(
                (lane, position >> 1, position & 1, values[lane]))

    writes = {}
    dropped = []
    for sram, lanes in requests.items():
        word = lanes[0][1]
        halves = {}
        for lane, lane_word, half, value in lanes:
            if lane_word != word:
                dropped.append(lane)
            elif half not in halves:
                halves[half] = value
        writes[sram] = (word, halves)
    return writes, sorted(dropped)


def route_frame(bins, bin_map):
    """Buffer contents after one whole frame. bins are the 64 bins in natural
    order, bin_map the 64 entries (register values or (valid, subcarrier,
    position)). Returns (words, conflict), words[s][w] being the 56-bit word w
    of subcarrier s with unwritten halves zero."""
    written = {}
    conflict = False
    for t in range(CYCLES_PER_FRAME):
        ks = [native_bin(t, q) for q in range(LANES)]
        writes, dropped = port_writes([bin_map[k] for k in ks],
                                      [bins[k] for k in ks])
        conflict = conflict or bool(dropped)
        for sram, (word, halves) in writes.items():
            for half, value in halves.items():
                written[(sram // 2, 2 * word + half)] = value

    words = [[0] * WORDS_PER_FRAME for _ in range(SUBCARRIERS)]
    for (subcarrier, position), value in written.items():
        words[subcarrier][position >> 1] |= pack_bin(value) << (2 * BIN_BITS * (position & 1))
    return words, conflict


def contiguous_map():
    return [map_entry(1, k // POSITIONS, k % POSITIONS) for k in range(FFT_POINTS)]
