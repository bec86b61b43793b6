# ----------------------------------------------------------------------------
# tmvp_model.py : reference model of entries, lookups and memory layout
# ----------------------------------------------------------------------------
"""Reference model of the Kirkham-TMVP unit.

Follows the Kirkham-TMVP interface specification, sections 4 (motion entry),
5.1 and 5.2 (positions and candidate selection) and 6 (memory layout), which
in turn follow H.266 (storage of motion vectors for temporal prediction, and
the derivation of collocated motion vectors).
"""

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

MV_BITS = 18
MV_MIN = -(1 << (MV_BITS - 1))
MV_MAX = (1 << (MV_BITS - 1)) - 1
CTU_SIZE = 128
CTU_LOG2 = 7
CTU_BYTES = 2048
ENTRY_BYTES = 8
BLOCKS_PER_CTU_ROW = 16
LIST_BITS = 30


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def floor_log2(value):
    return value.bit_length() - 1


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def sign(value):
    return (value > 0) - (value < 0)


# ----------------------------------------------------------------------------
# Component rounding and decode
# ----------------------------------------------------------------------------

def round_component(value):
    """Return (mantissa, exponent) of an 18-bit signed component."""
    s = -1 if value < 0 else 0
    scale = floor_log2((value ^ s) | 31) - 5
    if scale >= 0:
        n = (value + ((1 << scale) >> 1)) >> scale
        exponent = scale + ((n ^ s) >> 5)
        mantissa = ((n & 31) | (s << 5)) & 63
    else:
        exponent = 0
        mantissa = value & 63
    return mantissa, exponent


def decode_component(mantissa, exponent):
    """Value of a stored component, with the implied leading one."""
    m = to_signed(mantissa, 6)
    if exponent == 0:
        return m
    return (m ^ 32) << (exponent - 1)


def stored_value(value):
    return decode_component(*round_component(value))


def clip_mv(value):
    return clip3(MV_MIN, MV_MAX, value)


# ----------------------------------------------------------------------------
# Entry packing
# ----------------------------------------------------------------------------

@dataclass
class Motion:
    pred: int = 0
    lt: int = 0
    dist: int = 0
    mvx: int = 0
    mvy: int = 0


@dataclass
class StoredList:
    pred: int
    lt: int
    dist: int
    mvx: int
    mvy: int


def pack_list(motion):
    if not motion.pred:
        return 0
    dist = clip3(-128, 127, motion.dist) & 0xFF
    xm, xe = round_component(motion.mvx)
    ym, ye = round_component(motion.mvy)
    bits = 1
    bits |= (motion.lt & 1) << 1
    bits |= dist << 2
    bits |= xm << 10
    bits |= xe << 16
    bits |= ym << 20
    bits |= ye << 26
    return bits


def pack_entry(l0, l1):
    return pack_list(l0) | (pack_list(l1) << LIST_BITS)


def unpack_list(bits):
    return StoredList(
        pred=bits & 1,
        lt=(bits >> 1) & 1,
        dist=to_signed((bits >> 2) & 0xFF, 8),
        mvx=decode_component((bits >> 10) & 63, (bits >> 16) & 15),
        mvy=decode_component((bits >> 20) & 63, (bits >> 26) & 15),
    )


def unpack_entry(entry):
    mask = (1 << LIST_BITS) - 1
    return unpack_list(entry & mask), unpack_list((entry >> LIST_BITS) & mask)


# ----------------------------------------------------------------------------
# Picture parameters
# ----------------------------------------------------------------------------

@dataclass
class Params:
    tb_l0: int = 0
    tb_l1: int = 0
    lt_l0: int = 0
    lt_l1: int = 0
    no_backward: int = 0
    col_from_l0: int = 0

    @classmethod
    def from_register(cls, value):
        return cls(
            tb_l0=to_signed(value & 0xFF, 8),
            tb_l1=to_signed((value >> 8) & 0xFF, 8),
            lt_l0=(value >> 16) & 1,
            lt_l1=(value >> 17) & 1,
            no_backward=(value >> 18) & 1,
            col_from_l0=(value >> 19) & 1,
        )

    def register(self):
        return ((self.tb_l0 & 0xFF)
                | ((self.tb_l1 & 0xFF) << 8)
                | (self.lt_l0 << 16)
                | (self.lt_l1 << 17)
                | (self.no_backward << 18)
                | (self.col_from_l0 << 19))

    def tb(self, target):
        return self.tb_l1 if target else self.tb_l0

    def lt(self, target):
        return self.lt_l1 if target else self.lt_l0


# ----------------------------------------------------------------------------
# Candidate of one entry for one target list
# ----------------------------------------------------------------------------

def distance_scale_factor(td, tb):
    tx = divide_toward_zero(16384 + (abs(td) >> 1), td)
    return clip3(-4096, 4095, (tb * tx + 32) >> 6)


def scale_component(factor, value):
    product = factor * value
    return clip_mv(sign(product) * ((abs(product) + 127) >> 8))


def collocated_list(l0, l1, target, params):
    """Index of the collocated list, or None for an intra entry."""
    if not l0.pred and not l1.pred:
        return None
    if not l0.pred:
        return 1
    if not l1.pred:
        return 0
    if params.no_backward:
        return target
    return 1 if params.col_from_l0 else 0


def candidate(entry, target, params):
    """Return (valid, mvx, mvy) of an entry for target list 0 or 1."""
    lists = unpack_entry(entry)
    chosen = collocated_list(lists[0], lists[1], target, params)
    if chosen is None:
        return 0, 0, 0
    col = lists[chosen]
    if col.lt != params.lt(target):
        return 0, 0, 0
    td = col.dist
    tb = params.tb(target)
    # A component rounded up to 2^17 does not fit 18 bits, so the unscaled
    # candidate saturates like the scaled one.
    if params.lt(target) or td == tb or td == 0:
        return 1, clip_mv(col.mvx), clip_mv(col.mvy)
    factor = distance_scale_factor(td, tb)
    return 1, scale_component(factor, col.mvx), scale_component(factor, col.mvy)


# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

@dataclass
class Positions:
    inside: bool
    br_used: bool
    br: tuple
    center: tuple

    def first(self):
        return self.br if self.br_used else self.center

    def columns(self):
        """CTU columns that the lookup reads."""
        if not self.inside:
            return set()
        needed = {self.center[0] >> 4}
        if self.br_used:
            needed.add(self.br[0] >> 4)
        return needed


def positions(x, y, log2w, log2h, width, height):
    """BR and C positions, on the 8x8 grid, of a request."""
    size_ok = 2 <= log2w <= 7 and 2 <= log2h <= 7
    w = 1 << log2w
    h = 1 << log2h
    inside = size_ok and x + w <= width and y + h <= height
    br = ((x + w) >> 3, (y + h) >> 3)
    center = ((x + (w >> 1)) >> 3, (y + (h >> 1)) >> 3)
    br_used = (inside
               and (y >> CTU_LOG2) == ((y + h) >> CTU_LOG2)
               and x + w < width
               and y + h < height)
    return Positions(inside, br_used, br, center)


def bank_of(position):
    return position[0] & 3


# ----------------------------------------------------------------------------
# Lookup response
# ----------------------------------------------------------------------------

@dataclass
class ListResult:
    valid: int = 0
    center: int = 0
    mvx: int = 0
    mvy: int = 0


@dataclass
class Response:
    l0: ListResult
    l1: ListResult


def select(entry_br, entry_center, br_used, params):
    """Response for the entries at BR (ignored when unused) and C."""
    results = []
    for target in (0, 1):
        if br_used:
            valid, mvx, mvy = candidate(entry_br, target, params)
            if valid:
                results.append(ListResult(1, 0, mvx, mvy))
                continue
        valid, mvx, mvy = candidate(entry_center, target, params)
        if valid:
            results.append(ListResult(1, 1, mvx, mvy))
        else:
            results.append(ListResult(0, 1, 0, 0))
    return Response(results[0], results[1])


def no_candidate():
    return Response(ListResult(), ListResult())


# ----------------------------------------------------------------------------
# Memory layout
# ----------------------------------------------------------------------------

def ctus_per_row(width):
    return (width + CTU_SIZE - 1) // CTU_SIZE


def ctu_address(base, width, ctu_x, ctu_y):
    return (base & ~0x7FF) + (ctu_y * ctus_per_row(width) + ctu_x) * CTU_BYTES


def entry_address(base, width, x8, y8):
    index = (y8 & 15) * BLOCKS_PER_CTU_ROW + (x8 & 15)
    return ctu_address(base, width, x8 >> 4, y8 >> 4) + index * ENTRY_BYTES


def writeback_index(row, strip, k):
    """Raster index within the CTU of entry k of a write-back beat."""
    return row * BLOCKS_PER_CTU_ROW + strip * 4 + k


def ctu_bursts(ctu_address_value, entries):
    """Eight AXI bursts of 16 beats for the 256 entries of a CTU."""
    bursts = []
    for burst in range(8):
        beats = []
        for beat in range(16):
            index = burst * 32 + beat * 2
            beats.append(entries[index] | (entries[index + 1] << 64))
        bursts.append((ctu_address_value + burst * 256, beats))
    return bursts


def lookup(field, base, width, height, x, y, log2w, log2h, params):
    """Response to a request, reading entries through field(address)."""
    where = positions(x, y, log2w, log2h, width, height)
    if not where.inside:
        return no_candidate()
    entry_center = field(entry_address(base, width, *where.center))
    entry_br = field(entry_address(base, width, *where.br)) if where.br_used else 0
    return select(entry_br, entry_center, where.br_used, params)
