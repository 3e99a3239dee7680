#!/usr/bin/env python3
import argparse
import os
import random
import sys
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rce_model as model

SEED = 20260
COORD_MAX = (1 << model.COORD_BITS) - 1
CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
FULL = model.MAX_POINTS
TIGHT = (4.0, 12.0)


def key(point):
    return model.morton(*point[:3])


def clamp(value, low, high):
    return max(low, min(high, value))


def triangle(value):
    return abs(value % 510 - 255)


# integer colors and a sum of uniforms instead of gauss() keep the files free of libm rounding
def smooth_color(x, y, z, phase):
    return triangle(2 * x + phase), triangle(3 * y + 2 * phase), triangle(x + z + 3 * phase)


def normal(rng):
    return sum(rng.random() for _ in range(12)) - 6.0


class Clusters:
    def __init__(self, rng, count, low=(0, 0, 0), high=(COORD_MAX,) * 3, sigma=(15.0, 60.0)):
        self.rng = rng
        self.low = low
        self.high = high
        self.phase = rng.randrange(510)
        self.centers = []
        for _ in range(count):
            center = tuple(rng.uniform(low[i] + 40, high[i] - 40) for i in range(3))
            self.centers.append((center, rng.uniform(*sigma)))

    def position(self):
        center, sigma = self.centers[self.rng.randrange(len(self.centers))]
        return tuple(clamp(int(round(center[i] + sigma * normal(self.rng))), self.low[i], self.high[i]) for i in range(3))

    def originals(self, count):
        points = []
        for _ in range(count):
            x, y, z = self.position()
            points.append((x, y, z) + smooth_color(x, y, z, self.phase))
        return sorted(points, key=key)


def quantize(points, step):
    merged = {tuple(min(((v + step // 2) // step) * step, COORD_MAX) for v in p[:3]) for p in points}
    return sorted(merged, key=key)


def cut(rng, points, wanted):
    points = list(points)
    while len(points) > wanted:
        del points[rng.randrange(len(points))]
    return points


def fit_length(rng, recon, wanted, clusters, step):
    points = set(recon)
    for _ in range(100):
        if len(points) >= wanted:
            break
        points.update(quantize(clusters.originals(wanted), step))
    assert len(points) >= wanted, "clusters too small to top up the reconstructed list"
    return cut(rng, sorted(points, key=key), wanted)


def quantized_chunk(rng, clusters, orig_count, step, recon_count=None):
    originals = clusters.originals(orig_count)
    recon = quantize(originals, step)
    if recon_count is not None:
        recon = fit_length(rng, recon, recon_count, clusters, step)
    return originals, recon


def disjoint_chunk(rng, originals_first):
    # x[10] is the Morton MSB, so points on either side of x = 1024 never interleave
    clusters = Clusters(rng, 3, low=(960, 0, 0), high=(1087, COORD_MAX, COORD_MAX))
    points = clusters.originals(4 * FULL)
    below = [p for p in points if p[0] < 1024]
    above = [p for p in points if p[0] >= 1024]
    orig_side, recon_side = (below, above) if originals_first else (above, below)
    originals = sorted(cut(rng, orig_side, FULL), key=key)
    recon = [p for p in quantize(recon_side, 4) if (p[0] < 1024) == (recon_side is below)]
    recon = cut(rng, recon, FULL)
    assert len(originals) == FULL and len(recon) == FULL
    return originals, recon


def workload(rng):
    return [
        quantized_chunk(rng, Clusters(rng, 3), FULL, 2, FULL),
        quantized_chunk(rng, Clusters(rng, 2, sigma=TIGHT), FULL, 6),
        disjoint_chunk(rng, originals_first=True),
        quantized_chunk(rng, Clusters(rng, 4), FULL, 4, FULL),
        quantized_chunk(rng, Clusters(rng, 3, sigma=TIGHT), 300, 3),
        disjoint_chunk(rng, originals_first=False),
        quantized_chunk(rng, Clusters(rng, 3), FULL, 8, FULL),
        quantized_chunk(rng, Clusters(rng, 2, sigma=TIGHT), 128, 5),
        quantized_chunk(rng, Clusters(rng, 5), FULL, 3, FULL),
    ]


def mixed(rng):
    return [
        quantized_chunk(rng, Clusters(rng, 2, sigma=TIGHT), 37, 4),
        quantized_chunk(rng, Clusters(rng, 3, sigma=TIGHT), 200, 5),
        quantized_chunk(rng, Clusters(rng, 3), 480, 7, 64),
        quantized_chunk(rng, Clusters(rng, 1, sigma=(40.0, 60.0)), 5, 2, 300),
    ]


def small(rng):
    return [
        quantized_chunk(rng, Clusters(rng, 1, sigma=TIGHT), 24, 4),
        quantized_chunk(rng, Clusters(rng, 2), 16, 2, 16),
    ]


def medium(rng):
    return [
        quantized_chunk(rng, Clusters(rng, 2, sigma=TIGHT), 256, 3),
        quantized_chunk(rng, Clusters(rng, 3), 200, 2, 200),
        quantized_chunk(rng, Clusters(rng, 3, sigma=TIGHT), 320, 6, 96),
    ]


def saturated(rng, width=model.W):
    far = (100, 100, 100)
    high = (1500, 1500, 1500)

    # red is 255 everywhere, so S_r reaches 512 * 255; green and blue of the forward
    # neighbour stand apart, so that a short Dsum or N changes those channels
    common = (255, 255, 0)
    neighbour_color = (255, 0, 255)

    def one_point(position, count, neighbour):
        points = [position + common] * count
        points[neighbour] = position + neighbour_color
        return points

    # every original is taken at b = 0; R[0] is taken at a = 511 and its window starts at
    # O[511 - W/2], where the neighbour colour sits, since a saturated tie goes to the lowest lane
    window_start = FULL - 1 - width // 2
    chunk_single = (one_point(far, FULL, window_start), [high])

    # 512 saturated reconstructed points above: every backward window starts at R[0]
    recon_above = sorted({(1024 + rng.randrange(1024), 1024 + rng.randrange(1024), rng.randrange(2048))
                          for _ in range(2 * FULL)}, key=key)[:FULL]
    assert len(recon_above) == FULL
    chunk_full = (one_point(far, FULL, window_start), recon_above)

    chunk_below = (one_point(high, FULL, 0), [(0, 0, 0)])

    # O[511] on the reconstructed point gives fidx 511
    near = (1200, 1200, 1200)
    chunk_last = ([far + common] * (FULL - 1) + [near + neighbour_color], [near])

    # R[0] must take the neighbour colour as its forward colour, or a short Dsum or N would not
    # show in green and blue
    for chunk in (chunk_single, chunk_full):
        assert model.run_chunk(*chunk, width).colors[0][1] != common[1], "R[0] misses the neighbour colour"

    return [chunk_single, chunk_full, chunk_below, chunk_last]


def edges(rng):
    one_one = ([(0, 0, 0, 0, 0, 0)], [(COORD_MAX, COORD_MAX, COORD_MAX)])

    source = Clusters(rng, 2)
    recon_many = fit_length(rng, [], FULL, source, 2)
    middle = recon_many[FULL // 2]
    one_many = ([middle + (17, 200, 99)], recon_many)

    many_one = (Clusters(rng, 2).originals(FULL), [recon_many[FULL // 3]])

    # corner points give Morton codes 0 and 2^33 - 1 in both lists
    originals, recon = quantized_chunk(rng, Clusters(rng, 3), FULL - 2, 4, FULL - 2)
    corner_low = (0, 0, 0, 255, 0, 255)
    corner_high = (COORD_MAX, COORD_MAX, COORD_MAX, 0, 255, 0)
    originals = [corner_low] + originals + [corner_high]
    recon = [corner_low[:3]] + recon + [corner_high[:3]]
    many_many = (originals, recon)

    wraps = [lane_wrap_chunk(*spec) for spec in LANE_WRAPS]
    return [one_one, one_many, many_one, many_many] + wraps


# Each chunk puts eight originals in a tight cluster, eight reconstructed points 1024 to
# 1087 below it on one axis and eight as far above it on another, and one more original
# near the upper points. Nearly every query then has such pairs in its window, and the extra
# original is the true neighbour that a lane without saturation for |d| >= 1024 would beat.
# The chunks take no random draws, so that the cases generated after them stay as they are.
LANE_WRAPS = [((1100, 200, 300), 0, 2), ((300, 1100, 1200), 1, 0), ((250, 300, 1100), 2, 1)]
CLUSTER = [(0, 0, 0), (1, 2, 0), (2, 0, 1), (0, 1, 2), (3, 1, 1), (1, 3, 2), (2, 2, 3), (3, 3, 0)]
SPAN_BELOW = [60, 11, 33, 0, 47, 22, 63, 4]
SPAN_ABOVE = [5, 20, 12, 30, 1, 25, 9, 16]
NEAR_ABOVE = 30


def shifted(point, axis, amount):
    moved = list(point)
    moved[axis] += amount
    return tuple(moved)


def lane_wrap_chunk(center, below, above):
    originals = []
    recon = []
    for i, offset in enumerate(CLUSTER):
        point = tuple(c + d for c, d in zip(center, offset))
        originals.append(point + (40 + 27 * i, 230 - 23 * i, (90 + 61 * i) % 256))
        recon.append(shifted(point, below, -(1024 + SPAN_BELOW[i])))
        recon.append(shifted(point, above, 1024 + SPAN_ABOVE[i]))
    originals.append(shifted(center, above, 1024 + NEAR_ABOVE) + (255, 0, 128))
    return sorted(originals, key=key), sorted(recon, key=key)


def colors_with_blind_lane(chunk, width, backward, lane, axis):
    """Colors of a chunk when one lane of one array drops bit 10 of one axis difference."""
    originals, recon = chunk
    exact = model.nearest

    def nearest(query, points, first, lanes):
        # only originals carry a color
        if (len(points[0]) == 3) != backward:
            return exact(query, points, first, lanes)
        best = None
        for index in range(max(first, 0), min(first + lanes, len(points))):
            deltas = [abs(query[i] - points[index][i]) for i in range(3)]
            if index - first == lane:
                deltas[axis] &= ~1024
            if any(d >= model.LANE_LIMIT for d in deltas):
                dist = model.DIST_MAX
            else:
                dist = min(sum(d * d for d in deltas) + 1, model.DIST_MAX)
            if best is None or dist < best[1]:
                best = (index, dist)
        return best

    with mock.patch.object(model, "nearest", nearest):
        return model.run_chunk(originals, recon, width).colors


def blind_lanes_missed(chunks, width):
    missed = []
    for backward in (False, True):
        for lane in range(width):
            for axis in range(3):
                if all(colors_with_blind_lane(c, width, backward, lane, axis) == model.run_chunk(*c, width).colors
                       for c in chunks):
                    missed.append(("forward", "backward")[backward] + f" lane {lane} axis {'xyz'[axis]}")
    return missed


def overlength(rng):
    long_orig = quantized_chunk(rng, Clusters(rng, 3), 520, 4, 300)
    long_recon = quantized_chunk(rng, Clusters(rng, 3), 100, 2, 513)
    both = quantized_chunk(rng, Clusters(rng, 3), 530, 2, 515)
    after = quantized_chunk(rng, Clusters(rng, 2), 20, 2, 20)
    return [long_orig, long_recon, both, after]


def ties(rng):
    # originals on the even lattice, reconstructed points on the odd one: eight equal neighbours each
    base = (992, 1000, 1008)
    phase = rng.randrange(510)
    lattice = []
    for i in range(6):
        for j in range(6):
            for k in range(6):
                x, y, z = base[0] + 2 * i, base[1] + 2 * j, base[2] + 2 * k
                lattice.append((x, y, z) + smooth_color(40 * x, 40 * y, 40 * z, phase))
    centers = [(base[0] + 2 * i + 1, base[1] + 2 * j + 1, base[2] + 2 * k + 1)
               for i in range(5) for j in range(5) for k in range(5)]
    chunk_lattice = (sorted(lattice, key=key), sorted(centers, key=key))

    # duplicated originals, reconstructed points on some of them
    source = Clusters(rng, 2, sigma=(6.0, 10.0))
    picked = source.originals(120)
    duplicated = sorted(picked + [p[:3] + tuple((c + 85) % 256 for c in p[3:]) for p in picked[::3]], key=key)
    on_points = sorted({p[:3] for p in picked[::2]}, key=key)
    chunk_duplicates = (duplicated, on_points)

    # identical positions in both lists
    same = Clusters(rng, 2).originals(150)
    chunk_same = (same, sorted({p[:3] for p in same}, key=key))

    return [chunk_lattice, chunk_duplicates, chunk_same]


CASES = [
    ("workload", workload),
    ("mixed", mixed),
    ("saturated", saturated),
    ("edges", edges),
    ("overlength", overlength),
    ("ties", ties),
    ("small", small),
    ("medium", medium),
]


def check_sorted(chunks):
    for originals, recon in chunks:
        for points in (originals, recon):
            codes = [key(p) for p in points]
            assert codes == sorted(codes), "list not in Morton order"


def window_ties(result, width):
    half = width // 2
    forward = backward = 0
    for a, b, take_o, take_r in result.trace:
        if take_r:
            dists = [model.distance(result.recon[b], result.originals[i])
                     for i in range(a - half, a + half) if 0 <= i < len(result.originals)]
            forward += dists.count(min(dists)) > 1
        if take_o:
            dists = [model.distance(result.originals[a], result.recon[j])
                     for j in range(b - half, b + half) if 0 <= j < len(result.recon)]
            backward += dists.count(min(dists)) > 1
    return forward, backward


def rounding_ties(result):
    count = 0
    for slot in result.slots:
        if slot.count == 0:
            continue
        cf = result.originals[slot.fidx][3:6]
        for c in range(3):
            num = slot.dsum * cf[c] + slot.fdist * slot.sums[c]
            den = slot.fdist * slot.count + slot.dsum
            count += (2 * num) % (2 * den) == den
    return count


def statistics(results, width):
    stats = dict(steps=[len(r.trace) for r in results], errors=sum(r.errors for r in results))
    stats["equal_codes"] = sum(len({key(p) for p in r.originals} & {key(p) for p in r.recon}) for r in results)
    ties_found = [window_ties(r, width) for r in results]
    stats["forward_ties"] = sum(t[0] for t in ties_found)
    stats["backward_ties"] = sum(t[1] for t in ties_found)
    stats["rounding_ties"] = sum(rounding_ties(r) for r in results)
    slots = [s for r in results for s in r.slots]
    stats["unmatched"] = sum(s.count == 0 for s in slots)
    stats["saturated_forward"] = sum(s.fdist == model.DIST_MAX for s in slots)
    stats["max"] = dict(
        sums=max(max(s.sums) for s in slots), count=max(s.count for s in slots), dsum=max(s.dsum for s in slots),
        fidx=max(s.fidx for s in slots), fdist=max(s.fdist for s in slots))
    return stats


def check_case_goals(name, chunks, stats, width):
    full = [len(o) == FULL and len(r) == FULL for o, r in chunks]
    if name == "workload":
        assert sum(full) >= 4 and not all(full)
        first_o = [max(map(key, o)) < min(map(key, r)) for o, r in chunks]
        first_r = [max(map(key, r)) < min(map(key, o)) for o, r in chunks]
        assert any(f and d for f, d in zip(full, first_o)), "no full chunk with all originals first"
        assert any(f and d for f, d in zip(full, first_r)), "no full chunk with all reconstructed first"
    if name == "saturated":
        assert stats["max"] == dict(sums=FULL * 255, count=FULL, dsum=FULL * model.DIST_MAX,
                                    fidx=FULL - 1, fdist=model.DIST_MAX), stats["max"]
    if name == "overlength":
        assert stats["errors"] == sum((len(o) > FULL) + (len(r) > FULL) for o, r in chunks) == 4
    if name == "edges":
        missed = blind_lanes_missed(chunks[-len(LANE_WRAPS):], width)
        assert not missed, "no output changes for " + ", ".join(missed)
    if name == "ties":
        for item in ("equal_codes", "forward_ties", "backward_ties", "rounding_ties"):
            assert stats[item] > 0, f"ties case has no {item}"
    if name != "overlength":
        assert stats["errors"] == 0


def generate(width):
    rng = random.Random(SEED)
    generated = {}
    summary = [f"# Generated by python3 model/gen_cases.py (seed {SEED}, W = {width}); do not edit.", ""]
    for name, builder in CASES:
        chunks = builder(rng, width) if builder is saturated else builder(rng)
        check_sorted(chunks)
        files, results = model.case_files(chunks, width)
        stats = statistics(results, width)
        check_case_goals(name, chunks, stats, width)
        generated[name] = files

        full = sum(len(o) == FULL and len(r) == FULL for o, r in chunks)
        summary.append(f"{name}: {len(chunks)} chunks, {full} full, {len(files['orig.hex'])} originals beats, "
                       f"{len(files['recon.hex'])} reconstructed beats, {len(files['expect.hex'])} expected beats, "
                       f"{stats['errors']} overlength lists")
        for number, ((o, r), steps) in enumerate(zip(chunks, stats["steps"])):
            summary.append(f"  chunk {number}: {len(o)} originals, {len(r)} reconstructed, {steps} walk steps")
        summary.append(f"  equal codes {stats['equal_codes']}, forward ties {stats['forward_ties']}, "
                       f"backward ties {stats['backward_ties']}, rounding ties {stats['rounding_ties']}, "
                       f"unmatched points {stats['unmatched']}, saturated forward {stats['saturated_forward']}")
        summary.append("  largest fields: " + ", ".join(f"{k} {v}" for k, v in stats["max"].items()))
    return generated, summary


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases and their expected beats.")
    parser.add_argument("--out", default=CASES_DIR, help="cases directory")
    parser.add_argument("--width", type=int, default=model.W, help="distance lanes per search array")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    args = parser.parse_args()

    generated, summary = generate(args.width)
    print("\n".join(summary[2:]))

    if args.check:
        stale = []
        wanted = {os.path.join(n, f): lines for n, files in generated.items() for f, lines in files.items()}
        wanted["summary.txt"] = summary
        for path, lines in sorted(wanted.items()):
            full_path = os.path.join(args.out, path)
            try:
                with open(full_path) as handle:
                    present = handle.read()
            except OSError:
                present = None
            if present != "\n".join(lines) + "\n":
                stale.append(path)
        for path in stale:
            print(f"stale: {path}")
        print("cases up to date" if not stale else f"{len(stale)} files differ from the generator")
        return 1 if stale else 0

    for name, files in generated.items():
        os.makedirs(os.path.join(args.out, name), exist_ok=True)
        for file_name, lines in files.items():
            with open(os.path.join(args.out, name, file_name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
