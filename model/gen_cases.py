#!/usr/bin/env python3

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rtu_model as m  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
OUT = os.path.join(HERE, "..", "tests", "cases")

f32 = m.f32_bits


def round_f32(value):
    return m.bits_f32(m.f32_bits(value))


# LEAVES

class Leaf:
    def __init__(self, header, strips):
        assert 1 <= len(strips) <= 31
        self.header = header
        self.strips = strips
        self.bank = None
        self.row = None
        self.phase = None
        self.alive = False

    @property
    def rows(self):
        return len(self.strips)


def strip_leaf(header, vertices, flags):
    """Leaf from a strip vertex list; flags(i) gives (valid, opaque, tag) of triangle i."""
    vertices = list(vertices)
    count = len(vertices) - 2
    assert count >= 1
    odd = len(vertices) % 2
    if odd:
        vertices.append(vertices[-1])
    strips = []
    for row in range(len(vertices) // 2):
        a, b = vertices[2 * row], vertices[2 * row + 1]
        if row == 0:
            strips.append(m.pack_strip(a, b))
            continue
        fields = []
        for index in (2 * row - 2, 2 * row - 1):
            if index < count:
                fields.append(flags(index))
            else:
                fields.append((0, 0, 0))
        (valid0, opaque0, tag0), (valid1, opaque1, tag1) = fields
        strips.append(m.pack_strip(a, b, tag0, valid0, opaque0, tag1, valid1, opaque1))
    return Leaf(header, strips)


def list_leaf(header, triangles, flags):
    """Leaf holding separate triangles; the strip triangles between them are invalid."""
    vertices = [vertex for triangle in triangles for vertex in triangle]
    return strip_leaf(header, vertices,
                      lambda index: flags(index // 3) if index % 3 == 0 else (0, 0, 0))


# CASE SET

class CaseSet:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.phase = 0
        self.fills = []
        self.rays = []
        self.pairs = []
        self.slot_uses = [0] * 256
        self.next_row = [0] * 8
        self.owner = [[None] * 256 for _ in range(8)]
        self.phase_rows = set()
        self.windows = []

    def new_phase(self):
        self.phase += 1
        self.phase_rows = set()

    # Leaf placement

    def place(self, leaf, bank, row=None):
        """Writes a leaf in this phase; False when its rows are already written in this phase."""
        size = leaf.rows + 1
        automatic = row is None
        if automatic:
            row = self.next_row[bank]
        rows = [(row + offset) & 0xFF for offset in range(size)]
        if any((bank, target) in self.phase_rows for target in rows):
            return False
        for target in rows:
            previous = self.owner[bank][target]
            if previous is not None:
                previous.alive = False
            self.owner[bank][target] = leaf
            self.phase_rows.add((bank, target))
        leaf.bank, leaf.row, leaf.phase, leaf.alive = bank, row, self.phase, True
        for target, word in zip(rows, [leaf.header] + leaf.strips):
            self.fills.append((self.phase, m.pack_fill_addr(bank, target), word))
        if automatic:
            self.next_row[bank] = (row + size) & 0xFF
        return True

    def place_any(self, leaf, banks=range(8)):
        order = sorted(banks, key=lambda bank: (self.used(bank), bank))
        for bank in order:
            if self.place(leaf, bank):
                return True
        return False

    def used(self, bank):
        return sum(1 for key in self.phase_rows if key[0] == bank)

    # Rays and pairs in file order

    def add_ray(self, origin, direction, tmax, tag, slot, reserved=0):
        gen = self.slot_uses[slot] & 3
        self.slot_uses[slot] += 1
        word = m.pack_ray(origin, direction, tmax, slot, gen, tag, reserved)
        self.rays.append({"phase": self.phase, "word": word, "slot": slot, "gen": gen})
        return len(self.rays) - 1

    def add_pair(self, ray, leaf=None, end=0, reserved=0, rows=None):
        info = self.rays[ray]
        if leaf is None:
            word = m.pack_pair(info["slot"], info["gen"], self.rng.randrange(8), self.rng.randrange(256),
                               0, end, reserved)
        else:
            assert leaf.alive
            word = m.pack_pair(info["slot"], info["gen"], leaf.bank, leaf.row,
                               leaf.rows if rows is None else rows, end, reserved)
        self.pairs.append((ray, word))

    # Single ray outcome against leaf objects (used while generating)

    def outcome(self, ray_word, leaves):
        banks = [[0] * 256 for _ in range(8)]
        pairs = []
        for leaf in leaves:
            words = [leaf.header] + leaf.strips
            for offset, word in enumerate(words):
                banks[leaf.bank][(leaf.row + offset) & 0xFF] = word
            pairs.append(m.pack_pair(0, 0, leaf.bank, leaf.row, leaf.rows, 0))
        return robust_outcome(ray_word, pairs, banks)


# OUTCOMES

VARIANTS = [(True, False), (False, False), (True, True), (False, True)]


def robust_outcome(ray_word, pairs, banks):
    """Outcome under the model's reading; None when another reading of the open widths differs."""
    results = []
    for g_terms, zlen_saturate in VARIANTS:
        m.G_TERMS_SATURATE, m.ZLEN_TERM_SATURATE = g_terms, zlen_saturate
        results.append(m.ray_outcome(ray_word, pairs, banks))
    m.G_TERMS_SATURATE, m.ZLEN_TERM_SATURATE = VARIANTS[0]
    first = results[0]
    for other in results[1:]:
        if other["expect"] != first["expect"] or other["alpha_hits"] != first["alpha_hits"]:
            return None
    return first


def evaluate(case):
    """Expected outcomes, hit list and TESTS figures from the files' contents alone."""
    banks = [[0] * 256 for _ in range(8)]
    pairs_of = [[] for _ in case.rays]
    for ray, word in case.pairs:
        pairs_of[ray].append(word)
    fill_index = 0
    expect = []
    hits = []
    lowest = highest = 0
    exact = True
    phases = max([ray["phase"] for ray in case.rays] + [phase for phase, _, _ in case.fills]) + 1
    outcomes = [None] * len(case.rays)
    windows = []
    for phase in range(phases):
        while fill_index < len(case.fills) and case.fills[fill_index][0] == phase:
            _, addr, data = case.fills[fill_index]
            bank, row = m.unpack_fill_addr(addr)
            banks[bank][row] = data
            fill_index += 1
        if phase in case.windows:
            windows.append((phase,) + window_tests(case, phase, banks))
        for index, ray in enumerate(case.rays):
            if ray["phase"] != phase:
                continue
            result = robust_outcome(ray["word"], pairs_of[index], banks)
            if result is None:
                raise RuntimeError("%s: ray %d depends on an open width" % (case.name, index))
            outcomes[index] = result
    for index, result in enumerate(outcomes):
        expect.append(result["expect"])
        for hit in result["alpha_hits"]:
            hits.append((index, hit))
        highest += result["valid"]
        if result["expect"] == 1:
            lowest += result["valid"]
        exact = exact and result["exact"]
    return {"expect": expect, "hits": hits, "lowest": lowest, "highest": highest,
            "exact": highest if exact else 0xFFFFFFFF, "phases": phases, "outcomes": outcomes, "windows": windows}


# TESTS WINDOWS

# The step of a ray's first opaque hit leaves the feeder output register in cycle 3 of the latency table, and
# the kill reaches the feeders in cycle 19, so at most 16 more steps of the ray leave after it.
KILL_STEPS = 16

# A tile has this many alpha queue credits, and a feeder issues a non-opaque valid triangle only with one.
QUEUE_CREDITS = 32

# Tags whose alpha tests the bench's shader answers only after the result of their ray (bits 15 to 12).
HELD_TAG = 0x9


def window_tests(case, phase, banks):
    """Lowest and highest TESTS counted in a window phase.

    A ray with one pair and no alpha hit counts the rows up to its first opaque hit and at most KILL_STEPS
    more. A ray with held alpha tests in one bank counts there at most the rows up to its 32nd non-opaque
    valid triangle, since every one of them is a hit that keeps its credit until the ray's result, and all
    rows of its other pairs, which end it.
    """
    lowest = highest = 0
    pairs_of = {}
    for ray, word in case.pairs:
        pairs_of.setdefault(ray, []).append(word)
    for index, ray in enumerate(case.rays):
        if ray["phase"] != phase:
            continue
        real = m.tested_pairs(pairs_of[index])
        counts = []
        for variant in VARIANTS:
            m.G_TERMS_SATURATE, m.ZLEN_TERM_SATURATE = variant
            rows = []                                   # (pair, valid, non-opaque valid, hit, alpha hit, held)
            for position, word in enumerate(real):
                pair = m.unpack_pair(word)
                for step in m.pair_steps(ray["word"], word, banks[pair["bank"]])["steps"][1:]:
                    fields = m.unpack_step_meta(step["meta"])
                    valid = non_opaque = 0
                    hit = alpha = held = False
                    for triangle in range(2):
                        if not fields["valid%d" % triangle]:
                            continue
                        valid += 1
                        tag = fields["tag%d" % triangle]
                        is_hit = step["tri"][triangle]["hit"]
                        if not fields["opaque%d" % triangle]:
                            non_opaque += 1
                            if tag >> 12 == HELD_TAG:
                                assert is_hit, "%s: window ray %d has a held triangle that misses" % (case.name, index)
                                held = True
                            elif is_hit:
                                alpha = True
                                hit = hit or bool(tag & 1)
                        elif is_hit:
                            hit = True
                    rows.append((position, valid, non_opaque, hit, alpha, held))
            held_pairs = {row[0] for row in rows if row[5]}
            if not held_pairs:
                assert len(real) == 1, "%s: window ray %d has %d pairs with rows" % (case.name, index, len(real))
                assert not any(row[4] for row in rows), "%s: window ray %d has an alpha hit" % (case.name, index)
                valid = [row[1] for row in rows]
                first_hit = next((number + 1 for number, row in enumerate(rows) if row[3]), None)
                if first_hit is None:
                    counts.append((sum(valid), sum(valid)))
                else:
                    counts.append((sum(valid[:first_hit]), sum(valid[:first_hit + KILL_STEPS])))
                continue
            assert all(row[2] == 0 or row[5] for row in rows if row[0] in held_pairs), \
                "%s: window ray %d mixes held and other non-opaque triangles" % (case.name, index)
            others = [row for row in rows if row[0] not in held_pairs]
            assert any(row[3] for row in others), "%s: window ray %d needs a pair that ends it" % (case.name, index)
            credits = QUEUE_CREDITS
            held_count = 0
            for row in rows:
                if row[0] not in held_pairs:
                    continue
                if credits < row[2]:
                    break
                credits -= row[2]
                held_count += row[1]
            ending = next(number for number, row in enumerate(others) if row[3])
            counts.append((sum(row[1] for row in others[:ending + 1]), held_count + sum(row[1] for row in others)))
        m.G_TERMS_SATURATE, m.ZLEN_TERM_SATURATE = VARIANTS[0]
        assert len(set(counts)) == 1, "%s: window ray %d depends on an open width" % (case.name, index)
        lowest += counts[0][0]
        highest += counts[0][1]
    return lowest, highest


# ORDER RULES

def check_order(case):
    """Sending rules of the case files, and a worst-case run of the bench's streams."""
    seen_gen = {}
    for index, ray in enumerate(case.rays):
        expected = (seen_gen.get(ray["slot"], -1) + 1) & 3
        assert ray["gen"] == expected, "%s ray %d gen" % (case.name, index)
        seen_gen[ray["slot"]] = ray["gen"]
    assert all(a["phase"] <= b["phase"] for a, b in zip(case.rays, case.rays[1:]))
    assert all(a[0] <= b[0] for a, b in zip(case.fills, case.fills[1:]))
    pairs_of = [[] for _ in case.rays]
    for position, (ray, word) in enumerate(case.pairs):
        pairs_of[ray].append((position, word))
        pair = m.unpack_pair(word)
        assert pair["slot"] == case.rays[ray]["slot"] and pair["gen"] == case.rays[ray]["gen"]
    last_pair = {}
    for index, ray in enumerate(case.rays):
        pairs = pairs_of[index]
        assert pairs, "%s ray %d has no pair" % (case.name, index)
        ends = [m.unpack_pair(word)["end"] for _, word in pairs]
        assert sum(ends) == 1, "%s ray %d END" % (case.name, index)
        leaves = [(m.unpack_pair(word)["bank"], m.unpack_pair(word)["row"]) for _, word in pairs
                  if m.unpack_pair(word)["rows"]]
        assert len(leaves) == len(set(leaves)), "%s ray %d repeats a leaf" % (case.name, index)
        slot = ray["slot"]
        if slot in last_pair:
            assert pairs[0][0] > last_pair[slot], "%s ray %d pairs before its slot predecessor's" % (case.name, index)
        last_pair[slot] = pairs[-1][0]
    phase_of_pair = [case.rays[ray]["phase"] for ray, _ in case.pairs]
    assert phase_of_pair == sorted(phase_of_pair)
    simulate_streams(case, pairs_of)


def simulate_streams(case, pairs_of):
    """Bench streams against a design that answers a ray only at its END."""
    end_position = {index: next(position for position, word in pairs if m.unpack_pair(word)["end"])
                    for index, pairs in enumerate(pairs_of)}
    ray_next = pair_next = 0
    sent = [False] * len(case.rays)
    done = [False] * len(case.rays)
    previous = {}
    predecessor = []
    for index, ray in enumerate(case.rays):
        predecessor.append(previous.get(ray["slot"]))
        previous[ray["slot"]] = index
    phase = 0
    while ray_next < len(case.rays) or pair_next < len(case.pairs):
        progress = False
        while ray_next < len(case.rays) and case.rays[ray_next]["phase"] == phase:
            before = predecessor[ray_next]
            if before is not None and not done[before]:
                break
            sent[ray_next] = True
            ray_next += 1
            progress = True
        while pair_next < len(case.pairs):
            ray = case.pairs[pair_next][0]
            if not sent[ray]:
                break
            if end_position[ray] == pair_next:
                done[ray] = True
            pair_next += 1
            progress = True
        if all(done[index] for index, ray in enumerate(case.rays) if ray["phase"] == phase) and \
                (ray_next == len(case.rays) or case.rays[ray_next]["phase"] > phase):
            phase += 1
            progress = True
        if not progress:
            raise RuntimeError("%s: streams stall at ray %d pair %d" % (case.name, ray_next, pair_next))


# SCHEDULER

def schedule(case, jobs, max_active=256, slots=None, interleave="random", reuse_lag=0):
    """Emits rays and pairs of jobs in an order that obeys the sending rules.

    A job is a dict with the ray fields (origin, direction, tmax, tag, reserved),
    its leaves, and optional 'bare_end' and 'slot'.  Freed slots are reused
    oldest first, and only once reuse_lag other slots are free.
    """
    rng = case.rng
    free = list(range(256)) if slots is None else list(slots)
    pending = list(jobs)
    active = []
    while pending or active:
        while pending and len(active) < max_active and len(free) > reuse_lag:
            job = pending[0]
            if job.get("slot") is not None:
                if job["slot"] not in free:
                    break
                slot = job["slot"]
                free.remove(slot)
            else:
                slot = free.pop(0)
            pending.pop(0)
            ray = case.add_ray(job["origin"], job["direction"], job["tmax"], job["tag"], slot,
                               job.get("reserved", 0))
            work = [(leaf, 0) for leaf in job["leaves"]]
            if job.get("bare_end") or not work:
                work.append((None, 1))
            else:
                work[-1] = (work[-1][0], 1)
            active.append([ray, work, slot])
        if not active:
            if pending and len(free) <= reuse_lag:
                reuse_lag = len(free) - 1
                continue
            break
        if interleave == "random":
            entry = active[rng.randrange(len(active))]
        elif interleave == "round":
            entry = active.pop(0)
            active.append(entry)
        else:
            entry = active[0]
        leaf, end = entry[1].pop(0)
        case.add_pair(entry[0], leaf, end, rows=None)
        if not entry[1]:
            active.remove(entry)
            free.append(entry[2])


# GEOMETRY HELPERS

def ray_fields(origin, direction, tmax):
    return [f32(value) for value in origin], [f32(value) for value in direction], f32(tmax)


def aim(anchor, exponent, target, direction, behind, beyond):
    """FP32 ray through target (grid units) with origin 'behind' and end 'beyond' grid units along it."""
    cell = 2.0 ** exponent
    norm = math.sqrt(sum(value * value for value in direction))
    world = [anchor[i] + target[i] * cell for i in range(3)]
    origin = [world[i] - direction[i] / norm * behind * cell for i in range(3)]
    tmax = (behind + beyond) * cell / norm
    return ray_fields(origin, direction, tmax)


def ray_constants(origin, direction, tmax, header):
    word = m.pack_ray(origin, direction, tmax, 0, 0, 0)
    record = m.setup(word)
    return record, m.convert(record, header)


def place_vertex(record, constants, x, y, vz):
    """Grid vertex whose sheared position is within half a unit of (x, y) at depth vz."""
    if not -2047 <= vz <= 2047:
        return None
    vkz = 2048 - vz if record["s"] else vz + 2048
    vx = m.rne_div(2048 * x + 4 * constants["ox"] + constants["sx"] * vz, 1024)
    vy = m.rne_div(2048 * y + 4 * constants["oy"] + constants["sy"] * vz, 1024)
    if not (0 <= vx <= 4095 and 0 <= vy <= 4095 and 0 <= vkz <= 4095):
        return None
    vertex = [0, 0, 0]
    vertex[record["kx"]] = vx
    vertex[record["ky"]] = vy
    vertex[record["kz"]] = vkz
    return vertex


def rounding_residue(origin, shear, vz):
    """Position of X within its rounding step: 1024 is an exact tie."""
    return (-4 * origin - shear * vz) % 2048


def sensitive_depths(constants, axis, targets, low=-1800, high=1800):
    origin = constants["ox"] if axis == 0 else constants["oy"]
    shear = constants["sx"] if axis == 0 else constants["sy"]
    return [vz for vz in range(low, high + 1) if rounding_residue(origin, shear, vz) in targets]


def triangle_around(record, constants, depths, size=6, shift=(0, 0)):
    sx, sy = shift
    corners = [(-size + sx, -size + sy), (size + sx, -size + sy), (sx, size + sy)]
    vertices = [place_vertex(record, constants, x, y, vz) for (x, y), vz in zip(corners, depths)]
    return None if None in vertices else vertices


def random_direction(rng, axis=None, sign=None, spread=1.0):
    direction = [rng.uniform(-spread, spread) for _ in range(3)]
    if axis is None:
        axis = rng.randrange(3)
    if sign is None:
        sign = rng.choice([1.0, -1.0])
    direction[axis] = sign * rng.uniform(1.0, 1.5) * max(1.0, spread)
    return direction


def random_anchor(rng, exponent, span=64.0):
    cell = 2.0 ** exponent
    return [round_f32(rng.uniform(-span, span) * 4096 * cell) for _ in range(3)]


# FILE WRITING

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            assert 0 <= word < (1 << (4 * digits)), path
            handle.write("%0*x\n" % (digits, word))


def write_case(case, out):
    check_order(case)
    result = evaluate(case)
    name = os.path.join(out, case.name)
    write_hex(name + ".fill.hex", [(phase << 152) | (addr << 128) | data for phase, addr, data in case.fills], 40)
    write_hex(name + ".ray.hex", [(ray["phase"] << 256) | ray["word"] for ray in case.rays], 66)
    write_hex(name + ".pair.hex", [(ray << 32) | word for ray, word in case.pairs], 12)
    write_hex(name + ".expect.hex", result["expect"], 2)
    hit_words = []
    for ray, hit in result["hits"]:
        hit_words.append((ray << 100) | (hit["tag"] << 84) | (m.to_unsigned(hit["det"], 28) << 56)
                         | (m.to_unsigned(hit["v"], 28) << 28) | m.to_unsigned(hit["u"], 28))
    write_hex(name + ".hit.hex", hit_words, 30)
    counts = [len(case.fills), len(case.rays), len(case.pairs), len(hit_words), result["phases"],
              result["exact"], result["lowest"], result["highest"]]
    write_hex(name + ".count.hex", counts, 8)
    write_hex(name + ".window.hex", [(phase << 64) | (lowest << 32) | highest
                                     for phase, lowest, highest in result["windows"]], 18)
    return counts, result


class Batch:
    """Collects the jobs of one phase; a job whose leaves do not fit flushes them and starts a new phase."""

    def __init__(self, case, **schedule_args):
        self.case = case
        self.jobs = []
        self.schedule_args = schedule_args

    def fits(self, leaves, banks):
        used = {bank: self.case.used(bank) for bank in range(8)}
        for leaf in leaves:
            if leaf.alive:
                continue
            choice = [bank for bank in banks if used[bank] + leaf.rows + 1 <= 256]
            if not choice:
                return False
            bank = min(choice, key=lambda bank: used[bank])
            used[bank] += leaf.rows + 1
        return True

    def add(self, job, banks=range(8)):
        if not self.fits(job["leaves"], banks):
            self.flush()
            self.case.new_phase()
        for leaf in job["leaves"]:
            if not leaf.alive:
                assert self.case.place_any(leaf, banks)
        self.jobs.append(job)

    def flush(self):
        if self.jobs:
            schedule(self.case, self.jobs, **self.schedule_args)
        self.jobs = []


def make_job(origin, direction, tmax, tag, leaves, **extra):
    job = {"origin": origin, "direction": direction, "tmax": tmax, "tag": tag, "leaves": leaves}
    job.update(extra)
    return job


# ARITH

def arith(seed=101):
    case = CaseSet("arith", seed)
    rng = case.rng
    batch = Batch(case, interleave="random")
    tags = iter(range(2, 0x8000, 2))

    def flags(_index=None):
        return (1, 0, next(tags))

    def fan(record, constants, header, extra=()):
        """Triangles around the ray with vertices at or next to rounding ties, plus extra triangles."""
        low = max(-1800, constants["zlo"] // 256 + 2)
        high = min(1800, constants["zhi"] // 256 - 2)
        triangles = list(extra)
        for axis in (0, 1):
            depths = []
            for targets in ({1024}, {1022, 1026}, {1020, 1028}, set(range(1016, 1033))):
                if low <= high:
                    depths += sensitive_depths(constants, axis, targets, low, high)
                if len(depths) >= 6:
                    break
            if len(depths) >= 3:
                picks = [depths[0], depths[len(depths) // 2], depths[-1]]
                for size in (3, 9):
                    triangle = triangle_around(record, constants, picks, size)
                    if triangle:
                        triangles.append(triangle)
        return triangles[:20]

    def job_for(origin, direction, tmax, header, extra=(), more_leaves=(), pad=True, reserved=0, banks=range(8)):
        record, constants = ray_constants(origin, direction, tmax, header)
        triangles = fan(record, constants, header, extra) if pad else list(extra)
        leaves = []
        if triangles:
            leaves.append(list_leaf(header, triangles, flags))
        leaves += list(more_leaves)
        if not leaves:
            leaves.append(list_leaf(header, [[[0, 0, 0], [4095, 0, 0], [0, 4095, 0]]], flags))
        job = make_job(origin, direction, tmax, next(tags), leaves, reserved=reserved)
        batch.add(job, banks)
        return record, constants

    def corners_leaf(header):
        corners = [[0, 0, 0], [4095, 0, 0], [0, 4095, 0], [4095, 4095, 0],
                   [0, 4095, 4095], [4095, 4095, 4095], [0, 0, 4095], [4095, 0, 4095],
                   [0, 0, 0], [4095, 0, 0]]
        return strip_leaf(header, corners, flags)

    def on_grid(value, exponent, step=1):
        return round_f32(round(value / (step * 2.0 ** exponent)) * step * 2.0 ** exponent)

    # Far origins and shears of +1 and -1 and values that round to them
    shears = [1.0, -1.0, 1.0 - 2.0 ** -12, 1.0 - 2.0 ** -11, -(1.0 - 2.0 ** -11), 1.0 - 3 * 2.0 ** -12,
              1.0 - 2.0 ** -10, 0.5 + 2.0 ** -11]
    for distance in (0, 1024, 4096, 8192, 16384, 65536, 1 << 20, 1 << 24):
        for index, shear in enumerate(shears[:6] if distance in (16384, 4096) else shears[:3]):
            exponent = rng.choice([-9, -4, 0, 5])
            anchor = [on_grid(rng.uniform(-500, 500) * 4096 * 2.0 ** exponent, exponent, 4096) for _ in range(3)]
            header = m.pack_header([f32(value) for value in anchor], exponent)
            axis = rng.randrange(3)
            direction = [0.0, 0.0, 0.0]
            direction[axis] = rng.choice([1.0, -1.0]) * rng.choice([1.0, 3.0])
            other = (axis + 1 + (index % 2)) % 3
            direction[other] = shear * abs(direction[axis])
            direction[3 - axis - other] = rng.choice([0.0, 0.25, -shear]) * abs(direction[axis])
            corner = rng.choice([0, 4095])
            target = [rng.choice([corner + (16 if corner == 0 else -16), 2048]) for _ in range(3)]
            origin, direction_bits, tmax = aim(anchor, exponent, target, direction, distance,
                                               rng.choice([3000, 100000]))
            job_for(origin, direction_bits, tmax, header, more_leaves=[corners_leaf(header)])

    # Rounding ties of the shear constants (2**10 * d / |D[kz]| = n + 0.5)
    for numerator in (1, 3, 5, 7, -1, -3, 1023, 2047, -2047, 1001):
        exponent = -5
        anchor = [0.0, 0.0, 0.0]
        header = m.pack_header([f32(value) for value in anchor], exponent)
        scale = rng.choice([1.0, 3.0, 0.375])
        direction = [numerator * 2.0 ** -11 * scale, rng.choice([-1, 1]) * rng.randrange(1, 2048, 2) * 2.0 ** -11 * scale, scale]
        target = [2048 + rng.randint(-300, 300) for _ in range(3)]
        origin, direction_bits, tmax = aim(anchor, exponent, target, direction, rng.choice([2500, 9000]), 3000)
        job_for(origin, direction_bits, tmax, header)

    # Grid conversion ties: origin and anchor at half an LSB of 2**(e-8), anchors off the grid
    for variant in range(12):
        exponent = rng.choice([-7, -3, 0, 2])
        cell = 2.0 ** exponent
        lsb = cell / 256
        base = [rng.randrange(-64, 64) * 4096 * cell for _ in range(3)]
        if variant % 3 == 0:
            anchor = [value + (rng.randrange(1 << 12) + 0.5) * lsb for value in base]
        elif variant % 3 == 1:
            anchor = [value + rng.uniform(0, 4096) * cell for value in base]
        else:
            anchor = base
        anchor = [round_f32(value) for value in anchor]
        header = m.pack_header([f32(value) for value in anchor], exponent)
        direction = random_direction(rng)
        target = [rng.uniform(1000, 3000) for _ in range(3)]
        origin, direction_bits, tmax = aim(anchor, exponent, target, direction, rng.choice([0, 3000]), 4000)
        # snap the origin to a half LSB of the grid
        origin = [f32(math.floor(m.bits_f32(bits) / lsb) * lsb + 0.5 * lsb) if rng.random() < 0.8 else bits
                  for bits in origin]
        job_for(origin, direction_bits, tmax, header)

    # ox and oy ties: odd shear with zlo_w at 512 modulo 1024
    for variant in range(6):
        exponent = -2
        cell = 2.0 ** exponent
        header = m.pack_header([0, 0, 0], exponent)
        direction = [rng.randrange(1, 1024, 2) * 2.0 ** -10, rng.randrange(-1023, 1024, 2) * 2.0 ** -10, 1.0]
        if variant % 2:
            direction[2] = -1.0
        origin, direction_bits, tmax = aim([0.0] * 3, exponent, [2048, 2048, 2048], direction,
                                           rng.choice([1000, 2400, 9000]), 4000)
        z = m.bits_f32(origin[2]) / cell
        origin[2] = f32((4 * round(z / 4) + 2) * cell)
        job_for(origin, direction_bits, tmax, header)

    # Clean rays along each axis and sign: exact sheared coordinates, shared edges and vertices
    for axis in range(3):
        for sign in (1.0, -1.0):
            for behind in (0, 500, 30000):
                exponent = rng.choice([-8, -3, 0, 4])
                cell = 2.0 ** exponent
                anchor = [rng.randrange(-20, 20) * 4096 * cell for _ in range(3)]
                header = m.pack_header([f32(value) for value in anchor], exponent)
                grid = [2 * rng.randrange(200, 1800) for _ in range(3)]
                grid[axis] = 2048 - sign * (2048 + behind) if behind else 2048 - sign * 1500
                origin = [anchor[i] + grid[i] * cell for i in range(3)]
                direction = [0.0, 0.0, 0.0]
                direction[axis] = sign * rng.choice([1.0, 0.75, 2.0])
                tmax = (behind + 5000) * cell / abs(direction[axis])
                fields = ray_fields(origin, direction, tmax)
                record, constants = ray_constants(*fields, header)
                z0 = rng.randrange(-1200, 1200)

                def at(x, y, dz=0):
                    return place_vertex(record, constants, x, y, z0 + dz)

                extra = []
                # shared edge through the ray: both triangles have a zero edge function
                edge = [at(0, -6, 5), at(-6, 0, 3), at(6, 0, -2), at(0, 6, 7)]
                vertex_fan = [at(-6, -6), at(6, -6, 4), at(0, 0, 2), at(6, 6, -3), at(-6, 6, 1)]
                # the next row's edge through the ray: U of triangle 1 is zero
                next_edge = [at(6, 6, 1), at(0, 6, 4), at(-6, 0, 2), at(6, 0, -1), at(0, -6, 3)]
                mirrored = [at(-6, 6, 1), at(0, 6, 4), at(6, 0, 2), at(-6, 0, -1), at(0, -6, 3)]
                leaves = []
                if None not in edge:
                    leaves.append(strip_leaf(header, edge, flags))
                for strip in (next_edge, mirrored):
                    if None not in strip:
                        leaves.append(strip_leaf(header, strip, flags))
                if None not in vertex_fan:
                    leaves.append(strip_leaf(header, vertex_fan, flags))
                # zero area and edge-on triangles
                flat = [at(-6, -6), at(0, 0, 10), at(6, 6, 20), at(0, 0, -30), at(0, 9, 3), at(0, -9, 8)]
                if None not in flat:
                    leaves.append(strip_leaf(header, flat, flags))
                job_for(*fields, header, extra=extra, more_leaves=leaves, banks=[0])

    # Distances exactly at zlo and zhi, with the rounding of zhi and of the origin at a tie
    def depth_triangles(record, constants, z, offsets):
        """Triangles through the ray whose hit depth is exactly 256 * z + k for each k."""
        triangles = []
        for k in offsets:
            base = place_vertex(record, constants, -4, -1, z)
            right = place_vertex(record, constants, 4, -1, z)
            top = place_vertex(record, constants, 0, 255, z + k)
            if None not in (base, right, top):
                triangles.append([base, right, top])
        return triangles

    for sign in (1.0, -1.0):
        for axis in (2, 0):
            for mode in ("zhi0", "zhi1", "zlo0", "zlo1", "tmax0", "tmaxneg0", "tmaxsub", "zhi_exact"):
                exponent = -4
                cell = 2.0 ** exponent
                header = m.pack_header([0, 0, 0], exponent)
                direction = [0.0, 0.0, 0.0]
                direction[axis] = sign
                z = rng.randrange(-1000, 1000)
                grid = [2 * rng.randrange(300, 1700) for _ in range(3)]
                turned_start = rng.randrange(-2040, z - 5) * 256
                if mode.startswith("zlo") or mode.startswith("tmax"):
                    turned_start = 256 * z + (0.5 if mode == "zlo0" else 1.5 if mode == "zlo1" else 0)
                grid[axis] = (2048 * 256 + sign * turned_start) / 256
                origin = [grid[i] * cell for i in range(3)]
                zlo_w = turned_start
                if mode == "zhi0":
                    length = 256 * z + 0.5 - zlo_w
                elif mode == "zhi1":
                    length = 256 * z + 1.5 - zlo_w
                elif mode == "zhi_exact":
                    length = 256 * z + 1 - zlo_w
                elif mode.startswith("zlo"):
                    length = 3000 * 256
                else:
                    length = 0
                tmax = length * cell / 256
                fields = ray_fields(origin, direction, tmax)
                if mode == "tmaxneg0":
                    fields = (fields[0], fields[1], 0x80000000)
                elif mode == "tmaxsub":
                    fields = (fields[0], fields[1], 0x00000123)
                record, constants = ray_constants(*fields, header)
                target_z = z
                if mode.startswith("zlo") or mode.startswith("tmax"):
                    target_z = constants["zlo"] // 256
                triangles = depth_triangles(record, constants, target_z, (-2, -1, 0, 1, 2, 3))
                job_for(*fields, header, extra=triangles, pad=False)

    # Degenerate rays next to a leaf that the ray would hit
    degenerate_edits = [
        ("origin", 0, 0x7F800000), ("origin", 1, 0xFFC00000), ("origin", 2, 0xFF800000),
        ("direction", 2, 0x7F800000), ("direction", 0, 0x7FC00001), ("tmax", None, 0x7F800000),
        ("tmax", None, f32(-1.0)), ("tmax", None, 0xFF800000), ("tmax", None, 0x7FC00000),
        ("tmax", None, 0x80800000), ("zero", None, 0), ("subnormal", None, 0),
    ]
    for part, axis, bits in degenerate_edits:
        exponent = -3
        header = m.pack_header([0, 0, 0], exponent)
        direction = random_direction(rng, 2, spread=0.5)
        origin, direction_bits, tmax = aim([0.0, 0.0, 0.0], exponent, [2048, 2048, 2048], direction, 1000, 3000)
        record, constants = ray_constants(origin, direction_bits, tmax, header)
        triangles = fan(record, constants, header)
        origin, direction_bits = list(origin), list(direction_bits)
        if part == "origin":
            origin[axis] = bits
        elif part == "direction":
            direction_bits[axis] = bits
        elif part == "tmax":
            tmax = bits
        elif part == "zero":
            direction_bits = [0, 0x80000000, 0]
        else:
            direction_bits = [0x00000100, 0x80400000, 0x007FFFFF]
        assert m.setup(m.pack_ray(origin, direction_bits, tmax, 0, 0, 0))["degenerate"]
        job_for(origin, direction_bits, tmax, header, extra=triangles, pad=False)

    # Subnormal inputs read as zero at the finest grid
    exponent = -128
    for variant in range(6):
        cell = 2.0 ** exponent
        anchor_bits = [0, 0, 0]
        if variant in (2, 5):
            anchor_bits = [0x00300000, 0x80100000, 0]
        header = m.pack_header(anchor_bits, exponent)
        origin = [rng.randrange(500, 3500) * cell for _ in range(2)] + [100 * cell]
        direction = [rng.uniform(-0.3, 0.3), rng.uniform(-0.3, 0.3), 1.0]
        origin_bits, direction_bits, tmax = ray_fields(origin, direction, 5000 * cell)
        if variant in (0, 3):
            origin_bits[0] = 0x00012345
        if variant in (1, 4):
            direction_bits = [0x00100000, 0, f32(2.0 ** -126)]
            tmax = f32(5000 * cell / 2.0 ** -126)
        if variant == 5:
            tmax = 0x80000001
            record, constants = ray_constants(origin_bits, direction_bits, tmax, header)
            triangles = depth_triangles(record, constants, constants["zlo"] // 256, (-1, 0, 1))
            job_for(origin_bits, direction_bits, tmax, header, extra=triangles, pad=False)
            continue
        job_for(origin_bits, direction_bits, tmax, header)

    # Grid exponents over the full range
    for exponent in (-128, -127, -120, -100, -64, -30, -12, 0, 12, 30, 64, 100, 115, 120, 126, 127):
        for variant in range(2):
            cell = 2.0 ** exponent
            if exponent > 110:
                anchor = [0.0, 0.0, 0.0]
                limit = min(4000, int(2.0 ** (127 - exponent)) - 1)
                target = [rng.uniform(1, max(2, limit)) for _ in range(3)]
                direction = [rng.uniform(0.2, 1.0) for _ in range(3)]
                direction[rng.randrange(3)] = 1.0
                norm = math.sqrt(sum(value * value for value in direction))
                origin = [target[i] * cell for i in range(3)]
                origin[2] = max(origin[2] - 0.5 * cell, 0.0)
                fields = ray_fields(origin, [value * 1e30 for value in direction], 3.0e38)
            else:
                anchor = [round_f32(rng.choice([0, 1, -3]) * 4096 * cell) for _ in range(3)]
                direction = random_direction(rng)
                target = [rng.uniform(300, 3800) for _ in range(3)]
                fields = aim(anchor, exponent, target, direction, rng.choice([0, 2000, 8000]), 5000)
            header = m.pack_header([f32(value) for value in anchor], exponent)
            job_for(*fields, header, more_leaves=[corners_leaf(header)])

    # Rays beside the box: vertices and the moved origin saturate
    for offset in (9000, 20000, 40000, 1 << 22):
        exponent = 0
        header = m.pack_header([0, 0, 0], exponent)
        direction = random_direction(rng, 2, 1.0, 0.3)
        target = [2048 + rng.choice([-1, 1]) * offset, rng.uniform(0, 4095), 2048]
        fields = aim([0.0] * 3, exponent, target, direction, 3000, 6000)
        job_for(*fields, header, more_leaves=[corners_leaf(header)])

    # Anchors of exponent 255 saturate with their sign
    for axis, bits in ((0, 0x7F800000), (2, 0xFFC00000), (1, 0x7FC00000)):
        exponent = -3
        anchor_bits = [0, 0, 0]
        anchor_bits[axis] = bits
        header = m.pack_header(anchor_bits, exponent)
        fields = aim([0.0] * 3, exponent, [2048, 2048, 2048], random_direction(rng), 1000, 4000)
        job_for(*fields, header, more_leaves=[corners_leaf(header)])

    # Reserved fields set everywhere they are ignored
    for _ in range(4):
        exponent = -6
        header = m.pack_header([0, 0, 0], exponent, reserved=rng.getrandbits(24))
        direction = random_direction(rng)
        fields = aim([0.0] * 3, exponent, [2048, 2048, 2048], direction, 1000, 4000)
        job_for(*fields, header, reserved=rng.getrandbits(6))

    # Random strips about rays that end inside the leaf. They stay in bank 0, as do the clean rays above,
    # because the tile's own sign-off configuration watches u_tile0 alone.
    def random_flags(_index=None):
        return (1, 0, rng.getrandbits(16) & 0x7FFE)

    for _ in range(40):
        exponent = rng.choice([-9, -4, 0, 3])
        cell = 2.0 ** exponent
        anchor = [round_f32(rng.randrange(-64, 64) * 4096 * cell) for _ in range(3)]
        header = m.pack_header([f32(value) for value in anchor], exponent)
        direction = random_direction(rng, spread=rng.choice([0.2, 1.0]))
        target = [rng.uniform(600, 3500) for _ in range(3)]
        fields = aim(anchor, exponent, target, direction, rng.choice([0, 700, 2500]), rng.uniform(20, 1500))
        record, constants = ray_constants(*fields, header)
        start = max(-2000, constants["zlo"] // 256 - 200)
        end = min(2000, constants["zhi"] // 256 + 300)
        spread = rng.choice([3, 12, 60])
        vertices = []
        for _attempt in range(400):
            if len(vertices) == 12 or start >= end:
                break
            vertex = place_vertex(record, constants, rng.randint(-spread, spread), rng.randint(-spread, spread),
                                  rng.randint(start, end))
            if vertex is not None:
                vertices.append(vertex)
        if len(vertices) == 12:
            job_for(*fields, header, more_leaves=[strip_leaf(header, vertices, random_flags)], pad=False, banks=[0])

    # Origin of the ky axis at an exact tie of its grid rounding, even below, with only zero bits under the
    # tie. Vertices whose sheared y then sits at a tie of its own tell the two neighbours of oy apart.
    exponent = -4
    cell = 2.0 ** exponent
    header = m.pack_header([0, 0, 0], exponent)
    for sign in (1.0, -1.0):
        for grid_x, grid_y in ((2000, 2001), (1200, 733)):
            origin = [grid_x * cell, (grid_y + 2.0 ** -9) * cell, (2048 - sign * 1900) * cell]
            fields = ray_fields(origin, [0.0, 0.0, sign], 4000 * cell)
            record, constants = ray_constants(*fields, header)
            assert constants["oy"] == 256 * grid_y
            depth = 2048 + rng.randrange(-900, 900)
            triangles = [[[grid_x - 4, grid_y + 3, depth], [grid_x + 4, grid_y + 3, depth], [grid_x, grid_y - 5, depth]],
                         [[grid_x - 6, grid_y - 1, depth], [grid_x + 6, grid_y - 1, depth], [grid_x, grid_y + 7, depth]]]
            job_for(*fields, header, extra=triangles, pad=False)

    # Shear quotients whose remainder before the last radix-4 step lies within 64 of twice the divisor, so
    # that the last digit sits on the boundary between 1 and 2, which decides the rounding of sx or sy.
    # Non-opaque triangles far from the middle plane make the shader request carry the exact shear. They come
    # last and in a phase of their own, from their own generator, so that the rays above stay as they were.
    batch.flush()
    case.new_phase()
    boundary_rng = random.Random(seed + 1)

    def boundary_significands(below):
        while True:
            divisor = boundary_rng.randrange(1 << 23, 1 << 24) | 1
            offset = boundary_rng.randrange(1, 17)
            remainder = divisor // 2 - offset if below else (divisor + 1) // 2 + offset
            # Bit 4 of the remainder is clear below the boundary and set above it, so that this bit of 4 * r
            # held at the other value moves the digit across.
            if bool(remainder & 16) == below:
                continue
            dividend = remainder * pow(1024, -1, divisor) % divisor
            while dividend < (1 << 23):
                dividend += divisor
            if dividend < divisor:
                return dividend, divisor

    for axis in (0, 1):
        for below in (True, False):
            exponent = -4
            header = m.pack_header([0, 0, 0], exponent)
            dividend, divisor = boundary_significands(below)
            direction = [0.0, 0.0, 0.0]
            direction[2] = boundary_rng.choice([1.0, -1.0]) * divisor * 2.0 ** -23
            direction[axis] = boundary_rng.choice([1.0, -1.0]) * dividend * 2.0 ** -23
            direction[1 - axis] = boundary_rng.uniform(-0.5, 0.5)
            origin, direction_bits, tmax = aim([0.0] * 3, exponent, [2048, 2048, 2048], direction, 3000, 3000)
            record, constants = ray_constants(origin, direction_bits, tmax, header)
            triangles = [triangle_around(record, constants, depths, size)
                         for depths, size in (((1900, -1900, 1800), 40), ((-1850, 1950, 1900), 90))]
            job_for(origin, direction_bits, tmax, header, extra=[triangle for triangle in triangles if triangle], pad=False)

    batch.flush()
    return case


# SHARED SCENE HELPERS

def scene_leaf(rng, header, triangles, size, opaque_share, alpha_share, accept_share, center=None,
               garbage=False, invalid_share=0.05):
    """Random strip of small triangles in the box."""
    base = center if center is not None else [rng.randrange(size, 4096 - size) for _ in range(3)]
    vertices = []
    point = list(base)
    for _ in range(triangles + 2):
        point = [min(4095, max(0, point[i] + rng.randint(-size, size))) for i in range(3)]
        if rng.random() < 0.3:
            point = [min(4095, max(0, base[i] + rng.randint(-4 * size, 4 * size))) for i in range(3)]
        vertices.append(point)

    def flags(_index):
        valid = 1 if rng.random() >= invalid_share else 0
        if rng.random() < opaque_share:
            return (valid, 1, rng.randrange(65536) & 0x7FFF)
        tag = rng.randrange(65536) & 0x7FFE
        if rng.random() < accept_share:
            tag |= 1
        return (valid, 0, tag)

    leaf = strip_leaf(header, vertices, flags)
    if garbage:
        leaf.strips = [word | (rng.getrandbits(20) << 108) for word in leaf.strips]
        first = m.unpack_strip(leaf.strips[0])
        leaf.strips[0] = m.pack_strip(first["a"], first["b"], rng.getrandbits(16), rng.getrandbits(1),
                                      rng.getrandbits(1), rng.getrandbits(16), rng.getrandbits(1),
                                      rng.getrandbits(1), first["reserved"])
    return leaf


class Cluster:
    """Several leaves sharing one box."""

    def __init__(self, rng, exponent=None):
        self.exponent = rng.randrange(-12, 4) if exponent is None else exponent
        self.anchor = random_anchor(rng, self.exponent, 200.0)
        self.leaves = []

    def header(self, rng=None, garbage=False):
        reserved = rng.getrandbits(24) if garbage else 0
        return m.pack_header([f32(value) for value in self.anchor], self.exponent, reserved)

    def ray(self, rng, behind=None, beyond=None, spread=1.0, direction=None):
        target = [rng.uniform(200, 3900) for _ in range(3)]
        if direction is None:
            direction = random_direction(rng, spread=spread)
        if behind is None:
            behind = rng.choice([0, 500, 3000, 10000])
        if beyond is None:
            beyond = rng.choice([200, 3000, 8000])
        return aim(self.anchor, self.exponent, target, direction, behind, beyond)


# RANDOM

def random_set(seed=202):
    case = CaseSet("random", seed)
    rng = case.rng
    for phase in range(2):
        if phase:
            case.new_phase()
        clusters = [Cluster(rng) for _ in range(6)]
        leaves = []
        for bank in range(8):
            while True:
                cluster = rng.choice(clusters)
                triangles = rng.choice([1, 2, 3, 8, 16, 16, 24, 33, 60])
                leaf = scene_leaf(rng, cluster.header(rng, garbage=True), triangles, rng.choice([300, 900, 1500]),
                                  0.25, 0.75, 0.3, garbage=True)
                if case.used(bank) + leaf.rows + 1 > 140:
                    break
                assert case.place(leaf, bank)
                cluster.leaves.append(leaf)
                leaves.append(leaf)
        # a leaf wrapping past row 255
        if phase == 1:
            leaf = scene_leaf(rng, clusters[0].header(), 20, 300, 0.2, 0.8, 0.5)
            case.next_row[5] = 250
            for offset in range(leaf.rows + 1):
                case.phase_rows.discard((5, (250 + offset) & 0xFF))
            assert case.place(leaf, 5)
            clusters[0].leaves.append(leaf)
        jobs = []
        for _ in range(110):
            cluster = rng.choice([cluster for cluster in clusters if cluster.leaves])
            origin, direction, tmax = cluster.ray(rng)
            own = [leaf for leaf in cluster.leaves if leaf.alive]
            others = [leaf for leaf in leaves if leaf.alive and leaf not in own]
            count = rng.randrange(1, 7)
            chosen = rng.sample(own, min(len(own), count))
            chosen += rng.sample(others, rng.randrange(0, 3))
            rng.shuffle(chosen)
            job = make_job(origin, direction, tmax, rng.getrandbits(16), chosen,
                           reserved=rng.getrandbits(6), bare_end=rng.random() < 0.15)
            jobs.append(job)
        schedule(case, jobs, max_active=rng.choice([40, 256]), interleave="random", reuse_lag=rng.choice([0, 8]))
    # pairs with no rows and END clear, and reserved pair bits
    for index, (ray, word) in enumerate(case.pairs):
        if rng.random() < 0.2:
            case.pairs[index] = (ray, word | (rng.getrandbits(5) << 27))
    extra = []
    for ray, word in case.pairs:
        if rng.random() < 0.03:
            info = case.rays[ray]
            extra.append((ray, m.pack_pair(info["slot"], info["gen"], rng.randrange(8), rng.randrange(256), 0, 0)))
        extra.append((ray, word))
    case.pairs = extra
    return case


def cover_leaf(header, depth=2048, opaque=1, tag=0):
    """Two triangles covering the whole box face at one depth on every axis ordering used here (z)."""
    quad = [[0, 0, depth], [4095, 0, depth], [0, 4095, depth], [4095, 4095, depth]]
    return strip_leaf(header, quad, lambda index: (1, opaque, tag))


def z_ray(rng, cluster, behind=3000, beyond=8000, spread=0.3, target=None, sign=None):
    direction = random_direction(rng, 2, sign, spread)
    if target is None:
        target = [rng.uniform(600, 3500), rng.uniform(600, 3500), 2048]
    return aim(cluster.anchor, cluster.exponent, target, direction, behind, beyond)


# REUSE

def reuse(seed=303):
    case = CaseSet("reuse", seed)
    rng = case.rng
    near = Cluster(rng, -6)
    far = Cluster(rng, -6)
    far.anchor = [value + 1.0e5 * 4096 * 2.0 ** -6 for value in near.anchor]
    covers = {}
    for bank in (0, 1, 2, 4, 5, 6, 7):
        covers[bank] = cover_leaf(near.header(), rng.randrange(1500, 2600))
        assert case.place(covers[bank], bank)
    long_leaves = []
    for _ in range(7):
        leaf = scene_leaf(rng, far.header(), 12, 400, 0.5, 0.5, 0.5)
        assert case.place(leaf, 3)
        long_leaves.append(leaf)
    jobs = []
    for _ in range(6 * 48):
        origin, direction, tmax = z_ray(rng, near)
        queued = rng.sample(long_leaves, rng.choice([1, 2, 3]))
        if rng.random() < 0.1:
            leaves = queued
        else:
            cover = covers[rng.choice(list(covers))]
            leaves = [cover] + queued if rng.random() < 0.5 else queued + [cover]
        jobs.append(make_job(origin, direction, tmax, rng.getrandbits(16), leaves))
    schedule(case, jobs, max_active=48, slots=range(48), interleave="random")
    return case


# LASTHIT

def lasthit(seed=404):
    case = CaseSet("lasthit", seed)
    rng = case.rng
    batch = Batch(case, interleave="random", max_active=64)
    variants = ["opaque", "accept", "reject", "invalid"]
    counts = [1, 2, 3, 4, 7, 8, 15, 16, 31, 32, 59, 60]
    for index in range(120):
        variant = variants[index % 4]
        triangles = counts[(index // 4) % len(counts)]
        cluster = Cluster(rng)
        header = cluster.header()
        fields = z_ray(rng, cluster, behind=rng.choice([100, 3000]), beyond=5000, spread=0.6,
                       target=[rng.uniform(1500, 2500), rng.uniform(1500, 2500), 2048],
                       sign=rng.choice([1.0, -1.0]))
        record, constants = ray_constants(*fields, header)

        low = max(-1500, constants["zlo"] // 256 + 2)
        high = min(1500, constants["zhi"] // 256 - 2)

        def depth():
            return rng.randrange(low, high)

        def miss_vertices(count):
            return [place_vertex(record, constants, rng.randrange(25, 70), rng.randrange(25, 70), depth())
                    for _ in range(count)]

        def miss_flags(_index):
            return (1, rng.randrange(2), rng.randrange(0x8000))

        leaves = []
        for _ in range(rng.choice([0, 0, 1, 2])):
            vertices = miss_vertices(rng.choice([3, 10, 18]))
            if None not in vertices:
                leaves.append(strip_leaf(header, vertices, miss_flags))
        vertices = miss_vertices(triangles - 1) + [place_vertex(record, constants, 50, 30, depth()),
                                                    place_vertex(record, constants, 30, 50, depth()),
                                                    place_vertex(record, constants, -80, -80, depth())]
        if triangles == 1:
            vertices = vertices[-3:]
        if None in vertices:
            continue

        def last_flags(position, count=triangles, variant=variant):
            if position < count - 1:
                return miss_flags(position)
            tag = rng.randrange(0x8000) & ~1
            if variant == "opaque":
                return (1, 1, tag)
            if variant == "accept":
                return (1, 0, tag | 1)
            if variant == "reject":
                return (1, 0, tag)
            return (0, rng.randrange(2), tag | 1)

        leaves.append(strip_leaf(header, vertices, last_flags))
        job = make_job(*fields, rng.getrandbits(16), leaves)
        ray_word = m.pack_ray(*fields, 0, 0, 0)
        bank = rng.randrange(8)
        row = 0
        for leaf in leaves:
            leaf.bank, leaf.row = bank, row
            row += leaf.rows + 1
        outcome = case.outcome(ray_word, leaves)
        if outcome is None:
            continue
        expected = {"opaque": 2, "accept": 4, "reject": 1, "invalid": 1}[variant]
        if outcome["expect"] != expected:
            continue
        for leaf in leaves:
            leaf.bank = leaf.row = None
        batch.add(job, banks=[bank])
    batch.flush()
    return case


# REWRITE

def rewrite(seed=505):
    case = CaseSet("rewrite", seed)
    rng = case.rng
    tracked = []
    for bank in range(8):
        for slot_row in (0, 40, 120, 200):
            cluster = Cluster(rng, -4)
            leaf = scene_leaf(rng, cluster.header(), rng.choice([4, 9, 16]), 1500, 0.8, 0.2, 0.5)
            assert case.place(leaf, bank, slot_row)
            tracked.append((cluster, leaf))
    for phase in range(6):
        if phase:
            case.new_phase()
            updated = []
            for cluster, old in tracked:
                mode = rng.choice(["header", "row0", "middle", "all", "keep"])
                strips = list(old.strips)
                header = old.header
                if mode in ("header", "all"):
                    shift = rng.choice([-1, 1]) * rng.randrange(300, 1500) * 2.0 ** cluster.exponent
                    anchor = [round_f32(value + shift) for value in cluster.anchor]
                    cluster = Cluster(rng, cluster.exponent)
                    cluster.anchor = anchor
                    header = cluster.header()
                if mode in ("row0", "all"):
                    strips[0] = m.pack_strip(*[[rng.randrange(4096) for _ in range(3)] for _ in range(2)])
                if mode in ("middle", "all") and len(strips) > 2:
                    row = rng.randrange(1, len(strips))
                    fields = m.unpack_strip(strips[row])
                    strips[row] = m.pack_strip([rng.randrange(4096) for _ in range(3)],
                                               [rng.randrange(4096) for _ in range(3)],
                                               fields["tag0"], fields["valid0"], 1, fields["tag1"],
                                               fields["valid1"], 1)
                if mode == "keep":
                    updated.append((cluster, old))
                    continue
                leaf = Leaf(header, strips)
                assert case.place(leaf, old.bank, old.row)
                leaf.previous = old
                updated.append((cluster, leaf))
            tracked = updated
        jobs = []
        for cluster, leaf in tracked:
            previous = getattr(leaf, "previous", None)
            wanted = 2 if previous is not None and previous.phase == phase - 1 else 1
            found = 0
            for _ in range(200):
                if found >= wanted:
                    break
                fields = cluster.ray(rng, behind=rng.choice([0, 2000]), beyond=6000)
                word = m.pack_ray(*fields, 0, 0, 0)
                now = case.outcome(word, [leaf])
                if now is None:
                    continue
                if previous is not None and previous.phase == phase - 1:
                    before = case.outcome(word, [previous])
                    if before is None or (before["expect"] & 1) == (now["expect"] & 1):
                        continue
                found += 1
                jobs.append(make_job(*fields, rng.getrandbits(16), [leaf]))
            if found == 0:
                fields = cluster.ray(rng)
                jobs.append(make_job(*fields, rng.getrandbits(16), [leaf]))
        rng.shuffle(jobs)
        schedule(case, jobs, max_active=rng.choice([16, 64]), interleave="random")

    # Two leaves of each bank are read one after the other, so that the leaf cache holds both headers, one in
    # each way. Then the fills move both headers and keep the strip rows, and the next rays must see the moved
    # headers although each way still holds the row and the header of an old one.
    case.new_phase()
    pairs = []
    for bank in range(8):
        for row in (80, 160):
            cluster = Cluster(rng, -4)
            leaf = cover_leaf(cluster.header(), rng.randrange(1000, 3000))
            assert case.place(leaf, bank, row)
            pairs.append((cluster, leaf))
    for cluster, leaf in pairs:
        index = case.add_ray(*z_ray(rng, cluster, spread=0.2), rng.getrandbits(16), len(case.rays) % 256)
        case.add_pair(index, leaf, 1)
    case.new_phase()
    for cluster, old in pairs:
        shift = rng.choice([-1, 1]) * rng.randrange(300, 1500) * 2.0 ** cluster.exponent
        moved = Cluster(rng, cluster.exponent)
        moved.anchor = [round_f32(value + shift) for value in cluster.anchor]
        leaf = Leaf(moved.header(), list(old.strips))
        assert case.place(leaf, old.bank, old.row)
        for _ in range(400):
            fields = z_ray(rng, moved, spread=0.2, target=[rng.uniform(50, 4045), rng.uniform(50, 4045), 2048])
            word = m.pack_ray(*fields, 0, 0, 0)
            now = case.outcome(word, [leaf])
            before = case.outcome(word, [old])
            if now is not None and before is not None and (now["expect"] & 1) != (before["expect"] & 1):
                break
        else:
            raise RuntimeError("rewrite: no ray tells the moved header from the old one")
        index = case.add_ray(*fields, rng.getrandbits(16), len(case.rays) % 256)
        case.add_pair(index, leaf, 1)
    return case


# ALPHA FLOOD

def alpha_flood(seed=606):
    case = CaseSet("alpha_flood", seed)
    rng = case.rng
    cluster = Cluster(rng, -5)
    footprint = [(100, 100), (3995, 100), (2048, 3995)]
    leaves = {bank: [] for bank in range(8)}
    for bank in range(8):
        for _ in range(3):
            count = rng.choice([8, 12, 16])
            vertices = []
            for index in range(count + 2):
                x, y = footprint[index % 3]
                vertices.append([x + rng.randrange(-60, 60), y + rng.randrange(-60, 60), rng.randrange(300, 3800)])
            accept = rng.choice([0.0, 0.0, 0.0, 0.03])
            opaque = rng.choice([0.0, 0.0, 0.0, 0.0, 0.05])

            def flags(_index, accept=accept, opaque=opaque):
                if rng.random() < opaque:
                    return (1, 1, rng.randrange(0x8000))
                tag = rng.randrange(0x8000) & ~1
                if rng.random() < accept:
                    tag |= 1
                return (1, 0, tag)

            leaf = strip_leaf(cluster.header(), vertices, flags)
            assert case.place(leaf, bank)
            leaves[bank].append(leaf)
    jobs = []
    for _ in range(32):
        fields = z_ray(rng, cluster, behind=3000, beyond=8000, spread=0.12,
                       target=[rng.uniform(1800, 2300), rng.uniform(1500, 2000), 2048])
        chosen = [rng.choice(leaves[bank]) for bank in range(8)]
        rng.shuffle(chosen)
        jobs.append(make_job(*fields, rng.getrandbits(16), chosen))
    schedule(case, jobs, max_active=32, interleave="round")
    return case


# ALPHA RATE

ALPHA_RATE_BANK = 5
ALPHA_RATE_RAYS = 6


def alpha_rate(seed=1111):
    """One bank streams a leaf of 60 non-opaque triangles that every ray hits, with tags that the shader rejects."""
    case = CaseSet("alpha_rate", seed)
    rng = case.rng
    cluster = Cluster(rng, -5)
    footprint = [(100, 100), (3995, 100), (2048, 3995)]
    vertices = []
    for index in range(62):
        x, y = footprint[index % 3]
        vertices.append([x + rng.randrange(-60, 60), y + rng.randrange(-60, 60), rng.randrange(300, 3800)])
    leaf = strip_leaf(cluster.header(), vertices, lambda _index: (1, 0, rng.randrange(0x8000) & ~1))
    assert leaf.rows == 31
    assert case.place(leaf, ALPHA_RATE_BANK)
    jobs = []
    while len(jobs) < ALPHA_RATE_RAYS:
        fields = z_ray(rng, cluster, behind=3000, beyond=8000, spread=0.12,
                       target=[rng.uniform(1800, 2300), rng.uniform(1500, 2000), 2048])
        outcome = case.outcome(m.pack_ray(*fields, 0, 0, 0), [leaf])
        if outcome is None or len(outcome["alpha_hits"]) != 60 or outcome["expect"] != 1:
            continue
        jobs.append(make_job(*fields, rng.getrandbits(16), [leaf]))
    schedule(case, jobs, interleave="round")
    return case


# NOHIT

def nohit(seed=707):
    case = CaseSet("nohit", seed)
    rng = case.rng
    clusters = [Cluster(rng) for _ in range(5)]
    pool = []
    for bank in range(8):
        while True:
            cluster = rng.choice(clusters)
            leaf = scene_leaf(rng, cluster.header(), rng.choice([3, 8, 16, 30]), rng.choice([20, 80]), 0.5, 0.5, 0.5)
            if case.used(bank) + leaf.rows + 1 > 120:
                break
            assert case.place(leaf, bank)
            cluster.leaves.append(leaf)
            pool.append(leaf)
    jobs = []
    while len(jobs) < 150:
        cluster = rng.choice([cluster for cluster in clusters if cluster.leaves])
        fields = cluster.ray(rng)
        if rng.random() < 0.05:
            fields = (fields[0], fields[1], f32(-1.0))
        chosen = rng.sample(cluster.leaves, min(len(cluster.leaves), rng.randrange(1, 7)))
        word = m.pack_ray(*fields, 0, 0, 0)
        outcome = case.outcome(word, chosen)
        if outcome is None or outcome["alpha_hits"] or outcome["expect"] != 1:
            continue
        jobs.append(make_job(*fields, rng.getrandbits(16), chosen, bare_end=rng.random() < 0.1))
    schedule(case, jobs, interleave="random")
    return case


# WORKLOAD

def workload(seed=808, groups=128, group_size=16, active_groups=8, triangle_size=380, pairs_per_turn=4):
    case = CaseSet("workload", seed)
    rng = case.rng
    sizes = [8, 12, 16, 16, 20, 24, 32, 8, 12, 14, 18, 16]
    clusters = []
    for index in range(16):
        cluster = Cluster(rng, -6)
        banks = rng.sample(range(8), 8) + rng.sample(range(8), 2)
        for bank in banks:
            count = rng.choice(sizes)
            leaf = scene_leaf(rng, cluster.header(), count, triangle_size, 0.95, 0.05, 0.5, invalid_share=0.0)
            assert case.place(leaf, bank)
            cluster.leaves.append(leaf)
        clusters.append(cluster)

    # groups of coherent rays through one cluster, each group visiting 6 to 8 of its leaves
    pending = []
    load = [0] * 8
    for _ in range(groups):
        cluster = rng.choice(clusters)
        # lighter banks first, to keep the eight bank queues evenly loaded
        ranked = sorted(cluster.leaves, key=lambda leaf: load[leaf.bank] + rng.uniform(0, 400))
        leaves = []
        for leaf in ranked:
            if len(leaves) < rng.randrange(6, 9) or len(leaves) < 6:
                leaves.append(leaf)
                load[leaf.bank] += leaf.rows * group_size
        rng.shuffle(leaves)
        base = random_direction(rng, spread=0.7)
        center = [rng.uniform(800, 3300) for _ in range(3)]
        rays = []
        for _ in range(group_size):
            direction = [value + rng.uniform(-0.05, 0.05) for value in base]
            target = [value + rng.uniform(-250, 250) for value in center]
            fields = aim(cluster.anchor, cluster.exponent, target, direction, rng.choice([200, 2500]), 5000)
            rays.append(fields)
        pending.append((rays, leaves))

    # active groups take turns pair by pair, so the banks see a mix while each
    # bank still gets the pairs of one leaf close together
    free = list(range(256))
    active = []
    while pending or active:
        while pending and len(active) < active_groups and len(free) >= group_size:
            rays, leaves = pending.pop(0)
            slots = [free.pop(0) for _ in rays]
            indices = [case.add_ray(*fields, rng.getrandbits(16), slot) for fields, slot in zip(rays, slots)]
            active.append({"rays": indices, "leaves": list(leaves), "slots": slots, "next": 0})
        for entry in list(active):
            leaf = entry["leaves"][0]
            end = int(len(entry["leaves"]) == 1)
            for ray in entry["rays"][entry["next"]:entry["next"] + pairs_per_turn]:
                case.add_pair(ray, leaf, end)
            entry["next"] += pairs_per_turn
            if entry["next"] >= len(entry["rays"]):
                entry["next"] = 0
                entry["leaves"].pop(0)
                if not entry["leaves"]:
                    active.remove(entry)
                    free.extend(entry["slots"])
    return case


# REVIEW2

# Cycles from a ray's transfer to the shader's answer that puts its accept in the decision of the opaque hit
# of the ray sent right after it, 28 empty rows into its pair (measured on the RTL, see review2).
MEETING_ANSWER = 105

def review2(seed=909):
    case = CaseSet("review2", seed)
    rng = case.rng
    near = Cluster(rng, -6)
    far = Cluster(rng, -6)
    far.anchor = [value + 1.0e5 * 4096 * 2.0 ** -6 for value in near.anchor]

    def ray(slot, leaves, tag=None):
        fields = z_ray(rng, near, target=[rng.uniform(900, 3200), rng.uniform(900, 3200), 2048])
        index = case.add_ray(*fields, rng.getrandbits(16) if tag is None else tag, slot)
        for position, leaf in enumerate(leaves):
            case.add_pair(index, leaf, int(position == len(leaves) - 1))
        return index

    # 1: a killed ray's pair deep in a bank queue while the slot moves on two generations
    covers = {}
    for bank in (0, 1, 2):
        covers[bank] = cover_leaf(near.header(), rng.randrange(1500, 2600))
        assert case.place(covers[bank], bank)
    long_leaves = []
    for _ in range(4):
        leaf = scene_leaf(rng, far.header(), 20, 400, 0.5, 0.5, 0.5)
        assert case.place(leaf, 5)
        long_leaves.append(leaf)
    plain = scene_leaf(rng, far.header(), 16, 400, 0.5, 0.5, 0.5)
    assert case.place(plain, 4)
    for slot in range(100, 130):
        ray(slot, rng.sample(long_leaves, 1))
    ray(9, [covers[0], long_leaves[0]])
    ray(9, [covers[1]])
    ray(9, [plain, covers[2]])
    ray(9, [covers[2]])

    # 3: a held alpha request while its slot runs through four more generations
    case.new_phase()

    def layered(first_tag, first_opaque, second_opaque):
        quads = []
        for depth in (1200, 2900):
            quads += [[0, 0, depth], [4095, 0, depth], [0, 4095, depth], [4095, 4095, depth]]

        def flags(index):
            if index in (0, 1):
                return (1, first_opaque, first_tag)
            if index in (4, 5) and second_opaque is not None:
                return (1, second_opaque, 0x0100)
            return (0, 0, 0)
        return strip_leaf(near.header(), quads, flags)

    held_accept = layered(0x8001, 0, 1)
    held_reject = layered(0x8000, 0, None)
    assert case.place(held_accept, 6)
    assert case.place(held_reject, 7)
    for bank in (0, 1, 2):
        covers[bank] = cover_leaf(near.header(), rng.randrange(1500, 2600))
        assert case.place(covers[bank], bank)
    while case.slot_uses[12] % 4:
        ray(12, [covers[0]])
    ray(12, [held_accept])
    ray(12, [covers[1]])
    ray(12, [covers[2]])
    ray(12, [covers[0]])
    ray(12, [held_reject])
    ray(13, [held_accept])
    ray(13, [covers[1]])
    ray(13, [held_reject])

    # A held request from triangle 1 of tile 0, which the tile's own sign-off watches. The two layers
    # cover the box with triangle 1 of row 1 and of row 3, so the ray meets one of them wherever it passes.
    halves = [[0, 0, 1200], [4095, 0, 1200], [0, 4095, 1200], [4095, 4095, 1200],
              [4095, 4095, 1200], [0, 4095, 1200], [4095, 0, 1200], [0, 0, 1200]]
    held_tile0 = strip_leaf(near.header(), halves, lambda index: (1, 0, 0x8000) if index in (1, 5) else (0, 0, 0))
    assert case.place(held_tile0, 0)
    index = case.add_ray(*z_ray(random.Random(14), near), 0x0E0E, 14)
    case.add_pair(index, held_tile0, 1)

    # More than 64 pairs of one ray outstanding, whose result must wait for its last pair. A ray on slot 171
    # with 36 alpha tests in bank 3, the first 32 held for 600 cycles, takes every alpha credit of tile 3,
    # so feeder 3 stops at its next non-opaque triangle. Slot 163's 70 short pairs and a last pair that hits
    # an opaque cover then wait in bank 3's queue and at the pair port, where no event of slot 163 but their
    # acceptance changes its count. The rays here draw from their own generator, so that the later phases
    # stay as they were.
    outstanding_rng = random.Random(seed + 163)
    fields = z_ray(outstanding_rng, near, target=[outstanding_rng.uniform(1800, 2300), outstanding_rng.uniform(1500, 2000), 2048])
    record, constants = ray_constants(*fields, near.header())
    around = []
    while len(around) < 36:
        depths = [outstanding_rng.randrange(-1500, 1500) for _ in range(3)]
        triangle = triangle_around(record, constants, depths, outstanding_rng.randrange(20, 200))
        if triangle:
            around.append(triangle)
    held_tags = iter([0x8000] * 32 + [0x0200] * 4)
    stacks = [list_leaf(near.header(), around[:18], lambda index: (1, 0, next(held_tags))),
              list_leaf(near.header(), around[18:], lambda index: (1, 0, next(held_tags)))]
    for leaf in stacks:
        assert case.place(leaf, 3)
    index = case.add_ray(*fields, outstanding_rng.getrandbits(16) & 0x7FFE, 171)
    for position, leaf in enumerate(stacks):
        case.add_pair(index, leaf, int(position == len(stacks) - 1))
    shorts = []
    for _ in range(70):
        shorts.append(Leaf(near.header(), [m.pack_strip([0, 0, 0], [4095, 4095, 4095])]))
        assert case.place(shorts[-1], 3)
    last = cover_leaf(near.header(), outstanding_rng.randrange(1500, 2600))
    assert case.place(last, 3)
    index = case.add_ray(*z_ray(outstanding_rng, near), outstanding_rng.getrandbits(16), 163)
    leaves = shorts + [last]
    for position, leaf in enumerate(leaves):
        case.add_pair(index, leaf, int(position == len(leaves) - 1))

    # 4: fills to bank 0 and to bank 1 row 0 right before a pair that reads bank 1 row 0
    for phase in range(3):
        case.new_phase()
        start = len(case.fills)
        cluster = Cluster(rng, -6)
        target_leaf = scene_leaf(rng, cluster.header(), 12, 1500, 0.9, 0.1, 0.5)
        streaming = scene_leaf(rng, far.header(), 60, 400, 0.5, 0.5, 0.5)
        previous = case.owner[1][0]
        previous_leaf = Leaf(previous.header, previous.strips)
        previous_leaf.bank, previous_leaf.row = 1, 0
        assert case.place(streaming, 0, 10)
        assert case.place(target_leaf, 1, 0)
        fills = case.fills[start:]
        header_fill = [fill for fill in fills if fill[1] == m.pack_fill_addr(1, 0)]
        others = [fill for fill in fills if fill[1] != m.pack_fill_addr(1, 0)]
        case.fills[start:] = others + header_fill
        first = case.add_ray(*z_ray(rng, near), rng.getrandbits(16), 200 + phase)
        case.add_pair(first, streaming, 1)
        # the ray's answer on the old leaf at bank 1 row 0 differs from the new one
        for attempt in range(400):
            if attempt % 2:
                fields = cluster.ray(rng, behind=1000, beyond=6000)
            else:
                fields = z_ray(rng, near)
            word = m.pack_ray(*fields, 0, 0, 0)
            now = case.outcome(word, [target_leaf])
            before = case.outcome(word, [previous_leaf])
            if now is not None and before is not None and (now["expect"] & 1) != (before["expect"] & 1):
                break
        else:
            raise RuntimeError("review2: no ray tells the old leaf from the new one")
        second = case.add_ray(*fields, rng.getrandbits(16), 210 + phase)
        case.add_pair(second, target_leaf, 1)

    # 5: the same slot and gen on bank 3 four generations apart, with different rays
    case.new_phase()
    cluster = Cluster(rng, -4)
    leaf = scene_leaf(rng, cluster.header(), 16, 1500, 1.0, 0.0, 0.0)
    assert case.place(leaf, 3)
    for bank in (0, 1, 2):
        covers[bank] = cover_leaf(near.header(), rng.randrange(1500, 2600))
        assert case.place(covers[bank], bank)
    hit_rays, clear_rays = [], []
    for _ in range(2000):
        if len(hit_rays) >= 2 and len(clear_rays) >= 2:
            break
        fields = cluster.ray(rng, behind=1000, beyond=6000)
        outcome = case.outcome(m.pack_ray(*fields, 0, 0, 0), [leaf])
        if outcome is None:
            continue
        (clear_rays if outcome["expect"] == 1 else hit_rays).append(fields)
    for slot, first, later in ((5, hit_rays[0], clear_rays[0]), (6, clear_rays[1], hit_rays[1])):
        while case.slot_uses[slot] % 4:
            ray(slot, [covers[0]])
        index = case.add_ray(*first, rng.getrandbits(16), slot)
        case.add_pair(index, leaf, 1)
        for bank in (0, 1, 2):
            ray(slot, [covers[bank]])
        index = case.add_ray(*later, rng.getrandbits(16), slot)
        case.add_pair(index, leaf, 1)

    # 6: an accepted alpha test and an opaque hit of the same ray in one decision. The opaque cover comes
    # after a varying number of empty rows, spread over several pairs, so that with the shader's random
    # delays some accept arrives in the very cycle of the opaque decision.
    case.new_phase()
    accept_leaf = cover_leaf(near.header(), 1300, opaque=0, tag=0x0101)
    assert case.place(accept_leaf, 4)

    def empty_rows(count, opaque_last):
        vertices = []
        for row in range(count + 2):
            edge = 0 if row % 2 == 0 else 4095
            vertices += [[0, edge, 2600], [4095, edge, 2600]]
        return strip_leaf(near.header(), vertices,
                          lambda index: (1, 1, 0x0200) if opaque_last and index >= 2 * count else (0, 0, 0))

    chains = []
    for bank in (5, 6, 7):
        empties = [empty_rows(28, False) for _ in range(3)]
        lates = [empty_rows(gap, True) for gap in range(0, 28, 4)]
        for leaf in empties + lates:
            assert case.place(leaf, bank)
        chains.append((empties, lates))
    for number in range(48):
        empties, lates = chains[number % 3]
        step = number // 3
        ray(140 + number, [accept_leaf] + empties[:step % 4] + [lates[step % len(lates)]])

    # 7: slots 154 and 188 through every bank, each pair sent while its ray is still in setup
    case.new_phase()
    for bank in range(8):
        covers[bank] = cover_leaf(near.header(), rng.randrange(1500, 2600))
        assert case.place(covers[bank], bank)
    for bank in range(8):
        ray(188, [covers[bank]])
        ray(154, [covers[(bank + 3) % 8]])

    # 8: an accepted alpha test of slot s against an opaque hit of slot s ^ 8 at the same gen. The shader
    # answers these tags after the fixed delay in tag bits 13:8. Each trial has its own phase, and for each
    # of two delays the opaque hit moves one row later from trial to trial, so some trial decides both in one cycle.
    case.new_phase()
    accepts = {}
    for delay in (0, 4):
        accepts[delay] = cover_leaf(near.header(), 1300, opaque=0, tag=0xC001 | (delay << 8))
        assert case.place(accepts[delay], 2)
    lates = {}
    for gap in range(24, 30):
        lates[gap] = empty_rows(gap, True)
        assert case.place(lates[gap], 5 + gap % 2)
    for trial in range(12):
        if trial:
            case.new_phase()
        slot = 16 + 16 * (trial % 5) + trial // 5
        assert case.slot_uses[slot] % 4 == case.slot_uses[slot ^ 8] % 4
        ray(slot, [accepts[4 * (trial // 6)]])
        ray(slot ^ 8, [lates[24 + trial % 6]])

    # The same meeting once more, with the accept answered a fixed number of cycles after the transfer of its
    # ray (tag bits 12:4), which the alpha queue's own timing does not move. The opaque decision comes at a
    # fixed cycle after the two rays' transfers, and the trials step the answer across it one cycle at a time.
    answers = range(MEETING_ANSWER - 4, MEETING_ANSWER + 5)
    empty = empty_rows(28, False)
    late = empty_rows(28, True)
    for leaf in (empty, late):
        assert case.place(leaf, 5)
    for trial, answer in enumerate(answers):
        case.new_phase()
        accept = cover_leaf(near.header(), 1300, opaque=0, tag=0xA001 | (answer << 4))
        assert case.place(accept, 2)
        slot = (100, 101, 102, 103, 112, 113, 114, 115, 116)[trial]
        assert case.slot_uses[slot] % 4 == case.slot_uses[slot ^ 8] % 4
        ray(slot, [accept])
        ray(slot ^ 8, [empty, late])

    # 9: slots 154 and 188 again, each ray in a phase of its own. Its pair is then the only one at the pair
    # port and is looked up in every cycle while the ray is in setup, also in the cycle of its setup write.
    for slot, bank in ((154, 0), (188, 4), (154, 7), (188, 1)):
        case.new_phase()
        ray(slot, [covers[bank]])

    # 10: one ray in each bank whose opaque hit in the first strip row ends it while 29 rows of its pair are
    # still to come. The bench reads TESTS before and after the phase, and the steps that the feeders issue
    # for the ray after its kill must stay within the latency table's bound.
    case.new_phase()
    case.windows.append(case.phase)
    for bank in range(8):
        quads = [[0, 0, 2600], [4095, 0, 2600], [0, 4095, 2600], [4095, 4095, 2600]] * 16
        long_cover = strip_leaf(near.header(), quads[:62], lambda index: (1, 1, 0x0300))
        assert case.place(long_cover, bank)
        ray(200 + bank, [long_cover])

    # 11: the same bound for a kill from every other tile and from an accepted alpha test, for a ray whose pairs
    # in bank 3 hold 36 alpha tests that the shader answers only after the ray's result. Feeder 3 stops at the
    # 33rd for want of credits, and the other pair ends the ray, so the rest of bank 3 must not be counted.
    # Each kill has a window phase of its own.
    window_rng = random.Random(seed + 11)
    fields = z_ray(window_rng, near, target=[window_rng.uniform(1800, 2300), window_rng.uniform(1500, 2000), 2048])
    record, constants = ray_constants(*fields, near.header())
    around = []
    while len(around) < 36:
        depths = [window_rng.randrange(-1500, 1500) for _ in range(3)]
        triangle = triangle_around(record, constants, depths, window_rng.randrange(20, 200))
        if triangle:
            around.append(triangle)
    held = [list_leaf(near.header(), around[:18], lambda index: (1, 0, HELD_TAG << 12)),
            list_leaf(near.header(), around[18:], lambda index: (1, 0, HELD_TAG << 12))]
    for leaf in held:
        assert case.place(leaf, 3)
    # A pair without triangles ahead of the held ones in every other trial moves the blocked pair to the other
    # of feeder 3's two stream contexts.
    spacer = Leaf(near.header(), [m.pack_strip([0, 0, 0], [4095, 4095, 4095])])
    assert case.place(spacer, 3)
    # The kill comes after empty rows in its own bank, or after a late answer, so that feeder 3 has stopped by then.
    for trial, entry in enumerate((0, 1, 2, 4, 5, 6, 7, 8)):
        case.new_phase()
        case.windows.append(case.phase)
        delays = []
        if entry < 8:
            for _ in range(6):
                delays.append(empty_rows(28, False))
                assert case.place(delays[-1], entry)
            ending = cover_leaf(near.header(), window_rng.randrange(1500, 2600))
            assert case.place(ending, entry)
        else:
            ending = cover_leaf(near.header(), window_rng.randrange(1500, 2600), opaque=0, tag=0xA001 | (300 << 4))
            assert case.place(ending, 5)
        index = case.add_ray(*fields, window_rng.getrandbits(16), 220 + entry)
        leaves = [spacer] * (trial % 2) + held + delays + [ending]
        for position, leaf in enumerate(leaves):
            case.add_pair(index, leaf, int(position == len(leaves) - 1))
    return case


# AFTER END

def after_end(seed=1111):
    """Pairs sent after their ray's END, which the pair port must drop.

    Each ray sends its END and then, after 0 to 6 empty pairs of a filler ray, a pair whose opaque cover it
    hits. Two rays send a bare END, so that they would end clear while the pair behind it is on its way. The
    others send the END on a pair that they miss, so that they stay live until it ends. The filler ray's first
    pair leads, so that every ray is live before the pairs behind it are decided one a cycle.
    """
    case = CaseSet("after_end", seed)
    rng = case.rng
    near = Cluster(rng, -6)
    covers = []
    corners = []
    corner = [[0, 0, 2048], [40, 0, 2048], [0, 40, 2048], [40, 40, 2048]]
    for bank in range(8):
        covers.append(cover_leaf(near.header(), rng.randrange(1500, 2600)))
        assert case.place(covers[-1], bank)
        corners.append(strip_leaf(near.header(), corner, lambda index: (1, 1, 0x0400)))
        assert case.place(corners[-1], bank)

    def aimed(cover, corner_leaf):
        for _ in range(100):
            fields = z_ray(rng, near)
            word = m.pack_ray(*fields, 0, 0, 0)
            hit = case.outcome(word, [cover])
            miss = case.outcome(word, [corner_leaf])
            if hit and miss and hit["expect"] == 2 and miss["expect"] == 1:
                return fields
        raise RuntimeError("after_end: no ray hits the cover and misses the corner")

    trials = [(False, 0), (False, 1)] + [(True, gap) for gap in range(7)]
    rays = []
    for number, (rows_end, gap) in enumerate(trials):
        cover = covers[number % 8]
        corner_leaf = corners[(number + 1) % 8]
        fields = aimed(cover, corner_leaf)
        ending = corner_leaf if rows_end else None
        rays.append((case.add_ray(*fields, rng.getrandbits(16), 40 + number), ending, cover, gap))
    filler = case.add_ray(*z_ray(rng, near), rng.getrandbits(16), 60)
    case.add_pair(filler)
    for index, ending, cover, gap in rays:
        case.add_pair(index, ending, 1)
        for _ in range(gap):
            case.add_pair(filler)
        case.add_pair(index, cover)
    case.add_pair(filler, None, 1)
    return case


# TILE ALONE
# The tile bench drives rtu_tile from NAME.step.hex, one line a cycle, and checks the result of each step
# against NAME.result.hex. The ray constants and vertices are picked at the tile's pins, not converted from rays.

TILE_STEP_FIELDS = (("degenerate", 1), ("zhi", 24), ("zlo", 24), ("sy", 12), ("sx", 12), ("oy", 24), ("ox", 24),
                    ("meta", 47), ("vb", 37), ("va", 37), ("first", 1), ("valid", 1), ("reset", 1))
TILE_CONSTANT_WIDTHS = (("ox", 24), ("oy", 24), ("sx", 12), ("sy", 12), ("zlo", 24), ("zhi", 24))
TILE_LATENCY = 12
TILE_RESET_CYCLES = 8          # the core reset's least length
TILE_DRAIN = 16                # idle cycles at the end, more than TILE_LATENCY
FIELD_LOW = -(1 << 27)
FIELD_HIGH = (1 << 27) - 1


def tile_step_word(line):
    word = 0
    offset = 0
    for key, width in TILE_STEP_FIELDS:
        assert 0 <= line[key] < (1 << width)
        word |= line[key] << offset
        offset += width
    return word


def tile_result_word(result):
    return (result["det"] | (result["v"] << 56) | (result["u"] << 112) | (result["hit"] << 168)
            | (result["meta"] << 170) | (result["first"] << 217) | (result["mask"] << 224)
            | (result["row"] << 232) | (result["pair"] << 240))


def tile_field_mask(meta, vertices, triangles):
    """Bits 3t to 3t+2 mark U, V and det of triangle t of a strip row as defined: a valid triangle
    without a saturated vertex, whose value fits the 28-bit field."""
    mask = 0
    fields = m.unpack_step_meta(meta)
    for index in range(2):
        if not fields["valid%d" % index] or any(vertex[3] for vertex in vertices[index:index + 3]):
            continue
        for position, key in enumerate(("u", "v", "det")):
            if FIELD_LOW <= triangles[index][key] <= FIELD_HIGH:
                mask |= 1 << (3 * index + position)
    return mask


class TileCase:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = m.TileModel()
        self.cycles = []
        self.results = []
        self.pairs = 0
        self.figures = {"hits": 0, "valid": 0, "fields": 0, "dropped": 0}

    # Inputs of one cycle

    def noise(self):
        """Inputs that the tile must not read: random data with step_valid low, or ray constants of a strip row."""
        rng = self.rng
        line = {key: rng.getrandbits(width) for key, width in TILE_STEP_FIELDS}
        line["reset"] = 0
        line["valid"] = 0
        return line

    def idle(self, count):
        for _ in range(count):
            self.cycles.append(self.noise())

    def reset(self, count=TILE_RESET_CYCLES):
        # The steps of the cycles before the reset whose results are still due are lost.
        start = len(self.cycles)
        lost = self.cycles[max(0, start - TILE_LATENCY + 1):]
        self.figures["dropped"] += sum(1 for line in lost if line["valid"])
        for _ in range(count):
            line = self.noise()
            line["reset"] = 1
            self.cycles.append(line)
        self.model = m.TileModel()

    def step(self, first, va, vb, meta, constants=None, row=0):
        line = self.noise()
        line.update({"valid": 1, "first": first, "va": va, "vb": vb, "meta": meta})
        if first:
            for key, width in TILE_CONSTANT_WIDTHS:
                line[key] = m.to_unsigned(constants[key], width)
            line["degenerate"] = constants["degenerate"]
        else:
            assert self.model.constants is not None
        self.cycles.append(line)

        previous = self.model.previous
        out = self.model.step(first, va, vb, meta, line["ox"], line["oy"], line["sx"], line["sy"],
                              line["zlo"], line["zhi"], line["degenerate"])
        mask = 0
        if not first:
            mask = tile_field_mask(meta, list(previous) + list(self.model.previous), out["tri"])
            fields = m.unpack_step_meta(meta)
            self.figures["valid"] += fields["valid0"] + fields["valid1"]
        self.figures["hits"] += bin(out["res_hit"]).count("1")
        self.figures["fields"] += bin(mask).count("1")
        self.results.append({"pair": self.pairs, "row": row, "mask": mask, "first": first, "meta": meta,
                             "hit": out["res_hit"], "u": out["res_u"], "v": out["res_v"], "det": out["res_det"]})

    def gap(self):
        choice = self.rng.random()
        if choice < 0.55:
            return 0
        if choice < 0.9:
            return self.rng.randrange(1, 4)
        return self.rng.randrange(12, 20)

    # One pair: row 0 with the ray constants, then its strip rows

    def pair(self, constants, vertices, flags=None, last=True, row0_meta=None, gaps=True, rows=None):
        rng = self.rng
        vertices = list(vertices)
        if len(vertices) % 2:
            vertices.append(vertices[-1])
        count = len(vertices) // 2 if rows is None else rows
        slot, gen = rng.randrange(256), rng.randrange(4)
        for row in range(count):
            if row and gaps:
                self.idle(self.gap())
            va = m.pack_step_vertex(vertices[2 * row])
            vb = m.pack_step_vertex(vertices[2 * row + 1])
            marked = int(last and row == len(vertices) // 2 - 1)
            if row == 0:
                if row0_meta is None:
                    meta = m.pack_step_meta(slot, gen, 0, 0, marked, 0, 0, 0, 0)
                else:
                    meta = (row0_meta & ~(1 << 42)) | (marked << 42)
                self.step(1, va, vb, meta, constants, row)
                continue
            combination = rng.randrange(16) if flags is None else flags[(row - 1) % len(flags)]
            meta = m.pack_step_meta(slot, gen, rng.getrandbits(16), rng.getrandbits(16), marked,
                                    combination & 1, (combination >> 1) & 1,
                                    (combination >> 2) & 1, (combination >> 3) & 1)
            self.step(0, va, vb, meta, row=row)
        self.pairs += 1

    def write(self, out):
        name = os.path.join(out, self.name)
        write_hex(name + ".step.hex", [tile_step_word(line) for line in self.cycles], 62)
        write_hex(name + ".result.hex", [tile_result_word(result) for result in self.results], 64)
        write_hex(name + ".count.hex", [len(self.cycles), len(self.results)], 8)


def tile_constants(rng, degenerate=0):
    """Ray constants of a ray that crosses the leaf: origin inside the box, shear within 1024."""
    zlo = rng.randrange(-2600, 2049) * 256 + rng.randrange(256)
    return {"ox": rng.randrange(400 * 256, 3700 * 256), "oy": rng.randrange(400 * 256, 3700 * 256),
            "sx": rng.randrange(-1024, 1025), "sy": rng.randrange(-1024, 1025),
            "zlo": zlo, "zhi": m.sat(zlo + rng.randrange(0, 5000 * 256), 24), "degenerate": degenerate}


def tile_vertex(constants, x, y, vz):
    """(v[kx], v[ky], vz) at the pins whose sheared position rounds to (x, y), or None outside the box."""
    vx = m.rne_div(2048 * x + 4 * constants["ox"] + constants["sx"] * vz, 1024)
    vy = m.rne_div(2048 * y + 4 * constants["oy"] + constants["sy"] * vz, 1024)
    if 0 <= vx <= 4095 and 0 <= vy <= 4095 and -2048 <= vz <= 2048:
        return vx, vy, vz
    return None


def tile_strip(rng, constants, count, size, depths, star=False):
    """Strip of count vertices about the ray in the sheared plane, or None when one leaves the box.

    A zigzag strip passes the ray once. A star strip turns about it by more than a right angle from
    vertex to vertex, so that nearly every triangle holds the ray and depth and flags decide the hit.
    """
    angle = rng.uniform(0, 2 * math.pi)
    along = (math.cos(angle), math.sin(angle))
    across = (-along[1], along[0])
    offset = rng.uniform(-1.5, 1.5) * size
    start = -rng.uniform(0, count / 2) * size
    turn = rng.uniform(0.55, 0.95) * math.pi
    vertices = []
    for index in range(count):
        if star:
            radius = rng.uniform(0.6, 1.4) * size
            x = round(radius * math.cos(angle + index * turn))
            y = round(radius * math.sin(angle + index * turn))
        else:
            position = start + index * size / 2 + rng.uniform(-0.2, 0.2) * size
            side = (size if index % 2 else -size) + offset
            x = round(position * along[0] + side * across[0])
            y = round(position * along[1] + side * across[1])
        vertex = tile_vertex(constants, x, y, rng.randrange(*depths))
        if vertex is None:
            return None
        vertices.append(vertex)
    return vertices


def tile_pair_geometry(rng, count, degenerate=0, size=None):
    for _ in range(200):
        constants = tile_constants(rng, degenerate)
        middle = (constants["zlo"] + constants["zhi"]) // 512
        spread = rng.choice([0, 30, 300, 1500])
        depths = (max(-2048, middle - spread - 100), min(2049, middle + spread + 100))
        if depths[0] >= depths[1]:
            continue
        strip = tile_strip(rng, constants, count, size or rng.choice([3, 12, 60, 400, 1500]), depths,
                           star=rng.random() < 0.6)
        if strip:
            return constants, strip
    raise RuntimeError("tile: no strip fits the box")


def tile_random_vertices(rng, count):
    return [(rng.randrange(4096), rng.randrange(4096), rng.randrange(-2048, 2049)) for _ in range(count)]


def tile(seed=1010):
    case = TileCase("tile", seed)
    rng = case.rng

    # Every step after a reset starts with a row 0, in the first cycle after the release.
    case.reset()

    # 1: rays with strips about them, gaps and back-to-back pairs, all flag combinations
    constants = None
    for _ in range(120):
        if constants is None or rng.random() < 0.6:
            constants, strip = tile_pair_geometry(rng, rng.randrange(2, 17))
        else:
            strip = tile_strip(rng, constants, rng.randrange(2, 17), rng.choice([12, 60, 400]),
                               (-2048, 2049)) or strip
        row0_meta = rng.getrandbits(47) if rng.random() < 0.2 else None
        case.pair(constants, strip, last=rng.random() < 0.9, row0_meta=row0_meta)
        if rng.random() < 0.6:
            case.idle(case.gap())

    # 2: a reset with steps in flight
    constants, strip = tile_pair_geometry(rng, 16)
    case.pair(constants, strip, gaps=False)
    case.reset()
    for _ in range(6):
        constants, strip = tile_pair_geometry(rng, rng.randrange(4, 12))
        case.pair(constants, strip, gaps=False)

    # 3: degenerate rays, on strips that other rays hit
    for _ in range(12):
        constants, strip = tile_pair_geometry(rng, rng.randrange(4, 12), degenerate=1)
        case.pair(constants, strip, flags=[1, 4, 5, 15])
        healthy = dict(constants, degenerate=0)
        case.pair(healthy, strip, flags=[1, 4, 5, 15])

    # 4: ray constants at their range ends. With vz = 0, an ox of 1 << 22 puts a vertex at vx = 0 on x = -8192,
    # and -3145984 puts one at vx = 4095 on x = 8192, the first saturated value.
    top24, bottom24 = (1 << 23) - 1, -(1 << 23)
    for ox, oy in ((bottom24, bottom24), (top24, top24), (bottom24, top24), (1 << 22, -3 * (1 << 20)),
                   ((1 << 22) + 256, (1 << 22) + 257), (-3145984, -3145984 + 512)):
        constants = {"ox": ox, "oy": oy, "sx": rng.choice([-1024, 0, 1024]), "sy": rng.choice([-1024, 0, 1024]),
                     "zlo": bottom24, "zhi": top24, "degenerate": 0}
        corners = [(0, 0, -2048), (4095, 0, 2048), (0, 4095, 0), (4095, 4095, -2048), (1, 1, 2048), (4094, 1, 0)]
        case.pair(constants, corners + tile_random_vertices(rng, 6), flags=[15])
    for sx, sy in ((-1024, -1024), (1024, 1024), (-1024, 1024), (1024, -1024)):
        for _ in range(100):
            constants = {"ox": rng.randrange(1024, 3072) * 256, "oy": rng.randrange(1024, 3072) * 256,
                         "sx": sx, "sy": sy, "zlo": bottom24, "zhi": top24, "degenerate": 0}
            strip = tile_strip(rng, constants, 10, rng.choice([30, 300]), (-2048, 2049))
            if strip:
                break
        else:
            raise RuntimeError("tile: no strip at the shear ends")
        case.pair(constants, strip, flags=[5, 15])
    for zlo, zhi in ((top24, top24), (bottom24, bottom24), (bottom24, bottom24 + 1), (top24 - 1, top24)):
        constants, strip = tile_pair_geometry(rng, 10)
        case.pair(dict(constants, zlo=zlo, zhi=zhi), strip, flags=[5])

    # 5: flat strips, with the segment ending exactly at their depth or one unit before it
    for _ in range(6):
        for _ in range(200):
            constants = tile_constants(rng)
            depth = rng.randrange(-2048, 2049)
            strip = tile_strip(rng, constants, 8, rng.choice([12, 400]), (depth, depth + 1))
            if strip:
                break
        else:
            raise RuntimeError("tile: no flat strip fits the box")
        for zlo, zhi in ((depth * 256, top24), (depth * 256 + 1, top24), (bottom24, depth * 256),
                         (bottom24, depth * 256 - 1), (depth * 256, depth * 256)):
            case.pair(dict(constants, zlo=zlo, zhi=zhi), strip, flags=[5, 10, 15])

    # 6: random vertices and constants, mostly misses and saturated vertices
    for _ in range(20):
        constants = {key: m.to_signed(rng.getrandbits(width), width) for key, width in TILE_CONSTANT_WIDTHS}
        constants["sx"] = rng.randrange(-1024, 1025)
        constants["sy"] = rng.randrange(-1024, 1025)
        constants["degenerate"] = int(rng.random() < 0.2)
        case.pair(constants, tile_random_vertices(rng, rng.randrange(2, 13)), row0_meta=rng.getrandbits(47))

    # 7: a reset in the middle of a pair, then back-to-back pairs of one row and more
    constants, strip = tile_pair_geometry(rng, 20)
    case.pair(constants, strip, gaps=False, rows=6)
    case.idle(3)
    case.reset()
    for _ in range(30):
        constants, strip = tile_pair_geometry(rng, rng.choice([2, 2, 4, 6]))
        case.pair(constants, strip, gaps=False, last=rng.random() < 0.8)

    case.idle(TILE_DRAIN)
    return case


CASES = [arith, random_set, reuse, lasthit, rewrite, alpha_flood, nohit, workload, review2, after_end, alpha_rate]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=OUT)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for build in CASES:
        case = build()
        if arguments.names and case.name not in arguments.names:
            continue
        counts, result = write_case(case, arguments.out)
        expect = result["expect"]
        occluded = sum(1 for value in expect if not value & 1)
        print("%-12s fills %5d rays %5d pairs %5d hits %5d phases %2d tests %s (%d to %d) occluded %d"
              % (case.name, counts[0], counts[1], counts[2], counts[3], counts[4],
                 "exact %d" % counts[5] if counts[5] != 0xFFFFFFFF else "not exact",
                 counts[6], counts[7], occluded))
    if not arguments.names or "tile" in arguments.names:
        case = tile()
        case.write(arguments.out)
        print("%-12s cycles %5d steps %5d pairs %4d valid triangles %4d hits %4d fields checked %4d dropped %d"
              % (case.name, len(case.cycles), len(case.results), case.pairs, case.figures["valid"],
                 case.figures["hits"], case.figures["fields"], case.figures["dropped"]))


if __name__ == "__main__":
    main()
