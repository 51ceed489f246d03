#!/usr/bin/env python3

import argparse
import math
import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rtu_model as m  # noqa: E402

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print("FAIL", message)


# INDEPENDENT FRACTION REFERENCE
# Python's round() on a Fraction rounds ties to even, so this path shares no
# rounding code with the model.

def ref_value(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    return Fraction(struct.unpack("<f", struct.pack("<I", bits))[0])


def ref_clamp(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def ref_pair(ray_word, header_word):
    """Returns (setup dict, constants dict) or None for a ray with a non-finite field."""
    ray = m.unpack_ray(ray_word)
    fields = ray["origin"] + ray["direction"] + [ray["tmax"]]
    if any(((bits >> 23) & 0xFF) == 255 for bits in fields):
        return None
    origin = [ref_value(bits) for bits in ray["origin"]]
    direction = [ref_value(bits) for bits in ray["direction"]]
    tmax = ref_value(ray["tmax"])
    magnitude = [abs(value) for value in direction]
    if magnitude[2] >= magnitude[0] and magnitude[2] >= magnitude[1]:
        kz = 2
    elif magnitude[1] >= magnitude[0]:
        kz = 1
    else:
        kz = 0
    kx, ky = (kz + 1) % 3, (kz + 2) % 3
    s = ray["direction"][kz] >> 31
    degenerate = tmax < 0 or direction[kz] == 0
    if degenerate:
        sx = sy = 0
    else:
        sx = round(1024 * direction[kx] / magnitude[kz])
        sy = round(1024 * direction[ky] / magnitude[kz])
    zlen = tmax * magnitude[kz]
    header = m.unpack_header(header_word)
    scale = Fraction(2) ** (8 - header["exponent"])
    anchor = [ref_value(bits) for bits in header["anchor"]]
    grid = []
    for axis in (kx, ky, kz):
        origin_term = ref_clamp(round(origin[axis] * scale), 48)
        anchor_term = ref_clamp(round(anchor[axis] * scale), 48)
        grid.append(ref_clamp(origin_term - anchor_term, 48))
    zlo_w = ref_clamp(2048 * 256 - grid[2] if s else grid[2] - 2048 * 256, 48)
    constants = {
        "ox": ref_clamp(round(Fraction(1024 * grid[0] - sx * zlo_w, 1024)), 24),
        "oy": ref_clamp(round(Fraction(1024 * grid[1] - sy * zlo_w, 1024)), 24),
        "zlo": ref_clamp(zlo_w, 24),
        "zhi": ref_clamp(zlo_w + round(zlen * scale), 24),
        "sx": sx, "sy": sy, "degenerate": int(degenerate),
    }
    record = {"kx": kx, "ky": ky, "kz": kz, "s": s, "sx": sx, "sy": sy, "degenerate": int(degenerate)}
    return record, constants


def ref_transform(record, constants, vertex):
    vz = 2048 - vertex[record["kz"]] if record["s"] else vertex[record["kz"]] - 2048
    result = []
    for axis, origin, shear in ((record["kx"], constants["ox"], constants["sx"]),
                                (record["ky"], constants["oy"], constants["sy"])):
        exact = Fraction(1024 * (256 * vertex[axis] - origin) - 256 * shear * vz, 1 << 19)
        result.append(round(exact))
    saturated = any(not (-8192 <= value <= 8191) for value in result)
    return result[0], result[1], vz, saturated


def ref_hits(ray_word, header_word, strips):
    """Hit list [(row, triangle, U, V, det)] of one leaf from the Fraction reference."""
    reference = ref_pair(ray_word, header_word)
    if reference is None:
        return []
    record, constants = reference
    vertices = []
    for strip in strips:
        vertices.append(ref_transform(record, constants, strip["a"]))
        vertices.append(ref_transform(record, constants, strip["b"]))
    hits = []
    for row in range(1, len(strips)):
        for index in range(2):
            if not strips[row]["valid%d" % index]:
                continue
            a, b, c = vertices[2 * row - 2 + index], vertices[2 * row - 1 + index], vertices[2 * row + index]
            if a[3] or b[3] or c[3] or constants["degenerate"]:
                continue
            u = c[0] * b[1] - c[1] * b[0]
            v = a[0] * c[1] - a[1] * c[0]
            w = b[0] * a[1] - b[1] * a[0]
            det = u + v + w
            if det == 0:
                continue
            if not ((u >= 0 and v >= 0 and w >= 0) or (u <= 0 and v <= 0 and w <= 0)):
                continue
            depth = Fraction(256 * (u * a[2] + v * b[2] + w * c[2]), det)
            if constants["zlo"] <= depth <= constants["zhi"]:
                hits.append((row, index, u, v, det))
    return hits


def model_hits(ray_word, header_word, strips_words):
    banks = [0] * 256
    banks[0] = header_word
    for index, word in enumerate(strips_words):
        banks[1 + index] = word
    pair = m.pack_pair(0, 0, 0, 0, len(strips_words), 1)
    hits, _ = m.pair_hits(ray_word, pair, banks)
    return [(hit["row"], hit["triangle"], hit["u"], hit["v"], hit["det"]) for hit in hits]


# FLOAT64 GEOMETRY

def float_hit(origin, direction, tmax, p0, p1, p2):
    """Moller-Trumbore in float64; returns (hit, t, barycentrics, normal cosine)."""
    e1 = [p1[i] - p0[i] for i in range(3)]
    e2 = [p2[i] - p0[i] for i in range(3)]
    h = [direction[1] * e2[2] - direction[2] * e2[1],
         direction[2] * e2[0] - direction[0] * e2[2],
         direction[0] * e2[1] - direction[1] * e2[0]]
    a = sum(e1[i] * h[i] for i in range(3))
    normal = [e1[1] * e2[2] - e1[2] * e2[1], e1[2] * e2[0] - e1[0] * e2[2], e1[0] * e2[1] - e1[1] * e2[0]]
    normal_length = math.sqrt(sum(value * value for value in normal))
    direction_length = math.sqrt(sum(value * value for value in direction))
    if normal_length == 0:
        return None
    cosine = abs(sum(normal[i] * direction[i] for i in range(3))) / (normal_length * direction_length)
    if a == 0:
        return None
    f = 1.0 / a
    svec = [origin[i] - p0[i] for i in range(3)]
    b1 = f * sum(svec[i] * h[i] for i in range(3))
    q = [svec[1] * e1[2] - svec[2] * e1[1], svec[2] * e1[0] - svec[0] * e1[2], svec[0] * e1[1] - svec[1] * e1[0]]
    b2 = f * sum(direction[i] * q[i] for i in range(3))
    t = f * sum(e2[i] * q[i] for i in range(3))
    return (b1, b2, t, cosine)


def edge_distances(origin, direction, p0, p1, p2):
    """Distances (world units) in the plane normal to the ray from the ray to each edge line."""
    length = math.sqrt(sum(value * value for value in direction))
    unit = [value / length for value in direction]

    def project(point):
        relative = [point[i] - origin[i] for i in range(3)]
        along = sum(relative[i] * unit[i] for i in range(3))
        return [relative[i] - along * unit[i] for i in range(3)]

    points = [project(p) for p in (p0, p1, p2)]
    distances = []
    for i in range(3):
        a, b = points[i], points[(i + 1) % 3]
        edge = [b[j] - a[j] for j in range(3)]
        edge_length = math.sqrt(sum(value * value for value in edge))
        if edge_length == 0:
            return [0.0]
        cross = [a[1] * edge[2] - a[2] * edge[1], a[2] * edge[0] - a[0] * edge[2], a[0] * edge[1] - a[1] * edge[0]]
        distances.append(math.sqrt(sum(value * value for value in cross)) / edge_length)
    return distances


def f32(value):
    return m.f32_bits(value)


def as_float(bits):
    return m.bits_f32(bits)


def random_leaf(rng, triangles):
    rows = triangles // 2 + 1
    strips = []
    for row in range(rows):
        a = [rng.randrange(4096) for _ in range(3)]
        b = [rng.randrange(4096) for _ in range(3)]
        strips.append(m.pack_strip(a, b, rng.randrange(65536), 1, rng.randrange(2),
                                   rng.randrange(65536), 1, rng.randrange(2)))
    return strips


def check_float(rng, count, stats):
    """Fixed point against float64 on cases far from edges and range limits."""
    for _ in range(count):
        exponent = rng.randrange(-24, 8)
        cell = 2.0 ** exponent
        anchor = [as_float(f32(rng.uniform(-1000, 1000) * cell * 4096)) for _ in range(3)]
        header = m.pack_header([f32(value) for value in anchor], exponent)
        strips_words = random_leaf(rng, rng.choice([2, 8, 16, 30]))
        strips = [m.unpack_strip(word) for word in strips_words]
        target = [anchor[i] + rng.uniform(0, 4095) * cell for i in range(3)]
        direction = [rng.gauss(0, 1) for _ in range(3)]
        distance = rng.choice([0.0, 0.5, 1.0, 3.0, 8.0]) * 4096 * cell + rng.uniform(0, 2048) * cell
        norm = math.sqrt(sum(value * value for value in direction))
        direction = [as_float(f32(value / norm * rng.choice([1.0, 0.001, 1000.0]))) for value in direction]
        norm = math.sqrt(sum(value * value for value in direction))
        origin = [as_float(f32(target[i] - direction[i] / norm * distance)) for i in range(3)]
        tmax = as_float(f32(rng.choice([0.3, 1.0, 2.0, 10.0]) * (distance + 4096 * cell) / norm))
        ray = m.pack_ray([f32(v) for v in origin], [f32(v) for v in direction], f32(tmax), 0, 0, 0)
        record = m.setup(ray)
        constants = m.convert(record, header)
        hits = model_hits(ray, header, strips_words)
        reference = ref_hits(ray, header, strips)
        if sorted(hits) != sorted(reference):
            fail("fraction reference differs: ray %066x header %032x" % (ray, header))
        hit_set = {(h[0], h[1]) for h in hits}
        # margin in grid units: vertex rounding, origin rounding and the shear rounding over the distance
        z_distance = abs(constants["zlo_w"]) / 256.0
        margin = (4.0 + z_distance / 256.0) * cell
        for row in range(1, len(strips)):
            for index in range(2):
                corners = [strips[row - 1]["a"], strips[row - 1]["b"], strips[row]["a"], strips[row]["b"]][index:index + 3]
                points = [[anchor[i] + corner[i] * cell for i in range(3)] for corner in corners]
                result = float_hit(origin, direction, tmax, *points)
                if result is None:
                    continue
                b1, b2, t, cosine = result
                if cosine < 0.05:
                    stats["skipped"] += 1
                    continue
                distances = edge_distances(origin, direction, *points)
                inside = b1 >= 0 and b2 >= 0 and b1 + b2 <= 1
                depth_margin = (margin / cosine + margin) / norm
                if min(distances) < margin * 2 or abs(t) < depth_margin or abs(t - tmax) < depth_margin:
                    stats["skipped"] += 1
                    continue
                expected = inside and 0 <= t <= tmax
                stats["compared"] += 1
                stats["float_hits"] += int(expected)
                if expected != ((row, index) in hit_set):
                    fail("float64 disagrees: ray %066x header %032x row %d triangle %d float %s"
                         % (ray, header, row, index, expected))


def check_range(rng, count, stats):
    """Every hit has vertices within 4097 and fields within 28 bits, also at far origins."""
    for _ in range(count):
        exponent = rng.randrange(-30, 30)
        cell = 2.0 ** exponent
        anchor = [as_float(f32(rng.uniform(-100, 100) * cell * 4096)) for _ in range(3)]
        header = m.pack_header([f32(value) for value in anchor], exponent)
        strips_words = random_leaf(rng, rng.choice([8, 30, 60]))
        # large triangles near the box corners maximise the sheared range
        if rng.random() < 0.5:
            corners = [0, 4095]
            strips_words = [m.pack_strip([rng.choice(corners) for _ in range(3)],
                                         [rng.choice(corners) for _ in range(3)], 0, 1, 0, 0, 1, 0)
                            for _ in range(rng.randrange(2, 31))]
        target = [anchor[i] + rng.uniform(-100, 4195) * cell for i in range(3)]
        axis = rng.randrange(3)
        direction = [rng.choice([1.0, -1.0, rng.uniform(-1, 1)]) for _ in range(3)]
        direction[axis] = rng.choice([1.0, -1.0])
        distance = rng.choice([0.0, 1.0, 4.0, 16.0, 256.0]) * 4096 * cell
        origin = [as_float(f32(target[i] - direction[i] * distance)) for i in range(3)]
        tmax = as_float(f32(rng.choice([1.0, 1e6]) * (distance + 8192 * cell)))
        ray = m.pack_ray([f32(v) for v in origin], [f32(v) for v in direction], f32(tmax), 0, 0, 0)
        record = m.setup(ray)
        constants = m.convert(record, header)
        strips = [m.unpack_strip(word) for word in strips_words]
        vertices = []
        for strip in strips:
            for key in ("a", "b"):
                vertices.append(m.transform(constants, m.permute_vertex(record, strip[key])))
        for row in range(1, len(strips)):
            for index in range(2):
                a, b, c = vertices[2 * row - 2 + index], vertices[2 * row - 1 + index], vertices[2 * row + index]
                test = m.triangle(constants, a, b, c, 1)
                if not test["hit"]:
                    continue
                stats["range_hits"] += 1
                largest = max(abs(value) for vertex in (a, b, c) for value in vertex[:2])
                stats["largest"] = max(stats["largest"], largest)
                if largest > 4097:
                    fail("hit vertex beyond 4097: ray %066x header %032x" % (ray, header))
                for key in ("u", "v", "w"):
                    if abs(test[key]) > 2 * 4097 ** 2:
                        fail("hit %s beyond 2*4097^2" % key)
                if not -(1 << 27) <= test["det"] < (1 << 27):
                    fail("hit det beyond 28 bits")
                for key in ("ox", "oy"):
                    if not -2049 * 256 <= constants[key] <= 6144 * 256:
                        fail("hit with %s outside -2048 to 6143 grid units: %d" % (key, constants[key]))


# CONSTRUCTED CASES

def known_answers():
    """Hand-computed roundings, independent of both implementations."""
    one = f32(1.0)
    # shear ties: 2**10 * d / 1 = 0.5, 1.5, 2.5, -0.5, -1.5 and exact one
    for d, expected in ((2.0 ** -11, 0), (3 * 2.0 ** -11, 2), (5 * 2.0 ** -11, 2), (-(2.0 ** -11), 0),
                        (-3 * 2.0 ** -11, -2), (1.0, 1024), (-1.0, -1024), (1.0 - 2.0 ** -12, 1024),
                        (1.0 - 2.0 ** -11, 1024), (1.0 - 3 * 2.0 ** -12, 1023)):
        ray = m.pack_ray([0, 0, 0], [f32(d), 0, one], one, 0, 0, 0)
        record = m.setup(ray)
        if record["kz"] == 2 and record["sx"] != expected:
            fail("shear of %r gives %d, expected %d" % (d, record["sx"], expected))
    # dominant axis ties go to z, then y
    for direction, kz in (([one, one, one], 2), ([one, one, f32(0.5)], 1), ([one, f32(0.5), f32(0.5)], 0),
                          ([f32(-1.0), one, f32(0.5)], 1)):
        if m.setup(m.pack_ray([0, 0, 0], direction, one, 0, 0, 0))["kz"] != kz:
            fail("dominant axis of %s" % direction)
    # grid conversion ties: origin 0.5, 1.5, 2.5 grid LSBs at e = 0
    for value, expected in ((0.5, 0), (1.5, 2), (2.5, 2), (-0.5, 0), (-1.5, -2), (3.5, 4)):
        if m.f32_scaled(f32(value * 2.0 ** -8), 8) != expected:
            fail("grid rounding of %r" % value)
    # subnormal reads as zero, exponent 255 saturates
    if m.f32_scaled(0x00000001, 200) != 0 or m.f32_scaled(0x7F800000, 0) != (1 << 47) - 1:
        fail("flush or saturation")
    if m.f32_scaled(0xFF800000, 0) != -(1 << 47):
        fail("negative saturation")
    # transform ties with sx = 0: (256 v - ox) / 512 = 0.5 and 1.5
    constants = {"ox": 0, "oy": 0, "sx": 0, "sy": 0}
    for v, expected in ((1, 0), (3, 2), (5, 2), (4095, 2048)):
        if m.transform(constants, (v, 0, 0))[0] != expected:
            fail("transform rounding of v=%d" % v)
    if m.transform({"ox": 0, "oy": 0, "sx": 1024, "sy": 0}, (0, 0, -2048))[0] != 1024:
        fail("transform shear")
    if not m.transform({"ox": -8192 * 512, "oy": 0, "sx": 0, "sy": 0}, (0, 0, 0))[3]:
        fail("saturation flag")
    # zhi and zlo: ray from z = 0 of the world to the leaf at e = 0, anchor 0
    ray = m.pack_ray([f32(10.0), f32(10.0), 0], [0, 0, one], f32(4096.0), 0, 0, 0)
    constants = m.convert(m.setup(ray), m.pack_header([0, 0, 0], 0))
    if constants["zlo"] != -2048 * 256 or constants["zhi"] != 2048 * 256 or constants["ox"] != 2560:
        fail("zlo %d zhi %d ox %d" % (constants["zlo"], constants["zhi"], constants["ox"]))
    # negative direction turns z
    ray = m.pack_ray([f32(10.0), f32(10.0), f32(4096.0)], [0, 0, f32(-1.0)], f32(4096.0), 0, 0, 0)
    record = m.setup(ray)
    constants = m.convert(record, m.pack_header([0, 0, 0], 0))
    if record["s"] != 1 or constants["zlo"] != -2048 * 256 or m.permute_vertex(record, (0, 0, 4095))[2] != -2047:
        fail("negative direction")
    # degenerate rays
    for ray in (m.pack_ray([0, 0, 0], [0, 0, 0], one, 0, 0, 0),
                m.pack_ray([0, 0, 0], [0, 0, one], f32(-1.0), 0, 0, 0),
                m.pack_ray([0x7FC00000, 0, 0], [0, 0, one], one, 0, 0, 0),
                m.pack_ray([0, 0, 0], [0, 0, 0x00000010], one, 0, 0, 0),
                m.pack_ray([0, 0, 0], [0, 0, one], 0x7F800000, 0, 0, 0)):
        if not m.setup(ray)["degenerate"]:
            fail("degenerate ray not flagged %066x" % ray)
    for ray in (m.pack_ray([0, 0, 0], [0, 0, one], 0x80000000, 0, 0, 0),
                m.pack_ray([0, 0, 0], [0, 0, one], 0x80000001, 0, 0, 0)):
        if m.setup(ray)["degenerate"]:
            fail("negative zero tmax flagged degenerate")
    # zlen is the exact product
    ray = m.pack_ray([0, 0, 0], [0, 0, f32(3.0)], f32(5.0), 0, 0, 0)
    record = m.setup(ray)
    if Fraction(record["zlen_m"]) * Fraction(2) ** (record["zlen_e"] - 300) != 15:
        fail("zlen product")
    # shared edge: a ray through the diagonal hits one of the two triangles
    ray = m.pack_ray([f32(2048.0), f32(2048.0), f32(-10.0)], [0, 0, one], f32(1e6), 0, 0, 0)
    header = m.pack_header([0, 0, 0], 0)
    strips = [m.pack_strip([0, 0, 100], [4096 - 1, 0, 100]),
              m.pack_strip([0, 4095, 100], [4095, 4095, 100], 0, 1, 0, 0, 1, 0)]
    if not model_hits(ray, header, strips):
        fail("shared edge gives no hit")


def check_round_trips(rng):
    for _ in range(2000):
        origin = [rng.getrandbits(32) for _ in range(3)]
        direction = [rng.getrandbits(32) for _ in range(3)]
        tmax, slot, gen, tag, reserved = rng.getrandbits(32), rng.getrandbits(8), rng.getrandbits(2), rng.getrandbits(16), rng.getrandbits(6)
        word = m.pack_ray(origin, direction, tmax, slot, gen, tag, reserved)
        if word >> 256 or m.pack_ray(**m.unpack_ray(word)) != word:
            fail("ray round trip")
        pair = m.unpack_pair(rng.getrandbits(32))
        if m.unpack_pair(m.pack_pair(**pair)) != pair:
            fail("pair round trip")
        header = rng.getrandbits(128)
        fields = m.unpack_header(header)
        if m.pack_header(fields["anchor"], fields["exponent"], fields["reserved"]) != header:
            fail("header round trip")
        strip = rng.getrandbits(128)
        fields = m.unpack_strip(strip)
        if m.pack_strip(fields.pop("a"), fields.pop("b"), **fields) != strip:
            fail("strip round trip")
        result = rng.getrandbits(28)
        fields = m.unpack_result(result)
        del fields["zero"]
        if m.pack_result(**fields) != result:
            fail("result round trip")
        request = rng.getrandbits(118)
        fields = m.unpack_shader_request(request)
        del fields["zero"]
        if m.pack_shader_request(**fields) != request:
            fail("shader request round trip")
        response = rng.getrandbits(19)
        if m.pack_shader_response(**m.unpack_shader_response(response)) != response:
            fail("shader response round trip")
        record = m.unpack_setup(rng.getrandbits(191))
        if m.unpack_setup(m.pack_setup(record)) != record:
            fail("setup round trip")
        vertex = (rng.getrandbits(12), rng.getrandbits(12), rng.randrange(-4096, 4096))
        if m.unpack_step_vertex(m.pack_step_vertex(vertex)) != vertex:
            fail("step vertex round trip")
        meta = rng.getrandbits(47)
        if m.pack_step_meta(**m.unpack_step_meta(meta)) != meta:
            fail("step meta round trip")
        ray_word = m.pack_ray(origin, direction, tmax, slot, gen, tag)
        record = m.setup(ray_word)
        if m.unpack_setup(m.pack_setup(record)) != record:
            fail("setup record round trip")


def check_step_interface(rng):
    """step_outputs matches the pair walk for random rows."""
    for _ in range(200):
        exponent = rng.randrange(-8, 2)
        header = m.pack_header([f32(0.0)] * 3, exponent)
        strips = random_leaf(rng, 4)
        ray = m.pack_ray([f32(rng.uniform(0, 4096) * 2.0 ** exponent) for _ in range(3)],
                         [f32(rng.gauss(0, 1)) for _ in range(3)], f32(1e5), 3, 1, 0)
        banks = [header] + strips + [0] * (255 - len(strips))
        steps = m.pair_steps(ray, m.pack_pair(3, 1, 0, 0, len(strips), 1), banks)["steps"]
        for row in range(1, len(strips)):
            got = m.step_outputs(ray, header, strips[row - 1], strips[row], 3, 1)
            walk = steps[row]
            if got != (walk["res_hit"], walk["res_u"], walk["res_v"], walk["res_det"]):
                fail("step_outputs differs from the pair walk")


# CASE FILES

CASE_NAMES = ["arith", "random", "reuse", "lasthit", "rewrite", "alpha_flood", "nohit", "workload", "review2",
              "after_end", "alpha_rate"]
WIDTHS = {"count": 32, "fill": 160, "ray": 264, "pair": 48, "expect": 8, "hit": 120}


def read_hex(path, width):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != width // 4 or any(c not in "0123456789abcdef" for c in text):
                fail("%s line %d is not %d bits of hex" % (path, number, width))
                continue
            words.append(int(text, 16))
    return words


def check_cases(directory):
    """Re-derives every case set from its fill, ray and pair files and compares the rest."""
    import gen_cases
    for name in CASE_NAMES:
        files = {kind: read_hex(os.path.join(directory, "%s.%s.hex" % (name, kind)), width)
                 for kind, width in WIDTHS.items()}
        counts = files["count"]
        if len(counts) != 8:
            fail("%s: count file has %d words" % (name, len(counts)))
            continue
        for index, kind in enumerate(["fill", "ray", "pair", "hit"]):
            if counts[index] != len(files[kind]):
                fail("%s: count word %d is %d, file has %d" % (name, index, counts[index], len(files[kind])))
        if len(files["expect"]) != len(files["ray"]):
            fail("%s: expect lines" % name)
        case = gen_cases.CaseSet(name, 0)
        case.fills = [(word >> 152, (word >> 128) & 0x7FF, word & ((1 << 128) - 1)) for word in files["fill"]]
        if any((word >> 139) & 0x1FFF for word in files["fill"]):
            fail("%s: fill padding bits set" % name)
        case.rays = []
        for word in files["ray"]:
            ray = word & ((1 << 256) - 1)
            fields = m.unpack_ray(ray)
            case.rays.append({"phase": word >> 256, "word": ray, "slot": fields["slot"], "gen": fields["gen"]})
        case.pairs = [(word >> 32, word & 0xFFFFFFFF) for word in files["pair"]]
        try:
            gen_cases.check_order(case)
            result = gen_cases.evaluate(case)
        except (AssertionError, RuntimeError) as error:
            fail("%s: %s" % (name, error))
            continue
        if result["expect"] != files["expect"]:
            fail("%s: expected outcomes differ" % name)
        hits = [(ray << 100) | (hit["tag"] << 84) | (m.to_unsigned(hit["det"], 28) << 56)
                | (m.to_unsigned(hit["v"], 28) << 28) | m.to_unsigned(hit["u"], 28) for ray, hit in result["hits"]]
        if hits != files["hit"]:
            fail("%s: hit list differs" % name)
        for ray, hit in result["hits"]:
            for key in ("u", "v", "det"):
                if not -(1 << 27) <= hit[key] < (1 << 27):
                    fail("%s: ray %d hit %s does not fit 28 bits" % (name, ray, key))
        figures = [result["phases"], result["exact"], result["lowest"], result["highest"]]
        if counts[4:] != figures:
            fail("%s: count words 4 to 7 are %s, expected %s" % (name, counts[4:], figures))
        print("case set %-12s rays %5d pairs %5d hits %5d tests %s"
              % (name, len(case.rays), len(case.pairs), len(hits),
                 counts[5] if counts[5] != 0xFFFFFFFF else "%d to %d" % (counts[6], counts[7])))


# TILE CASE FILES
# The tile's results are derived again with the Fraction reference, step by step from the step file.

def ref_tile_vertex(constants, word):
    vx, vy, vz = word & 0xFFF, (word >> 12) & 0xFFF, m.to_signed(word >> 24, 13)
    x = round(Fraction(1024 * (256 * vx - constants["ox"]) - 256 * constants["sx"] * vz, 1 << 19))
    y = round(Fraction(1024 * (256 * vy - constants["oy"]) - 256 * constants["sy"] * vz, 1 << 19))
    return x, y, vz, not (-8192 <= x <= 8191 and -8192 <= y <= 8191)


def ref_tile_triangle(constants, a, b, c, valid):
    u = c[0] * b[1] - c[1] * b[0]
    v = a[0] * c[1] - a[1] * c[0]
    w = b[0] * a[1] - b[1] * a[0]
    det = u + v + w
    hit = (valid and not (a[3] or b[3] or c[3]) and not constants["degenerate"] and det != 0
           and (min(u, v, w) >= 0 or max(u, v, w) <= 0)
           and constants["zlo"] <= Fraction(256 * (u * a[2] + v * b[2] + w * c[2]), det) <= constants["zhi"])
    return int(hit), {"u": u, "v": v, "det": det}


def check_tile_cases(directory, name="tile"):
    import gen_cases
    base = os.path.join(directory, name)
    counts = read_hex(base + ".count.hex", 32)
    lines = read_hex(base + ".step.hex", 248)
    results = read_hex(base + ".result.hex", 256)
    if counts != [len(lines), len(results)]:
        fail("%s: count file %s, files have %d cycles and %d steps" % (name, counts, len(lines), len(results)))
        return
    constants = None
    previous = None
    index = 0
    hits = 0
    for cycle, word in enumerate(lines):
        line = {}
        offset = 0
        for key, width in gen_cases.TILE_STEP_FIELDS:
            line[key] = (word >> offset) & ((1 << width) - 1)
            offset += width
        if line["reset"]:
            constants = previous = None
            if line["valid"]:
                fail("%s: cycle %d holds a step in reset" % (name, cycle))
            continue
        if not line["valid"]:
            continue
        if line["first"]:
            constants = {key: m.to_signed(line[key], width) for key, width in gen_cases.TILE_CONSTANT_WIDTHS}
            constants["degenerate"] = line["degenerate"]
        elif constants is None:
            fail("%s: cycle %d holds a strip row that no row 0 precedes" % (name, cycle))
            return
        vertices = [ref_tile_vertex(constants, line["va"]), ref_tile_vertex(constants, line["vb"])]
        hit = 0
        fields = [{"u": 0, "v": 0, "det": 0}, {"u": 0, "v": 0, "det": 0}]
        mask = 0
        if not line["first"]:
            corners = list(previous) + vertices
            meta = m.unpack_step_meta(line["meta"])
            for triangle in range(2):
                valid = meta["valid%d" % triangle]
                bit, fields[triangle] = ref_tile_triangle(constants, *corners[triangle:triangle + 3], valid)
                hit |= bit << triangle
                if not valid or any(corner[3] for corner in corners[triangle:triangle + 3]):
                    continue
                for position, key in enumerate(("u", "v", "det")):
                    if -(1 << 27) <= fields[triangle][key] < (1 << 27):
                        mask |= 1 << (3 * triangle + position)
        previous = vertices
        hits += bin(hit).count("1")
        if index >= len(results):
            fail("%s: more steps than results" % name)
            return
        result = results[index]
        index += 1
        got = {"first": (result >> 217) & 1, "meta": (result >> 170) & ((1 << 47) - 1),
               "hit": (result >> 168) & 3, "mask": (result >> 224) & 0xFF}
        expected = {"first": line["first"], "meta": line["meta"], "hit": hit, "mask": mask}
        if got != expected:
            fail("%s: step %d (cycle %d) result %s, reference %s" % (name, index - 1, cycle, got, expected))
        for triangle in range(2):
            for position, key in enumerate(("u", "v", "det")):
                if not mask >> (3 * triangle + position) & 1:
                    continue
                shift = {"u": 112, "v": 56, "det": 0}[key] + 28 * triangle
                if m.to_signed(result >> shift, 28) != fields[triangle][key]:
                    fail("%s: step %d %s of triangle %d differs from the reference" % (name, index - 1, key, triangle))
    if index != len(results):
        fail("%s: %d results for %d steps" % (name, len(results), index))
    print("case set %-12s cycles %5d steps %5d hits %5d" % (name, len(lines), len(results), hits))


# INJECTED FAULTS

def ties_away_shift(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder >= half:
        quotient += 1
    return quotient


def inject(kind):
    if kind == "rounding":
        m.rne_shift = ties_away_shift
    elif kind == "shear-rounding":
        m.rne_div = lambda numerator, denominator: (2 * numerator + denominator) // (2 * denominator)
    elif kind == "inside":
        original = m.triangle

        def strict(constants, a, b, c, valid=1):
            result = original(constants, a, b, c, valid)
            if 0 in (result["u"], result["v"], result["w"]):
                result["hit"] = 0
            return result
        m.triangle = strict
    elif kind == "distance":
        original = m.triangle

        def open_segment(constants, a, b, c, valid=1):
            result = original(constants, a, b, c, valid)
            scaled = 256 * result["t"]
            if scaled in (constants["zlo"] * result["det"], constants["zhi"] * result["det"]):
                result["hit"] = 0
            return result
        m.triangle = open_segment
    elif kind == "subnormal":
        def keep_subnormal(bits):
            sign, exponent, mantissa = m.f32_fields(bits)
            if exponent == 0:
                return (-mantissa if sign else mantissa), -149
            significand = (1 << 23) | mantissa
            return (-significand if sign else significand), exponent - 150
        m.f32_significand = keep_subnormal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=1500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", choices=["rounding", "shear-rounding", "inside", "distance", "subnormal"])
    parser.add_argument("--cases", help="also check the case files in this directory")
    arguments = parser.parse_args()
    if arguments.inject:
        inject(arguments.inject)
    rng = random.Random(arguments.seed)
    if arguments.cases:
        check_cases(arguments.cases)
        check_tile_cases(arguments.cases)
    stats = {"compared": 0, "skipped": 0, "float_hits": 0, "range_hits": 0, "largest": 0}
    known_answers()
    check_round_trips(rng)
    check_step_interface(rng)
    check_float(rng, arguments.count, stats)
    check_range(rng, arguments.count, stats)
    print("float64 compared %d triangles (%d hits), skipped %d near edges or limits"
          % (stats["compared"], stats["float_hits"], stats["skipped"]))
    print("range: %d hits, largest sheared coordinate %d" % (stats["range_hits"], stats["largest"]))
    if failures:
        print("MODEL CHECK FAIL (%d)" % len(failures))
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
