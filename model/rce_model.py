#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

W = 16
MAX_POINTS = 512
COORD_BITS = 11
DIST_MAX = 4095
LANE_LIMIT = 64

FIELD_BITS = {"sums": 17, "count": 10, "dsum": 21, "fidx": 9, "fdist": 12}
NUM_BITS = 30
DEN_BITS = 23
ERRORS_MAX = 65535


def morton(x, y, z):
    code = 0
    for i in range(COORD_BITS):
        code |= ((x >> i) & 1) << (3 * i + 2)
        code |= ((y >> i) & 1) << (3 * i + 1)
        code |= ((z >> i) & 1) << (3 * i)
    return code


def full_distance(p, q):
    dx = p[0] - q[0]
    dy = p[1] - q[1]
    dz = p[2] - q[2]
    return min(dx * dx + dy * dy + dz * dz + 1, DIST_MAX)


def lane_distance(p, q):
    deltas = [abs(p[i] - q[i]) for i in range(3)]
    if any(d >= LANE_LIMIT for d in deltas):
        return DIST_MAX
    return min(sum((d & (LANE_LIMIT - 1)) ** 2 for d in deltas) + 1, DIST_MAX)


def distance(p, q):
    lane = lane_distance(p, q)
    full = full_distance(p, q)
    assert lane == full, f"lane distance {lane} != full distance {full} for {p[:3]} {q[:3]}"
    return full


def nearest(query, points, first, width):
    best_index = None
    best_dist = None
    for index in range(first, first + width):
        if index < 0 or index >= len(points):
            continue
        dist = distance(query, points[index])
        if best_dist is None or dist < best_dist:
            best_index = index
            best_dist = dist
    assert best_index is not None, f"empty window at {first}"
    return best_index, best_dist


@dataclass
class Slot:
    sums: list = field(default_factory=lambda: [0, 0, 0])
    count: int = 0
    dsum: int = 0
    fidx: int = None
    fdist: int = None


def check_slot(slot):
    for name, bits in FIELD_BITS.items():
        value = getattr(slot, name)
        for part in value if isinstance(value, list) else [value]:
            assert part is not None, f"{name} never written"
            assert 0 <= part < (1 << bits), f"{name} = {part} does not fit {bits} bits"


def walk(originals, recon, width=W):
    half = width // 2
    no = len(originals)
    nr = len(recon)
    key_o = [morton(*p[:3]) for p in originals]
    key_r = [morton(*p[:3]) for p in recon]
    slots = [Slot() for _ in recon]
    trace = []
    a = 0
    b = 0

    while a < no or b < nr:
        if a < no and b < nr:
            if key_o[a] <= key_r[b]:
                take_o = True
                take_r = a + 1 == no or key_r[b] < key_o[a + 1]
            else:
                take_r = True
                take_o = b + 1 == nr or key_o[a] <= key_r[b + 1]
        else:
            take_o = a < no
            take_r = b < nr

        # both windows use a and b from the start of the step
        if take_r:
            fidx, fdist = nearest(recon[b], originals, a - half, width)
            slots[b].fidx = fidx
            slots[b].fdist = fdist
        if take_o:
            j, dist = nearest(originals[a], recon, b - half, width)
            for c in range(3):
                slots[j].sums[c] += originals[a][3 + c]
            slots[j].count += 1
            slots[j].dsum += dist

        trace.append((a, b, take_o, take_r))
        a += take_o
        b += take_r

    for slot in slots:
        check_slot(slot)
    return slots, trace


def blend_channel(dsum, cf, df, s, n):
    if n == 0:
        return cf
    num = dsum * cf + df * s
    den = df * n + dsum
    assert num < (1 << NUM_BITS), f"numerator {num} too wide"
    assert 0 < den < (1 << DEN_BITS), f"denominator {den} out of range"
    out = (2 * num + den) // (2 * den)
    assert out <= 255, f"blend result {out} above 255"
    return out


def blend(slots, originals):
    colors = []
    for slot in slots:
        cf = originals[slot.fidx][3:6]
        colors.append(tuple(blend_channel(slot.dsum, cf[c], slot.fdist, slot.sums[c], slot.count) for c in range(3)))
    return colors


@dataclass
class ChunkResult:
    originals: list
    recon: list
    slots: list
    trace: list
    colors: list
    errors: int
    orig_over: bool = False
    recon_over: bool = False


def cut_list(beats):
    return beats[:MAX_POINTS], int(len(beats) > MAX_POINTS)


# ERRORS after one clk edge, where a clear acts before the count
def next_errors(errors, overlength, clear=False):
    return min((0 if clear else errors) + int(overlength), ERRORS_MAX)


# CORE[2] and CORE[3] after one clk edge. A flag is set only with the count of ERRORS, and
# the originals loader's pulse of the cycle before (orig_taken) tells the streams apart.
def next_flags(orig_over, recon_over, overlength, orig_taken, clear=False):
    orig_over = (orig_over and not clear) or (overlength and orig_taken)
    recon_over = (recon_over and not clear) or (overlength and not orig_taken)
    return bool(orig_over), bool(recon_over)


def core_value(busy, enable, orig_over, recon_over):
    return int(busy) | int(enable) << 1 | int(orig_over) << 2 | int(recon_over) << 3


# from the end of the first core reset, CORE[3:2] is 0 exactly when ERRORS is 0
def flags_agree(errors, orig_over, recon_over):
    return (errors != 0) == (orig_over or recon_over)


# stream of the list that ERRORS takes in each cycle, from the loaders' overlength pulses: a
# list is taken in the cycle after its pulse, and a reconstructed list whose pulse meets an
# originals pulse one cycle later still
def taken_lists(orig_pulses, recon_pulses):
    taken = [None] * (len(orig_pulses) + 2)
    for cycle, (orig, recon) in enumerate(zip(orig_pulses, recon_pulses)):
        if orig:
            assert taken[cycle + 1] is None, f"two lists taken in cycle {cycle + 1}"
            taken[cycle + 1] = "orig"
        if recon:
            later = cycle + 2 if orig else cycle + 1
            assert taken[later] is None, f"two lists taken in cycle {later}"
            taken[later] = "recon"
    return taken


@dataclass
class CoreCounters:
    """The sequencer's overlength register and the core register file, one clk cycle a step."""
    over_pending: bool = False
    overlength: bool = False
    orig_taken: bool = False
    errors: int = 0
    orig_over: bool = False
    recon_over: bool = False

    def step(self, orig_pulse=False, recon_pulse=False, clear=False, reset=False):
        if reset:
            self.errors = 0
            self.orig_over = self.recon_over = False
        else:
            self.orig_over, self.recon_over = next_flags(self.orig_over, self.recon_over, self.overlength,
                                                         self.orig_taken, clear)
            self.errors = next_errors(self.errors, self.overlength, clear)
        self.orig_taken = orig_pulse
        if reset:
            self.over_pending = self.overlength = False
        else:
            self.overlength = orig_pulse or recon_pulse or self.over_pending
            self.over_pending = orig_pulse and recon_pulse

    def core_flags(self):
        return core_value(False, False, self.orig_over, self.recon_over) >> 2


def run_chunk(originals, recon, width=W):
    assert originals and recon, "a list holds at least one point"
    kept_o, error_o = cut_list(originals)
    kept_r, error_r = cut_list(recon)
    slots, trace = walk(kept_o, kept_r, width)
    colors = blend(slots, kept_o)
    return ChunkResult(kept_o, kept_r, slots, trace, colors, error_o + error_r, bool(error_o), bool(error_r))


# beat formats

def field_bits(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def encode_point(x, y, z):
    for v in (x, y, z):
        assert 0 <= v < (1 << COORD_BITS)
    return x | (y << 11) | (z << 22)


def encode_original(point):
    x, y, z, r, g, b = point
    for v in (r, g, b):
        assert 0 <= v <= 255
    return encode_point(x, y, z) | (r << 33) | (g << 41) | (b << 49)


def decode_original(word):
    return tuple(field_bits(word, low, bits) for low, bits in ((0, 11), (11, 11), (22, 11), (33, 8), (41, 8), (49, 8)))


def decode_recon(word):
    return tuple(field_bits(word, low, 11) for low in (0, 11, 22))


def encode_color(color):
    r, g, b = color
    return r | (g << 8) | (b << 16)


def decode_color(word):
    return tuple(field_bits(word, low, 8) for low in (0, 8, 16))


# case files

ORIG_DIGITS = 17
RECON_DIGITS = 17
EXPECT_DIGITS = 9
COUNT_DIGITS = 8
CHUNK_DIGITS = 9


def stream_lines(packets, encode, digits, last_bit):
    lines = []
    for packet in packets:
        for i, item in enumerate(packet):
            last = int(i == len(packet) - 1)
            lines.append(f"{(last << last_bit) | encode(item):0{digits}x}")
    return lines


def case_files(chunks, width=W):
    orig_packets = [o for o, _ in chunks]
    recon_packets = [r for _, r in chunks]
    results = [run_chunk(o, r, width) for o, r in chunks]
    expect_packets = [result.colors for result in results]

    files = {
        "orig.hex": stream_lines(orig_packets, encode_original, ORIG_DIGITS, 64),
        "recon.hex": stream_lines(recon_packets, lambda p: encode_point(*p), RECON_DIGITS, 64),
        "expect.hex": stream_lines(expect_packets, encode_color, EXPECT_DIGITS, 32),
    }
    files["counts.hex"] = [f"{n:0{COUNT_DIGITS}x}" for n in (
        len(files["orig.hex"]), len(files["recon.hex"]), len(files["expect.hex"]), len(chunks))]
    chunk_lines = []
    for o, r in chunks:
        full = int(len(o) == MAX_POINTS and len(r) == MAX_POINTS)
        chunk_lines.append(f"{(full << 32) | (len(o) << 16) | len(r):0{CHUNK_DIGITS}x}")
    files["chunks.hex"] = chunk_lines
    return files, results


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def split_packets(words, last_bit, decode):
    packets = []
    current = []
    for word in words:
        current.append(decode(word & ((1 << last_bit) - 1)))
        if (word >> last_bit) & 1:
            packets.append(current)
            current = []
    if current:
        raise ValueError(f"{len(current)} beats after the last tlast")
    return packets


def read_case(directory):
    orig = split_packets(read_hex(os.path.join(directory, "orig.hex")), 64, decode_original)
    recon = split_packets(read_hex(os.path.join(directory, "recon.hex")), 64, decode_recon)
    if len(orig) != len(recon):
        raise ValueError(f"{len(orig)} originals packets but {len(recon)} reconstructed packets")
    return list(zip(orig, recon))


def check_case(directory, width=W):
    chunks = read_case(directory)
    files, results = case_files(chunks, width)
    problems = []
    for name, lines in files.items():
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            problems.append(f"{name}: missing")
            continue
        present = read_hex(path)
        wanted = [int(line, 16) for line in lines]
        if len(present) != len(wanted):
            problems.append(f"{name}: {len(present)} lines, model gives {len(wanted)}")
            continue
        for number, (have, want) in enumerate(zip(present, wanted), 1):
            if have != want:
                problems.append(f"{name} line {number}: {have:x}, model gives {want:x}")
                break
    return chunks, results, problems


def main():
    parser = argparse.ArgumentParser(description="Recolor the chunks of a case and compare them with its expected beats.")
    parser.add_argument("cases", nargs="+", help="case directories holding orig.hex and recon.hex")
    parser.add_argument("--width", type=int, default=W, help="distance lanes per search array")
    args = parser.parse_args()

    failed = False
    for directory in args.cases:
        try:
            chunks, results, problems = check_case(directory, args.width)
        except (OSError, ValueError, AssertionError) as error:
            print(f"{directory}: ERROR {error}")
            failed = True
            continue
        steps = " ".join(str(len(result.trace)) for result in results)
        errors = 0
        flags = (False, False)
        for result in results:
            for _ in range(result.errors):
                errors = next_errors(errors, True)
            flags = (flags[0] or result.orig_over, flags[1] or result.recon_over)
        verdict = "FAIL" if problems else "OK"
        core_flags = core_value(False, False, *flags) >> 2
        print(f"{directory}: {verdict} chunks {len(chunks)} errors {errors} CORE[3:2] {core_flags:02b} steps {steps}")
        for problem in problems:
            print(f"  {problem}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
