import struct

# VARIANT SWITCHES
# The specification leaves two widths open. G_TERMS_SATURATE saturates each
# scaled FP32 term to 48 bits before the subtraction (the reading used for the
# RTL). ZLEN_TERM_SATURATE saturates the scaled zlen to 48 bits before it is
# added to zlo_w. The case generator keeps only cases whose outcome and hits
# are the same under every setting.
G_TERMS_SATURATE = True
ZLEN_TERM_SATURATE = False


# INTEGER HELPERS

def mask(width):
    return (1 << width) - 1


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def to_signed(value, width):
    value &= mask(width)
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & mask(width)


def rne_shift(value, shift):
    """rne(value / 2**shift) for an integer value."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def rne_div(numerator, denominator):
    """rne(numerator / denominator) for integers, denominator > 0."""
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and (quotient & 1)):
        quotient += 1
    return quotient


# FP32 FIELDS

def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_f32(bits):
    return struct.unpack("<f", struct.pack("<I", bits & mask(32)))[0]


def f32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & mask(23)


def f32_significand(bits):
    """Signed significand and exponent so that value = sig * 2**exp; zero exponent field reads as zero."""
    sign, exponent, mantissa = f32_fields(bits)
    if exponent == 0:
        return 0, 0
    significand = (1 << 23) | mantissa
    if sign:
        significand = -significand
    return significand, exponent - 150


def f32_magnitude_key(bits):
    """Magnitude for the dominant axis compare (flushed fields compare as zero)."""
    if (bits >> 23) & 0xFF == 0:
        return 0
    return bits & mask(31)


def f32_scaled(bits, shift, width=48, saturate=True):
    """rne(value * 2**shift), saturated to width bits; exponent 255 saturates with its sign."""
    sign, exponent, _ = f32_fields(bits)
    if exponent == 255:
        return -(1 << (width - 1)) if sign else (1 << (width - 1)) - 1
    significand, power = f32_significand(bits)
    value = rne_shift(significand, -(power + shift))
    return sat(value, width) if saturate else value


# RAY DATA

def pack_ray(origin, direction, tmax, slot, gen, tag, reserved=0):
    """origin, direction: three FP32 bit patterns each; tmax: FP32 bits."""
    word = 0
    for index, bits in enumerate(list(origin) + list(direction) + [tmax]):
        word |= (bits & mask(32)) << (32 * index)
    word |= (slot & 0xFF) << 224
    word |= (gen & 3) << 232
    word |= (tag & 0xFFFF) << 234
    word |= (reserved & 0x3F) << 250
    return word


def unpack_ray(word):
    fields = [(word >> (32 * index)) & mask(32) for index in range(7)]
    return {
        "origin": fields[0:3],
        "direction": fields[3:6],
        "tmax": fields[6],
        "slot": (word >> 224) & 0xFF,
        "gen": (word >> 232) & 3,
        "tag": (word >> 234) & 0xFFFF,
        "reserved": (word >> 250) & 0x3F,
    }


# PAIR DATA

def pack_pair(slot, gen, bank, row, rows, end, reserved=0):
    return ((slot & 0xFF) | ((gen & 3) << 8) | ((bank & 7) << 10) | ((row & 0xFF) << 13)
            | ((rows & 0x1F) << 21) | ((end & 1) << 26) | ((reserved & 0x1F) << 27))


def unpack_pair(word):
    return {
        "slot": word & 0xFF,
        "gen": (word >> 8) & 3,
        "bank": (word >> 10) & 7,
        "row": (word >> 13) & 0xFF,
        "rows": (word >> 21) & 0x1F,
        "end": (word >> 26) & 1,
        "reserved": (word >> 27) & 0x1F,
    }


def tested_pairs(pair_words):
    """Pairs of one ray, in port order, that can be tested: those with strip rows up to its END.

    The pair port drops every pair of a ray that follows its END.
    """
    ends = [index for index, word in enumerate(pair_words) if unpack_pair(word)["end"]]
    if ends:
        pair_words = pair_words[:ends[0] + 1]
    return [word for word in pair_words if unpack_pair(word)["rows"] > 0]


# LEAF ROWS

def pack_header(anchor, exponent, reserved=0):
    word = 0
    for index, bits in enumerate(anchor):
        word |= (bits & mask(32)) << (32 * index)
    word |= (exponent & 0xFF) << 96
    word |= (reserved & mask(24)) << 104
    return word


def unpack_header(word):
    return {
        "anchor": [(word >> (32 * index)) & mask(32) for index in range(3)],
        "exponent": to_signed(word >> 96, 8),
        "reserved": (word >> 104) & mask(24),
    }


def pack_strip(vertex_a, vertex_b, tag0=0, valid0=0, opaque0=0, tag1=0, valid1=0, opaque1=0, reserved=0):
    word = 0
    for index, coordinate in enumerate(list(vertex_a) + list(vertex_b)):
        word |= (coordinate & 0xFFF) << (12 * index)
    word |= (tag0 & 0xFFFF) << 72
    word |= (valid0 & 1) << 88
    word |= (opaque0 & 1) << 89
    word |= (tag1 & 0xFFFF) << 90
    word |= (valid1 & 1) << 106
    word |= (opaque1 & 1) << 107
    word |= (reserved & mask(20)) << 108
    return word


def unpack_strip(word):
    coordinates = [(word >> (12 * index)) & 0xFFF for index in range(6)]
    return {
        "a": coordinates[0:3],
        "b": coordinates[3:6],
        "tag0": (word >> 72) & 0xFFFF,
        "valid0": (word >> 88) & 1,
        "opaque0": (word >> 89) & 1,
        "tag1": (word >> 90) & 0xFFFF,
        "valid1": (word >> 106) & 1,
        "opaque1": (word >> 107) & 1,
        "reserved": (word >> 108) & mask(20),
    }


def pack_fill_addr(bank, row):
    return ((bank & 7) << 8) | (row & 0xFF)


def unpack_fill_addr(addr):
    return (addr >> 8) & 7, addr & 0xFF


# RESULT AND SHADER PORTS

OUTCOME_CLEAR = 0
OUTCOME_OPAQUE = 1
OUTCOME_ALPHA = 2


def pack_result(slot, gen, tag, outcome):
    return (slot & 0xFF) | ((gen & 3) << 8) | ((tag & 0xFFFF) << 10) | ((outcome & 3) << 26)


def unpack_result(word):
    return {
        "slot": word & 0xFF,
        "gen": (word >> 8) & 3,
        "tag": (word >> 10) & 0xFFFF,
        "outcome": (word >> 26) & 3,
        "zero": (word >> 28) & 0xF,
    }


def pack_shader_request(slot, gen, tag, index, u, v, det):
    return ((slot & 0xFF) | ((gen & 3) << 8) | ((tag & 0xFFFF) << 10) | ((index & 0xFF) << 26)
            | (to_unsigned(u, 28) << 34) | (to_unsigned(v, 28) << 62) | (to_unsigned(det, 28) << 90))


def unpack_shader_request(word):
    return {
        "slot": word & 0xFF,
        "gen": (word >> 8) & 3,
        "tag": (word >> 10) & 0xFFFF,
        "index": (word >> 26) & 0xFF,
        "u": to_signed(word >> 34, 28),
        "v": to_signed(word >> 62, 28),
        "det": to_signed(word >> 90, 28),
        "zero": (word >> 118) & mask(10),
    }


def pack_shader_response(slot, gen, index, accept):
    return (slot & 0xFF) | ((gen & 3) << 8) | ((index & 0xFF) << 10) | ((accept & 1) << 18)


def unpack_shader_response(word):
    return {
        "slot": word & 0xFF,
        "gen": (word >> 8) & 3,
        "index": (word >> 10) & 0xFF,
        "accept": (word >> 18) & 1,
    }


# SETUP

def setup(ray_word):
    """Setup record fields of one ray (doc/plan.rst, Setup record).

    For a degenerate ray the specification fixes only the degenerate bit; the
    model gives sx = sy = 0 then, and the other fields from their formulas.
    """
    ray = unpack_ray(ray_word)
    origin, direction, tmax = ray["origin"], ray["direction"], ray["tmax"]
    keys = [f32_magnitude_key(bits) for bits in direction]
    if keys[2] >= keys[0] and keys[2] >= keys[1]:
        kz = 2
    elif keys[1] >= keys[0]:
        kz = 1
    else:
        kz = 0
    kx = (kz + 1) % 3
    ky = (kz + 2) % 3
    s = (direction[kz] >> 31) & 1

    fields = list(origin) + list(direction) + [tmax]
    degenerate = any(((bits >> 23) & 0xFF) == 255 for bits in fields)
    tmax_sign, tmax_exponent, _ = f32_fields(tmax)
    if tmax_sign and tmax_exponent != 0:
        degenerate = True
    if keys[kz] == 0:
        degenerate = True

    sx = sy = 0
    if not degenerate:
        z_sig, z_pow = f32_significand(direction[kz])
        z_sig = abs(z_sig)
        shears = []
        for axis in (kx, ky):
            a_sig, a_pow = f32_significand(direction[axis])
            power = 10 + a_pow - z_pow
            if power >= 0:
                shears.append(rne_div(a_sig << power, z_sig))
            else:
                shears.append(rne_div(a_sig, z_sig << -power))
        sx, sy = shears

    d_exponent = (direction[kz] >> 23) & 0xFF
    if tmax_exponent == 0 or d_exponent == 0:
        zlen_m = 0
    else:
        zlen_m = ((1 << 23) | (tmax & mask(23))) * ((1 << 23) | (direction[kz] & mask(23)))
    zlen_e = tmax_exponent + d_exponent

    return {
        "origin": [origin[kx], origin[ky], origin[kz]],
        "sx": sx, "sy": sy,
        "kz": kz, "kx": kx, "ky": ky, "s": s,
        "degenerate": int(degenerate),
        "zlen_m": zlen_m, "zlen_e": zlen_e,
        "slot": ray["slot"], "gen": ray["gen"],
    }


def pack_setup(record):
    word = 0
    for index, bits in enumerate(record["origin"]):
        word |= (bits & mask(32)) << (32 * index)
    word |= to_unsigned(record["sx"], 12) << 96
    word |= to_unsigned(record["sy"], 12) << 108
    word |= (record["kz"] & 3) << 120
    word |= (record["s"] & 1) << 122
    word |= (record["degenerate"] & 1) << 123
    word |= (record["zlen_m"] & mask(48)) << 124
    word |= (record["zlen_e"] & mask(9)) << 172
    word |= (record["slot"] & 0xFF) << 181
    word |= (record["gen"] & 3) << 189
    return word


def unpack_setup(word):
    kz = (word >> 120) & 3
    return {
        "origin": [(word >> (32 * index)) & mask(32) for index in range(3)],
        "sx": to_signed(word >> 96, 12),
        "sy": to_signed(word >> 108, 12),
        "kz": kz, "kx": (kz + 1) % 3, "ky": (kz + 2) % 3,
        "s": (word >> 122) & 1,
        "degenerate": (word >> 123) & 1,
        "zlen_m": (word >> 124) & mask(48),
        "zlen_e": (word >> 172) & mask(9),
        "slot": (word >> 181) & 0xFF,
        "gen": (word >> 189) & 3,
    }


# CONVERSION TO THE LEAF GRID

def convert(record, header_word):
    """Per-pair constants ox, oy, zlo, zhi (24-bit, 8 fraction bits) and the intermediates."""
    header = unpack_header(header_word)
    exponent = header["exponent"]
    anchor = header["anchor"]
    permuted_anchor = [anchor[record["kx"]], anchor[record["ky"]], anchor[record["kz"]]]
    shift = 8 - exponent

    grid = []
    for origin_bits, anchor_bits in zip(record["origin"], permuted_anchor):
        origin_term = f32_scaled(origin_bits, shift, 48, G_TERMS_SATURATE)
        anchor_term = f32_scaled(anchor_bits, shift, 48, G_TERMS_SATURATE)
        grid.append(sat(origin_term - anchor_term, 48))

    middle = 2048 << 8
    zlo_w = sat(middle - grid[2] if record["s"] else grid[2] - middle, 48)
    ox = sat(rne_shift((grid[0] << 10) - record["sx"] * zlo_w, 10), 24)
    oy = sat(rne_shift((grid[1] << 10) - record["sy"] * zlo_w, 10), 24)
    zlen_term = rne_shift(record["zlen_m"], -(record["zlen_e"] - 300 + shift))
    if ZLEN_TERM_SATURATE:
        zlen_term = sat(zlen_term, 48)
    zlo = sat(zlo_w, 24)
    zhi = sat(zlo_w + zlen_term, 24)
    return {
        "grid": grid, "zlo_w": zlo_w, "zlen_term": zlen_term,
        "ox": ox, "oy": oy, "sx": record["sx"], "sy": record["sy"],
        "zlo": zlo, "zhi": zhi, "degenerate": record["degenerate"],
    }


# VERTICES AND LANE TRANSFORM

def permute_vertex(record, vertex):
    """(v[kx], v[ky], vz) as the feeder sends it to the tile."""
    vz = 2048 - vertex[record["kz"]] if record["s"] else vertex[record["kz"]] - 2048
    return vertex[record["kx"]], vertex[record["ky"]], vz


def pack_step_vertex(permuted):
    vx, vy, vz = permuted
    return (vx & 0xFFF) | ((vy & 0xFFF) << 12) | (to_unsigned(vz, 13) << 24)


def unpack_step_vertex(word):
    return word & 0xFFF, (word >> 12) & 0xFFF, to_signed(word >> 24, 13)


def transform(constants, permuted):
    """Sheared vertex (x, y, z, saturated); x and y are clamped to 14 bits when saturated."""
    vx, vy, vz = permuted
    big_x = ((vx << 8) - constants["ox"]) * 1024 - 256 * constants["sx"] * vz
    big_y = ((vy << 8) - constants["oy"]) * 1024 - 256 * constants["sy"] * vz
    x = rne_shift(big_x, 19)
    y = rne_shift(big_y, 19)
    saturated = not (-8192 <= x <= 8191 and -8192 <= y <= 8191)
    return sat(x, 14), sat(y, 14), vz, saturated


# TRIANGLE TEST

def triangle(constants, a, b, c, valid=1):
    """Lane test of one triangle of transformed vertices; returns hit and the exact U, V, W, det, T."""
    ax, ay, az, a_sat = a
    bx, by, bz, b_sat = b
    cx, cy, cz, c_sat = c
    u = cx * by - cy * bx
    v = ax * cy - ay * cx
    w = bx * ay - by * ax
    det = u + v + w
    t = u * az + v * bz + w * cz
    inside = (u >= 0 and v >= 0 and w >= 0) or (u <= 0 and v <= 0 and w <= 0)
    scaled = 256 * t
    if det > 0:
        distance = constants["zlo"] * det <= scaled <= constants["zhi"] * det
    else:
        distance = constants["zlo"] * det >= scaled >= constants["zhi"] * det
    hit = (bool(valid) and not (a_sat or b_sat or c_sat) and not constants["degenerate"]
           and det != 0 and inside and distance)
    return {"hit": int(hit), "u": u, "v": v, "w": w, "det": det, "t": t}


# TILE STEP

def pack_step_meta(slot, gen, tag0, tag1, last, valid0, opaque0, valid1, opaque1):
    return ((slot & 0xFF) | ((gen & 3) << 8) | ((tag0 & 0xFFFF) << 10) | ((tag1 & 0xFFFF) << 26)
            | ((last & 1) << 42) | ((valid0 & 1) << 43) | ((opaque0 & 1) << 44)
            | ((valid1 & 1) << 45) | ((opaque1 & 1) << 46))


def unpack_step_meta(word):
    return {
        "slot": word & 0xFF,
        "gen": (word >> 8) & 3,
        "tag0": (word >> 10) & 0xFFFF,
        "tag1": (word >> 26) & 0xFFFF,
        "last": (word >> 42) & 1,
        "valid0": (word >> 43) & 1,
        "opaque0": (word >> 44) & 1,
        "valid1": (word >> 45) & 1,
        "opaque1": (word >> 46) & 1,
    }


class TileModel:
    """Step-by-step model of rtu_tile at its ports (results without the 12-cycle delay).

    For a row 0 step, and for a triangle with a saturated vertex, the U, V and
    det fields are not defined by the specification; the model gives 0 for row
    0 and the values from the clamped coordinates otherwise.
    """

    def __init__(self):
        self.constants = None
        self.previous = None

    def step(self, first, va, vb, meta, ox=0, oy=0, sx=0, sy=0, zlo=0, zhi=0, degenerate=0):
        if first:
            self.constants = {"ox": to_signed(ox, 24), "oy": to_signed(oy, 24),
                              "sx": to_signed(sx, 12), "sy": to_signed(sy, 12),
                              "zlo": to_signed(zlo, 24), "zhi": to_signed(zhi, 24),
                              "degenerate": degenerate & 1}
        vertex_a = transform(self.constants, unpack_step_vertex(va))
        vertex_b = transform(self.constants, unpack_step_vertex(vb))
        fields = unpack_step_meta(meta)
        result = {"res_first": first & 1, "res_meta": meta, "res_hit": 0,
                  "res_u": 0, "res_v": 0, "res_det": 0, "tri": [None, None]}
        if not first:
            p0, p1 = self.previous
            triangles = [triangle(self.constants, p0, p1, vertex_a, fields["valid0"]),
                         triangle(self.constants, p1, vertex_a, vertex_b, fields["valid1"])]
            result["tri"] = triangles
            result["res_hit"] = triangles[0]["hit"] | (triangles[1]["hit"] << 1)
            for name, key in (("res_u", "u"), ("res_v", "v"), ("res_det", "det")):
                result[name] = to_unsigned(triangles[0][key], 28) | (to_unsigned(triangles[1][key], 28) << 28)
        self.previous = (vertex_a, vertex_b)
        return result


# PAIR TEST

def pair_steps(ray_word, pair_word, bank_rows):
    """Steps of one pair as the feeder forms them, with the tile's exact outputs.

    bank_rows is the list of 256 rows of the pair's bank.  Each step is a
    dict with the tile inputs (va, vb, meta, first, last) and the outputs.
    """
    record = setup(ray_word)
    pair = unpack_pair(pair_word)
    header_word = bank_rows[pair["row"]]
    constants = convert(record, header_word)
    tile = TileModel()
    steps = []
    for k in range(pair["rows"]):
        strip = unpack_strip(bank_rows[(pair["row"] + 1 + k) & 0xFF])
        va = pack_step_vertex(permute_vertex(record, strip["a"]))
        vb = pack_step_vertex(permute_vertex(record, strip["b"]))
        last = int(k == pair["rows"] - 1)
        if k == 0:
            meta = pack_step_meta(pair["slot"], pair["gen"], 0, 0, last, 0, 0, 0, 0)
        else:
            meta = pack_step_meta(pair["slot"], pair["gen"], strip["tag0"], strip["tag1"], last,
                                  strip["valid0"], strip["opaque0"], strip["valid1"], strip["opaque1"])
        out = tile.step(int(k == 0), va, vb, meta,
                        to_unsigned(constants["ox"], 24), to_unsigned(constants["oy"], 24),
                        to_unsigned(constants["sx"], 12), to_unsigned(constants["sy"], 12),
                        to_unsigned(constants["zlo"], 24), to_unsigned(constants["zhi"], 24),
                        constants["degenerate"])
        step = {"row": k, "first": int(k == 0), "last": last, "va": va, "vb": vb, "meta": meta,
                "strip": strip}
        step.update(out)
        steps.append(step)
    return {"setup": record, "constants": constants, "steps": steps}


def step_outputs(ray_word, header_word, previous_strip_word, strip_word, slot=0, gen=0, last=0):
    """Exact lane outputs of both triangles of one strip row k >= 1 of one pair of one ray.

    Returns (hit[1:0], U, V, det) with each of U, V, det packed {triangle 1, triangle 0}
    in 28 bits each, as at the tile's result ports.
    """
    record = setup(ray_word)
    constants = convert(record, header_word)
    tile = TileModel()
    previous = unpack_strip(previous_strip_word)
    current = unpack_strip(strip_word)
    tile.step(1, pack_step_vertex(permute_vertex(record, previous["a"])),
              pack_step_vertex(permute_vertex(record, previous["b"])), 0,
              to_unsigned(constants["ox"], 24), to_unsigned(constants["oy"], 24),
              to_unsigned(constants["sx"], 12), to_unsigned(constants["sy"], 12),
              to_unsigned(constants["zlo"], 24), to_unsigned(constants["zhi"], 24),
              constants["degenerate"])
    meta = pack_step_meta(slot, gen, current["tag0"], current["tag1"], last,
                          current["valid0"], current["opaque0"], current["valid1"], current["opaque1"])
    out = tile.step(0, pack_step_vertex(permute_vertex(record, current["a"])),
                    pack_step_vertex(permute_vertex(record, current["b"])), meta)
    return out["res_hit"], out["res_u"], out["res_v"], out["res_det"]


def pair_hits(ray_word, pair_word, bank_rows):
    """Hits of one pair: list of (row, triangle, tag, opaque, U, V, det), and its valid triangle count."""
    result = pair_steps(ray_word, pair_word, bank_rows)
    hits = []
    valid = 0
    for step in result["steps"]:
        if step["first"]:
            continue
        fields = unpack_step_meta(step["meta"])
        for index in range(2):
            valid += fields["valid%d" % index]
            test = step["tri"][index]
            if test["hit"]:
                hits.append({"row": step["row"], "triangle": index, "tag": fields["tag%d" % index],
                             "opaque": fields["opaque%d" % index],
                             "u": test["u"], "v": test["v"], "det": test["det"]})
    return hits, valid


# SYSTEM OUTCOME

def accepted_by_bench_shader(tag):
    return tag & 1


def ray_outcome(ray_word, pair_words, banks):
    """Allowed outcomes, non-opaque hits and TESTS bounds of one ray.

    banks holds the eight banks' 256 rows as they are when the ray runs.
    Returns a dict: expect (bit 0 clear, bit 1 opaque, bit 2 alpha), alpha_hits
    (every hit on a valid non-opaque triangle, in pair order), valid (valid
    triangles of all its pairs) and exact (True when the ray cannot end before
    its last step is decided).
    """
    opaque = False
    alpha = False
    alpha_hits = []
    valid = 0
    occluding_rows = []
    banks_used = set()
    real_pairs = tested_pairs(pair_words)
    for position, pair_word in enumerate(real_pairs):
        pair = unpack_pair(pair_word)
        banks_used.add(pair["bank"])
        hits, count = pair_hits(ray_word, pair_word, banks[pair["bank"]])
        valid += count
        for hit in hits:
            if hit["opaque"]:
                opaque = True
                occluding_rows.append((position, hit["row"]))
            else:
                alpha_hits.append(hit)
                if accepted_by_bench_shader(hit["tag"]):
                    alpha = True
                    occluding_rows.append((position, hit["row"]))
    expect = 0
    if not (opaque or alpha):
        expect |= 1
    if opaque:
        expect |= 2
    if alpha:
        expect |= 4
    # A ray whose pairs run in one bank queue, and whose every occluding hit
    # is on the last step of its last pair, has issued every step by then.
    exact = True
    if occluding_rows:
        last_position = len(real_pairs) - 1
        last_row = unpack_pair(real_pairs[-1])["rows"] - 1
        exact = len(banks_used) == 1 and all(hit == (last_position, last_row) for hit in occluding_rows)
    return {"expect": expect, "alpha_hits": alpha_hits, "valid": valid, "exact": exact}
