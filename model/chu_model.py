# ---------------------------------------------------------------------------
# chu_model.py : bit-exact reference model of Hypostyle-CHU
# ---------------------------------------------------------------------------
import math

# Formats
COORD_BITS = 18
COORD_MIN = -(1 << 17)
COORD_MAX = (1 << 17) - 1
RADIUS_MAX = 1023
SEGMENTS = 2048
SLOTS = 32
ONE = 1 << 14
SIXTH_Q16 = 10923
SIXTH_CSD = ((14, 1), (12, -1), (10, -1), (8, -1), (6, -1), (4, -1), (2, -1), (0, -1))
SECANT_PASSES = 6


def bits(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def bitlen(magnitude):
    return magnitude.bit_length()


def rne(value, shift):
    # round half to even on a right shift
    if shift == 0:
        return value
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and floor & 1):
        floor += 1
    return floor


def clamp(value, low, high):
    return max(low, min(high, value))


# ---------------------------------------------------------------------------
# Feeder: Catmull-Rom to Bezier
# ---------------------------------------------------------------------------
def times_sixth(value):
    # signed power-of-two terms of the Q1.16 constant, exact before rounding
    product = 0
    for shift, sign in SIXTH_CSD:
        product += sign * (value << shift)
    assert product == value * SIXTH_Q16
    return rne(product, 16)


def convert_component(p0, p1, p2, p3, low, high):
    b1 = clamp(p1 + times_sixth(p2 - p0), low, high)
    b2 = clamp(p2 - times_sixth(p3 - p1), low, high)
    return p1, b1, b2, p2


def unpack_point(word):
    return (signed(word, 18), signed(word >> 18, 18), signed(word >> 36, 18), bits(word >> 54, 10))


def pack_point(point):
    x, y, z, r = point
    return bits(x, 18) | bits(y, 18) << 18 | bits(z, 18) << 36 | bits(r, 10) << 54


def convert_segment(points):
    """Four Catmull-Rom points (x, y, z, r) to four Bezier points."""
    columns = []
    for axis in range(4):
        low, high = (0, RADIUS_MAX) if axis == 3 else (COORD_MIN, COORD_MAX)
        columns.append(convert_component(*(p[axis] for p in points), low, high))
    return [tuple(columns[axis][k] for axis in range(4)) for k in range(4)]


def pack_segment(bezier):
    word = 0
    for k, point in enumerate(bezier):
        word |= pack_point(point) << (64 * k)
    return word


def unpack_segment(word):
    return [unpack_point(word >> (64 * k)) for k in range(4)]


# ---------------------------------------------------------------------------
# Ray header and per-ray derivation
# ---------------------------------------------------------------------------
HEADER_FIELDS = (("tag", 0, 16, False), ("ox", 16, 18, True), ("oy", 34, 18, True), ("oz", 52, 18, True),
                 ("sx", 70, 18, True), ("sy", 88, 18, True), ("sz", 106, 18, True), ("perm", 124, 2, False),
                 ("tmax", 126, 18, False))


def pack_header(**fields):
    word = 0
    for name, low, width, _ in HEADER_FIELDS:
        word |= bits(fields[name], width) << low
    return word


def unpack_header(word):
    out = {}
    for name, low, width, is_signed in HEADER_FIELDS:
        out[name] = signed(word >> low, width) if is_signed else bits(word >> low, width)
    return out


def pack_candidates(indices):
    assert 0 <= len(indices) <= 12
    word = 0
    for k, index in enumerate(indices):
        word |= bits(index, 11) << (11 * k)
    return word | len(indices) << 132


def unpack_candidates(word):
    count = min(12, bits(word >> 132, 4))
    return [bits(word >> (11 * k), 11) for k in range(count)]


def g_table_entry(index):
    q = (index + 0.5) / 128.0
    value = (1.0 / math.sqrt(1.0 + q) - 1.0) / q
    return int(math.floor(value * 65536.0 + 0.5))


G_TABLE = [g_table_entry(i) for i in range(256)]


def recip_table_entry(index):
    return (1 << 31) // (index * 256 + 32768 + 128)


RECIP_TABLE = [recip_table_entry(i) for i in range(128)]

RAY_FIELDS = (("ox", 0, 18), ("oy", 18, 18), ("oz", 36, 18), ("l11", 54, 18), ("l12", 72, 18), ("l22", 90, 18),
              ("kx", 108, 18), ("ky", 126, 18), ("sz", 144, 18), ("tmax", 162, 18), ("kz", 180, 2))


def axes(kz):
    kz = min(kz, 2)
    return (kz + 1) % 3, (kz + 2) % 3, kz


def derive_ray(header):
    """Per-ray record sent to the tiles beside the segments."""
    sx = clamp(header["sx"], -65536, 65536)
    sy = clamp(header["sy"], -65536, 65536)
    q = sx * sx + sy * sy
    g = G_TABLE[min(255, q >> 25)]
    gx = (g * sx) >> 16
    gy = (g * sy) >> 16
    qh = q >> 16
    k = 65536 + ((g * qh) >> 16)
    ax, ay, az = axes(header["perm"])
    origin = (header["ox"], header["oy"], header["oz"])
    return {
        "ox": origin[ax], "oy": origin[ay], "oz": origin[az],
        "l11": 65536 + ((gx * sx) >> 16),
        "l12": (gx * sy) >> 16,
        "l22": 65536 + ((gy * sy) >> 16),
        "kx": (k * sx) >> 16,
        "ky": (k * sy) >> 16,
        "sz": header["sz"],
        "tmax": header["tmax"],
        "kz": min(header["perm"], 2),
    }


def pack_ray(ray):
    word = 0
    for name, low, width in RAY_FIELDS:
        word |= bits(ray[name], width) << low
    return word


# ---------------------------------------------------------------------------
# Tile: transform, cull, secant, hit test and normal
# ---------------------------------------------------------------------------
def transform_point(point, ray, scale):
    ax, ay, az = axes(ray["kz"])
    dx = point[ax] - ray["ox"]
    dy = point[ay] - ray["oy"]
    dz = point[az] - ray["oz"]
    u = (ray["l11"] * dx + ray["l12"] * dy - ray["kx"] * dz) >> 16
    v = (ray["l12"] * dx + ray["l22"] * dy - ray["ky"] * dz) >> 16
    w = (ray["sz"] * dz) >> 16
    return u, v, w, point[3] << scale


def culled(us, vs, ws, rs, tmax):
    rmax = max(rs)
    if min(us) > rmax or max(us) < -rmax:
        return True
    if min(vs) > rmax or max(vs) < -rmax:
        return True
    return max(ws) < 0 or min(ws) > tmax


def power_basis(p):
    return (p[0], 3 * (p[1] - p[0]), 3 * (p[0] - 2 * p[1] + p[2]), p[3] - p[0] + 3 * (p[1] - p[2]))


def normalized_points(us, vs):
    """Ray-space u and v points shifted right together to 14 bits, and the shift."""
    largest = max(abs(x) for x in us + vs)
    shift = max(0, bitlen(largest) - 13)
    return [x >> shift for x in us], [x >> shift for x in vs], shift


def f_coefficients(us, vs):
    """Normalized coefficients c0..c5 of f(t) = u u' + v v', from normalized points."""
    a = power_basis(us)
    b = power_basis(vs)
    c = [
        a[1] * a[0] + b[1] * b[0],
        2 * (a[2] * a[0] + b[2] * b[0]) + a[1] * a[1] + b[1] * b[1],
        3 * (a[3] * a[0] + b[3] * b[0] + a[2] * a[1] + b[2] * b[1]),
        4 * (a[3] * a[1] + b[3] * b[1]) + 2 * (a[2] * a[2] + b[2] * b[2]),
        5 * (a[3] * a[2] + b[3] * b[2]),
        3 * (a[3] * a[3] + b[3] * b[3]),
    ]
    top = max(abs(x) for x in c)
    shift = max(0, bitlen(top) - 17)
    return [x >> shift for x in c]


def f_eval(c, t):
    acc = c[5]
    for k in (4, 3, 2, 1, 0):
        acc = ((acc * t) >> 14) + c[k]
    return acc


def secant_update(t_prev, f_prev, t_cur, f_cur):
    df = f_cur - f_prev
    if df == 0:
        return t_cur
    dt = t_cur - t_prev
    magnitude = abs(df)
    lead = bitlen(magnitude) - 1
    mantissa = magnitude << (15 - lead) if lead <= 15 else magnitude >> (lead - 15)
    recip = RECIP_TABLE[(mantissa >> 8) - 128]
    ratio = min((abs(f_cur) * recip) >> (2 + lead), (1 << 17) - 1)
    step = (ratio * abs(dt)) >> 14
    negative = (f_cur < 0) != (df < 0)
    if dt < 0:
        negative = not negative
    t_next = t_cur + step if negative else t_cur - step
    return clamp(t_next, 0, ONE)


def secant(c):
    """Six passes from t = 0 and t = 1; returns every t for tracing."""
    t_prev, f_prev, t_cur = 0, c[0], ONE
    trace = []
    for _ in range(SECANT_PASSES):
        f_cur = f_eval(c, t_cur)
        t_next = secant_update(t_prev, f_prev, t_cur, f_cur)
        trace.append((t_cur, f_cur, t_next))
        t_prev, f_prev, t_cur = t_cur, f_cur, t_next
    return t_cur, trace


def cubic(p, t):
    a = power_basis(p)
    acc = a[3]
    for k in (2, 1, 0):
        acc = ((acc * t) >> 14) + a[k]
    return acc


def normalize(values, keep):
    largest = max(abs(x) for x in values)
    shift = max(0, bitlen(largest) - keep)
    return [x >> shift for x in values]


def unnormalized_normal(u, v):
    """Ray-space normal from the curve's axis toward the ray, scaled to 16 bits."""
    return normalize([-u, -v, 0], 15)


TOKEN_FIELDS = (("slot", 0, 5), ("hit", 5, 1), ("t", 6, 18), ("u", 24, 16), ("index", 40, 11),
                ("nx", 51, 16), ("ny", 67, 16), ("nz", 83, 16))


def pack_token(token):
    word = 0
    for name, low, width in TOKEN_FIELDS:
        word |= bits(token[name], width) << low
    return word


def empty_token(slot):
    return {"slot": slot, "hit": 0, "t": 0, "u": 0, "index": 0, "nx": 0, "ny": 0, "nz": 0}


def transform_pair(bezier, ray, scale):
    points = [transform_point(p, ray, scale) for p in bezier]
    return [p[0] for p in points], [p[1] for p in points], [p[2] for p in points], [p[3] for p in points]


def hit_token(t, nus, nvs, shift, ws, radii, scale, tmax, index, slot):
    """Hit test and normal at the secant's final parameter t (Q1.14)."""
    u = cubic(nus, t)
    v = cubic(nvs, t)
    w = cubic(ws, t)
    r = cubic(radii, t) << scale
    if (u * u + v * v) << (2 * shift) > r * r or w < 0 or w > tmax:
        return empty_token(slot)
    nx, ny, nz = unnormalized_normal(u, v)
    return {"slot": slot, "hit": 1, "t": w, "u": min(65535, t << 2), "index": index, "nx": nx, "ny": ny, "nz": nz}


def tile_pair(bezier, index, slot, ray, scale, trace=None):
    """One pair through cull, secant unit, hit test and normal; returns its token."""
    us, vs, ws, rs = transform_pair(bezier, ray, scale)
    if trace is not None:
        trace["points"] = list(zip(us, vs, ws, rs))
    if culled(us, vs, ws, rs, ray["tmax"]):
        if trace is not None:
            trace["culled"] = True
        return empty_token(slot), "culled"
    nus, nvs, shift = normalized_points(us, vs)
    c = f_coefficients(nus, nvs)
    t, passes = secant(c)
    radii = [p[3] for p in bezier]
    token = hit_token(t, nus, nvs, shift, ws, radii, scale, ray["tmax"], index, slot)
    if trace is not None:
        trace.update(culled=False, c=c, passes=passes, t=t, shift=shift, nus=nus, nvs=nvs)
    return token, "refined"


def better(candidate, best):
    """Closest hit first, then the lower segment index."""
    if not candidate["hit"]:
        return False
    if best is None or not best["hit"]:
        return True
    return (candidate["t"], candidate["index"]) < (best["t"], best["index"])


def pack_record(tag, best):
    if best is None or not best["hit"]:
        return bits(tag, 16)
    word = bits(tag, 16) | 1 << 16 | bits(best["t"], 18) << 17 | bits(best["u"], 16) << 35
    word |= bits(best["index"], 11) << 51 | bits(best["nx"], 16) << 62 | bits(best["ny"], 16) << 78
    return word | bits(best["nz"], 16) << 94


def unpack_record(word):
    return {"tag": bits(word, 16), "hit": bits(word >> 16, 1), "t": bits(word >> 17, 18), "u": bits(word >> 35, 16),
            "index": bits(word >> 51, 11), "nx": signed(word >> 62, 16), "ny": signed(word >> 78, 16),
            "nz": signed(word >> 94, 16)}


# ---------------------------------------------------------------------------
# Block: feeder state, banks, configuration, reduction
# ---------------------------------------------------------------------------
def bank_and_row(index, mapping):
    if mapping == 1:
        return index >> 8 & 7, index & 0xFF
    if mapping == 2:
        return (index ^ index >> 3) & 7, index >> 3
    return index & 7, index >> 3


class ChuModel:
    """Transactions in acceptance order; records by ray tag."""

    def __init__(self):
        self.sram = {}
        self.core_reset()

    def core_reset(self):
        self.patch_scale = 0
        self.bank_map = 0
        self.tile_enable = 0xFF
        self.patch_undefined = 1
        self.counters = {"RAYS": 0, "CULLED": 0, "REFINED": 0, "HITS": 0}
        self.strand_open = False
        self.history = []
        self.next_index = 0
        self.ray_open = None

    # register ring view
    def write_reg(self, address, value):
        if address == 0:
            self.patch_scale = value & 7
        elif address == 1:
            self.bank_map = value & 3
            self.patch_undefined = 1
        elif address == 2:
            self.tile_enable = value & 0xFF
        elif address == 3:
            if value & 1:
                self.patch_undefined = 0
        elif address > 7:
            return "error"
        return "ok"

    def read_reg(self, address):
        names = {4: "RAYS", 5: "CULLED", 6: "REFINED", 7: "HITS"}
        if address == 0:
            return self.patch_scale
        if address == 1:
            return self.bank_map
        if address == 2:
            return self.tile_enable
        if address == 3:
            return self.patch_undefined
        if address in names:
            return self.counters[names[address]] & 0xFFFFFFFF
        return None

    # fill port
    def fill_beat(self, data, first, last, start, count, base):
        """Returns the list of (index, bezier) written."""
        if first:
            self.strand_open = True
            self.history = []
            self.next_index = base & (SEGMENTS - 1)
        elif not self.strand_open:
            return []
        else:
            start = 0
        written = []
        for lane in range(start, min(7, start + count) + 1):
            point = unpack_point(data >> (64 * lane))
            if len(self.history) == 3:
                bezier = convert_segment(self.history + [point])
                bank, row = bank_and_row(self.next_index, self.bank_map & 3 if self.bank_map != 3 else 0)
                self.sram[(bank, row)] = bezier
                written.append((self.next_index, bezier))
                self.next_index = (self.next_index + 1) & (SEGMENTS - 1)
            self.history = (self.history + [point])[-3:]
        if last:
            self.strand_open = False
        return written

    def segment(self, index):
        mapping = self.bank_map if self.bank_map != 3 else 0
        return self.sram[bank_and_row(index, mapping)]

    # ray port: a whole ray at once
    def ray(self, header, indices, slot=0):
        ray = derive_ray(header)
        best = None
        for index in indices:
            token, kind = tile_pair(self.segment(index), index, slot, ray, self.patch_scale)
            self.counters["CULLED" if kind == "culled" else "REFINED"] += 1
            if better(token, best):
                best = token
        self.counters["RAYS"] += 1
        if best is not None and best["hit"]:
            self.counters["HITS"] += 1
        return pack_record(header["tag"], best)
