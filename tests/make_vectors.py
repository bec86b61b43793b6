#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py : writes model vectors for the testbench's reference
# ----------------------------------------------------------------------------

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import tmvp_model as model  # noqa: E402

FILE_NAME = "tmvp_ref_vectors.hex"
SEED = 20261

# Record kinds, in bits 255:252 of each 256-bit line
ROUND = 1
PACK = 2
SELECT = 3
POSITION = 4


def field(value, bits, offset):
    return (value & ((1 << bits) - 1)) << offset


# ----------------------------------------------------------------------------
# Input distributions
# ----------------------------------------------------------------------------

def component(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return rng.randrange(-64, 64)
    if kind == 1:
        return rng.randrange(-(1 << 17), 1 << 17)
    if kind == 2:
        magnitude = 1 << rng.randrange(5, 18)
        return max(model.MV_MIN, min(model.MV_MAX, rng.choice((-1, 1)) * magnitude + rng.randrange(-3, 4)))
    return rng.randrange(-4096, 4096)


def distance(rng):
    return rng.choice((rng.randrange(-8, 9), rng.randrange(-200, 200), rng.randrange(-32768, 32768), 0, 127, -128))


def motion(rng, tb_values):
    pred = rng.random() < 0.7
    dist = rng.choice(tb_values) if rng.random() < 0.2 else distance(rng)
    return model.Motion(int(pred), rng.randrange(2), dist, component(rng), component(rng))


def params(rng):
    return model.Params(
        tb_l0=rng.randrange(-128, 128) if rng.random() < 0.5 else rng.randrange(-8, 9),
        tb_l1=rng.randrange(-128, 128) if rng.random() < 0.5 else rng.randrange(-8, 9),
        lt_l0=int(rng.random() < 0.25),
        lt_l1=int(rng.random() < 0.25),
        no_backward=rng.randrange(2),
        col_from_l0=rng.randrange(2),
    )


def list_result(result):
    return (field(result.valid, 1, 0) | field(result.center, 1, 1)
            | field(result.mvx, 18, 2) | field(result.mvy, 18, 20))


def motion_bits(item):
    return (field(item.pred, 1, 0) | field(item.lt, 1, 1) | field(item.dist, 16, 2)
            | field(item.mvx, 18, 18) | field(item.mvy, 18, 36))


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def rounding_records(rng):
    values = set()
    for power in range(5, 18):
        for delta in range(-3, 4):
            for sign in (-1, 1):
                values.add(sign * (1 << power) + delta)
    values.update(range(-70, 70))
    values.update(range(130040, 130056))
    while len(values) < 1024:
        values.add(rng.randrange(-(1 << 17), 1 << 17))
    records = []
    for value in sorted(v for v in values if model.MV_MIN <= v <= model.MV_MAX):
        mantissa, exponent = model.round_component(value)
        decoded = model.decode_component(mantissa, exponent)
        records.append(field(value, 18, 0) | field(mantissa, 6, 18) | field(exponent, 4, 24)
                       | field(decoded, 20, 28) | field(ROUND, 4, 252))
    return records


def pack_records(rng):
    records = []
    for _ in range(512):
        l0 = motion(rng, [0])
        l1 = motion(rng, [0])
        entry = model.pack_entry(l0, l1)
        records.append(field(motion_bits(l0), 54, 0) | field(motion_bits(l1), 54, 54)
                       | field(entry, 64, 108) | field(PACK, 4, 252))
    return records


def select_records(rng):
    records = []
    for _ in range(2048):
        picture = params(rng)
        tb_values = [picture.tb_l0, picture.tb_l1]
        entry_br = model.pack_entry(motion(rng, tb_values), motion(rng, tb_values))
        entry_center = model.pack_entry(motion(rng, tb_values), motion(rng, tb_values))
        br_used = int(rng.random() < 0.8)
        response = model.select(entry_br, entry_center, br_used, picture)
        records.append(field(entry_br, 64, 0) | field(entry_center, 64, 64)
                       | field(picture.register(), 20, 128) | field(br_used, 1, 148)
                       | field(list_result(response.l0), 38, 149)
                       | field(list_result(response.l1), 38, 187) | field(SELECT, 4, 252))
    return records


def position_records(rng):
    records = []
    for _ in range(512):
        width = rng.choice((7680, 1920, 1000, 3840, 136, rng.randrange(8, 8193, 8)))
        height = rng.choice((4320, 1080, 600, 2160, 136, rng.randrange(8, 8193, 8)))
        log2w = rng.randrange(2, 8) if rng.random() < 0.95 else rng.randrange(8)
        log2h = rng.randrange(2, 8) if rng.random() < 0.95 else rng.randrange(8)
        w = 1 << log2w
        h = 1 << log2h
        if rng.random() < 0.3:
            x = max(0, width - w - rng.choice((0, 0, 4, 8, -4, -8)))
            y = max(0, height - h - rng.choice((0, 0, 4, 8, -4, -8)))
        else:
            x = rng.randrange(0, max(width, 4), 4)
            y = rng.randrange(0, max(height, 4), 4)
        if rng.random() < 0.3:
            y = (y | 127) + 1 - h if h < 128 else y
        x &= 0x1FFF
        y = max(0, y) & 0x1FFF
        base = rng.randrange(0, 1 << 32)
        where = model.positions(x, y, log2w, log2h, width, height)
        br_address = model.entry_address(base, width, *where.br) & 0xFFFFFFFF
        center_address = model.entry_address(base, width, *where.center) & 0xFFFFFFFF
        records.append(field(x, 13, 0) | field(y, 13, 13) | field(log2w, 3, 26)
                       | field(log2h, 3, 29) | field(width, 14, 32) | field(height, 14, 46)
                       | field(int(where.inside), 1, 60) | field(int(where.br_used), 1, 61)
                       | field(where.br[0], 11, 62) | field(where.br[1], 11, 73)
                       | field(where.center[0], 11, 84) | field(where.center[1], 11, 95)
                       | field(base, 32, 106) | field(br_address, 32, 138)
                       | field(center_address, 32, 170) | field(POSITION, 4, 252))
    return records


def render():
    rng = random.Random(SEED)
    records = (rounding_records(rng) + pack_records(rng) + select_records(rng)
               + position_records(rng))
    lines = [
        "// Generated by tests/make_vectors.py from model/tmvp_model.py; do not edit.",
        f"// {len(records)} records of 256 bits, kind in bits 255:252.",
    ]
    lines += [f"{record:064x}" for record in records]
    return "\n".join(lines) + "\n"


def main():
    path = ROOT / "tests" / "cases" / FILE_NAME
    text = render()
    path.write_text(text)
    print(f"wrote {path.relative_to(ROOT)}, {text.count(chr(10)) - 2} records")


if __name__ == "__main__":
    main()
