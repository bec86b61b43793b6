# ----------------------------------------------------------------------------
# test_model.py : checks of the reference model
# ----------------------------------------------------------------------------

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import tmvp_model as model  # noqa: E402
import make_vectors  # noqa: E402

# ----------------------------------------------------------------------------
# Independent transcription of the storage format
# ----------------------------------------------------------------------------

# Written apart from the model, as H.266 gives the temporal storage rounding
# (the rounded value directly) and the 10-bit code with its implied leading one.


def standard_rounded(mv):
    s = mv >> 17
    f = ((mv ^ s) | 31).bit_length() - 1 - 5
    if f < 0:
        return mv
    return (mv + ((1 << f) >> 1)) & (-1 << f)


def standard_code(mv):
    sign = -1 if mv < 0 else 0
    magnitude = (mv ^ sign) | 31
    scale = 0
    while (magnitude >> (scale + 6)) != 0:
        scale += 1
    if magnitude < 32:
        return mv & 0x3F, 0
    n = (mv + ((1 << scale) >> 1)) >> scale
    exponent = scale + ((n ^ sign) >> 5)
    mantissa = ((n & 31) | (sign << 5)) & 0x3F
    return mantissa, exponent


def standard_decode(mantissa, exponent):
    signed = mantissa - 64 if mantissa & 32 else mantissa
    if exponent == 0:
        return signed
    return (signed ^ 32) << (exponent - 1)


ALL_COMPONENTS = range(-(1 << 17), 1 << 17)


def test_every_component_code():
    mismatches = [v for v in ALL_COMPONENTS
                  if model.round_component(v) != standard_code(v)]
    assert not mismatches, f"first code mismatch at {mismatches[0]}"


def test_every_component_value():
    mismatches = []
    for v in ALL_COMPONENTS:
        decoded = model.decode_component(*model.round_component(v))
        if decoded != standard_rounded(v) or decoded != standard_decode(*standard_code(v)):
            mismatches.append(v)
    assert not mismatches, f"first value mismatch at {mismatches[0]}"


def test_rounding_error_bound():
    for v in ALL_COMPONENTS:
        mantissa, exponent = model.round_component(v)
        assert 0 <= mantissa < 64
        assert 0 <= exponent <= 13
        error = model.decode_component(mantissa, exponent) - v
        scale = ((v ^ (v >> 17)) | 31).bit_length() - 6
        if scale <= 0:
            assert error == 0
        else:
            assert -(1 << (scale - 1)) < error <= 1 << (scale - 1)


# ----------------------------------------------------------------------------
# Known components
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, stored", [
    (0, 0), (1, 1), (-1, -1), (31, 31), (-32, -32), (32, 32), (63, 63),
    (-63, -63), (-64, -64), (64, 64), (65, 66), (66, 66), (67, 68),
    (-65, -64), (-66, -66), (-67, -66), (127, 128), (-128, -128),
    (1000, 1008), (-1000, -992), (130047, 129024), (130048, 131072),
    (131071, 131072), (-131072, -131072),
])
def test_known_components(value, stored):
    assert model.stored_value(value) == stored


def test_sixty_three_code():
    assert model.round_component(63) == (31, 1)


# ----------------------------------------------------------------------------
# Entry format
# ----------------------------------------------------------------------------

def test_entry_fields():
    l0 = model.Motion(pred=1, lt=1, dist=-200, mvx=63, mvy=-65)
    l1 = model.Motion(pred=1, lt=0, dist=300, mvx=-1, mvy=1000)
    entry = model.pack_entry(l0, l1)
    assert entry >> 60 == 0
    assert entry & 1 == 1
    assert (entry >> 1) & 1 == 1
    assert (entry >> 2) & 0xFF == 0x80
    assert (entry >> 10) & 0x3F == 31 and (entry >> 16) & 0xF == 1
    assert (entry >> 32) & 0xFF == 0x7F
    stored0, stored1 = model.unpack_entry(entry)
    assert (stored0.dist, stored0.mvx, stored0.mvy) == (-128, 63, -64)
    assert (stored1.dist, stored1.mvx, stored1.mvy) == (127, -1, 1008)


def test_list_without_prediction_is_zero():
    l0 = model.Motion(pred=0, lt=1, dist=5, mvx=100, mvy=-100)
    assert model.pack_entry(l0, model.Motion()) == 0


# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

def entry_of(l0=None, l1=None):
    return model.pack_entry(l0 or model.Motion(), l1 or model.Motion())


def test_intra_gives_nothing():
    params = model.Params(tb_l0=1, tb_l1=-1)
    assert model.candidate(0, 0, params) == (0, 0, 0)
    assert model.candidate(0, 1, params) == (0, 0, 0)


def test_equal_distance_unscaled():
    params = model.Params(tb_l0=4, tb_l1=-3)
    entry = entry_of(model.Motion(1, 0, 4, 1000, -77))
    assert model.candidate(entry, 0, params) == (1, 1008, -76)
    entry = entry_of(l1=model.Motion(1, 0, -3, 63, 5))
    assert model.candidate(entry, 1, params) == (1, 63, 5)


def test_zero_distance_unscaled():
    params = model.Params(tb_l0=4)
    entry = entry_of(model.Motion(1, 0, 0, 40, -40))
    assert model.candidate(entry, 0, params) == (1, 40, -40)


def test_long_term_mismatch():
    params = model.Params(tb_l0=2, tb_l1=2, lt_l0=1, lt_l1=0)
    entry = entry_of(model.Motion(1, 0, 2, 8, 8))
    assert model.candidate(entry, 0, params) == (0, 0, 0)
    entry = entry_of(model.Motion(1, 1, 7, 8, 8))
    assert model.candidate(entry, 1, params) == (0, 0, 0)
    assert model.candidate(entry, 0, params) == (1, 8, 8)


def test_scaled_half():
    params = model.Params(tb_l0=1)
    for mv, expected in [(10, 5), (-10, -5), (3, 1), (-3, -1), (1, 0), (-1, 0)]:
        entry = entry_of(model.Motion(1, 0, 2, mv, 0))
        assert model.candidate(entry, 0, params) == (1, expected, 0)


def test_scaled_negative_distance():
    # tx = 16385 / -3 = -5461, f = (-5461 + 32) >> 6 = -85
    assert model.distance_scale_factor(-3, 1) == -85
    params = model.Params(tb_l0=1)
    entry = entry_of(model.Motion(1, 0, -3, 100, -100))
    assert model.candidate(entry, 0, params) == (1, -33, 33)


def test_scale_factor_clipped():
    # td = 1, tb = 127: tx = 16384, f = (127 * 16384 + 32) >> 6 = 32512, clipped
    assert model.distance_scale_factor(1, 127) == 4095
    assert model.distance_scale_factor(1, -128) == -4096
    params = model.Params(tb_l0=-128)
    entry = entry_of(model.Motion(1, 0, 1, 131071, -131072))
    assert model.candidate(entry, 0, params) == (1, -131072, 131071)


def test_largest_component_saturates_unscaled():
    params = model.Params(tb_l0=5)
    entry = entry_of(model.Motion(1, 0, 5, 131071, 130048))
    assert model.candidate(entry, 0, params) == (1, 131071, 131071)


@pytest.mark.parametrize("l0_pred, l1_pred, no_backward, col_from_l0, target, chosen", [
    (0, 0, 0, 0, 0, None), (0, 1, 0, 0, 0, 1), (1, 0, 0, 1, 1, 0),
    (1, 1, 1, 0, 0, 0), (1, 1, 1, 0, 1, 1), (1, 1, 1, 1, 0, 0),
    (1, 1, 0, 0, 0, 0), (1, 1, 0, 0, 1, 0), (1, 1, 0, 1, 0, 1),
    (1, 1, 0, 1, 1, 1),
])
def test_list_n(l0_pred, l1_pred, no_backward, col_from_l0, target, chosen):
    params = model.Params(tb_l0=3, tb_l1=3, no_backward=no_backward,
                          col_from_l0=col_from_l0)
    entry = entry_of(model.Motion(l0_pred, 0, 3, 16, 0),
                     model.Motion(l1_pred, 0, 3, 48, 0))
    valid, mvx, _ = model.candidate(entry, target, params)
    if chosen is None:
        assert not valid
    else:
        assert valid and mvx == (16, 48)[chosen]


def test_selection_falls_back_per_list():
    params = model.Params(tb_l0=1, tb_l1=1, lt_l1=1)
    entry_br = entry_of(model.Motion(1, 0, 1, 8, 8))
    entry_center = entry_of(model.Motion(1, 1, 1, 16, 16))
    response = model.select(entry_br, entry_center, True, params)
    assert response.l0 == model.ListResult(1, 0, 8, 8)
    assert response.l1 == model.ListResult(1, 1, 16, 16)
    response = model.select(entry_br, entry_center, False, params)
    assert response.l0.valid == 0 and response.l0.mvx == 0


# ----------------------------------------------------------------------------
# Positions of every CU shape
# ----------------------------------------------------------------------------

SHAPES = [(a, b) for a in range(2, 8) for b in range(2, 8)]


@pytest.mark.parametrize("log2w, log2h", SHAPES)
def test_shape_positions(log2w, log2h):
    w, h = 1 << log2w, 1 << log2h
    width, height = 1000, 600

    x, y = 128 + 128 - w * 2 if w <= 64 else 128, 128
    where = model.positions(x, y, log2w, log2h, width, height)
    assert where.inside and where.br_used == (h < 128)
    assert where.br == ((x + w) // 8, (y + h) // 8)
    assert where.center == ((x + w // 2) // 8, (y + h // 2) // 8)

    y = 256 - h
    where = model.positions(x, y, log2w, log2h, width, height)
    assert where.inside and not where.br_used
    assert where.center == ((x + w // 2) // 8, (y + h // 2) // 8)

    x = width - w
    where = model.positions(x, 128, log2w, log2h, width, height)
    assert where.inside and not where.br_used

    x, y = 0, height - h
    where = model.positions(x, y, log2w, log2h, width, height)
    assert where.inside and not where.br_used

    where = model.positions(width - w + 8, 0, log2w, log2h, width, height)
    assert not where.inside


def test_corner_of_last_ctu():
    width, height = 7680, 4320
    where = model.positions(7680 - 16, 4224, 3, 3, width, height)
    assert where.br_used and where.br == (959, 529) and where.br[0] >> 4 == 59
    where = model.positions(7680 - 8, 4320 - 8, 3, 3, width, height)
    assert not where.br_used and where.center == (959, 539)


def test_bad_sizes():
    for log2w, log2h in [(0, 3), (1, 3), (3, 0), (3, 1)]:
        assert not model.positions(64, 64, log2w, log2h, 1920, 1080).inside


def test_banks_of_large_aligned_shapes():
    for log2w, log2h in [(6, 6), (5, 5), (6, 5)]:
        where = model.positions(0, 0, log2w, log2h, 1920, 1080)
        assert model.bank_of(where.br) == 0


# ----------------------------------------------------------------------------
# Memory layout
# ----------------------------------------------------------------------------

def test_addresses():
    assert model.ctus_per_row(7680) == 60
    assert model.ctus_per_row(1000) == 8
    assert model.ctu_address(0x100007FF, 1920, 3, 2) == 0x10000000 + (2 * 15 + 3) * 2048
    assert model.entry_address(0, 1920, 17, 18) == (1 * 15 + 1) * 2048 + (2 * 16 + 1) * 8
    assert model.writeback_index(15, 3, 3) == 255


def test_bursts():
    entries = list(range(256))
    bursts = model.ctu_bursts(0x4000, entries)
    assert [address for address, _ in bursts] == [0x4000 + 256 * k for k in range(8)]
    assert bursts[1][1][3] == 38 | (39 << 64)


# ----------------------------------------------------------------------------
# Vectors for the bench
# ----------------------------------------------------------------------------

def test_vectors_current():
    committed = (ROOT / "tests" / "cases" / make_vectors.FILE_NAME).read_text()
    assert committed == make_vectors.render(), "run tests/make_vectors.py"
