import os
import random
import shutil
import sys
import tempfile
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import tfa_model as tm

CASE_DIR = gen_cases.CASE_DIR
CASE_NAMES = ["workload", "short", "fullscale", "peaks", "tables", "timeout", "settle", "drive_only", "bounds", "small"]


def test_rne_ties_to_even():
    assert [tm.rne(value, 1) for value in (1, 3, 5, -1, -3, -5)] == [0, 2, 2, 0, -2, -2]
    assert tm.rne(7, 2) == 2 and tm.rne(-7, 2) == -2 and tm.rne(5, 2) == 1
    assert tm.rne_div(7, 3) == 2 and tm.rne_div(-7, 3) == -2


def test_sine_quadrants():
    table = gen_cases.quarter_table()
    assert tm.sine(table, 0) == 0 and tm.sine(table, 1 << 29) == 0
    assert tm.sine(table, 1 << 28) == 0x1FFFF and tm.sine(table, 3 << 28) == -0x1FFFF
    for offset in (0, 1023, 1024, 0x12345, 0x0ABCDEF):
        assert tm.sine(table, (1 << 28) + offset) == tm.sine(table, (1 << 28) - 1 - offset)
        assert tm.sine(table, offset + (1 << 29)) == -tm.sine(table, offset)


def test_interpolation_saturates():
    table = gen_cases.quarter_table(peak=True)
    assert tm.rne(2 * 768, 10) == 2
    peak = (255 << 20) | (768 << 10)
    assert tm.sine(table, peak) == 0x1FFFF
    assert tm.sine(table, (2 << 28) | peak) == -0x1FFFF
    assert tm.sine(table, (1 << 28) | ((1 << 28) - 1 - peak)) == 0x1FFFF
    assert tm.references(table, 0)[:2] == [0x1FFFF, 0] and tm.references(table, 1 << 28)[:2] == [0, -0x1FFFF]


def test_drive_fits():
    assert tm.rne(0x1FFFF * 0xFFFF, 10) == 8388416
    assert tm.fits(tm.rne(-0x1FFFF * 0xFFFF, 10), 24)


def test_mix_is_exact():
    for sample in (-0x800000, 0x7FFFFF, 1, -1, 12345):
        for reference in (-0x1FFFF, 0x1FFFF, 1, -77):
            assert tm.mix(sample, reference) == sample * reference * 256


def test_sections():
    assert tm.section(0, 1 << 47, 0x1FFFF) == (1 << 47) - (1 << 30)
    assert tm.section(100, 100 + (3 << 16), 1) == 102
    assert tm.section(100, 100 + (1 << 16), 1) == 100
    assert tm.sat(1 << 48, 49) == (1 << 48) - 1 and tm.sat(-(1 << 49), 49) == -(1 << 48)


def test_small_signal_moves_the_state():
    # coefficient 4 (about 5 Hz at 1.024 MS/s) and a 60 LSB sine: with 17 fraction bits the first update moves the
    # state, where a 32-bit state (the same update on the value without its fraction bits) rounds it to 0
    target = tm.mix(60, 0x1FFFF)
    first = tm.section(0, target, 4)
    assert first == tm.rne(target * 4, 17) and first > 60000
    assert tm.rne((target >> 17) * 4, 17) == 0
    second = tm.section(first, target, 4)
    assert second > first

    # coefficient 1 and a 1 LSB sample at the reference's peak: 256 LSBs in the 49-bit state, 0 in a 32-bit one
    target = tm.mix(1, 0x1FFFF)
    assert target == 33554176 and tm.section(0, target, 1) == 256
    assert tm.rne((target >> 17) * 1, 17) == 0
    assert tm.section(0, tm.mix(1, 257), 1) == 1 and tm.section(0, tm.mix(1, 256), 1) == 0


def test_reduction_and_mag():
    assert tm.reduce_pair(1 << 40, 0) == (1 << 30, 0, 10)
    assert tm.reduce_pair(-(1 << 40), 5) == (-(1 << 31), 0, 9)
    assert tm.reduce_pair(-7, 3) == (-7, 3, 0)
    assert tm.mag(-8, 16) == 19 and tm.mag(0, -5) == 5


def test_transfer():
    assert tm.transfer((3, 4, 0), (1, 0, 0)) == (3 << 28, 1 << 30, -28, 0)
    assert tm.transfer((-123456, 987654, 7), (-123456, 987654, 7)) == (1 << 30, 0, -30, 0)
    assert tm.transfer((5, 5, 3), (0, 0, 2)) == (0, 0, 0, 1)
    assert tm.transfer((0, 0, 3), (9, 1, 2)) == (0, 0, 0, 0)

    # k = 0 with a tie on both parts, and a tie that rounds to 2^31 and is clamped
    assert tm.transfer(((1 << 31) - 1, 1 << 30, 0), (1, 1, 0)) == (1610612736, -536870912, 0, 0)
    assert tm.transfer((-(1 << 31), -(1 << 31) + 1, 4), (1, 1, 1))[0] == -((1 << 31) - 1)

    # k below zero
    assert tm.transfer((-(1 << 31), 0, 17), (1, 0, 0)) == (-(1 << 30), 0, 18, 0)


def test_compressor():
    assert tm.compress(0x100, (1 << 27, 0, 5), 1, 0x100, 0x8000) == 0x100
    assert tm.compress(0x100, (1 << 20, 0, 3), 1, 0x4000, 0x0C00) == 0x0C00
    assert tm.compress(0x100, (0, 0, 0), 1, 0x4000, 0x0C00) == 0x0C00
    assert tm.compress(0x123, (5, 5, 0), 0, 0x4000, 0x0C00) == 0x123


def test_against_fractions():
    # round() on a Fraction rounds half to even, which gives an independent rne
    generator = random.Random(5)
    table = gen_cases.quarter_table(peak=True)
    for _ in range(3000):
        phase = generator.getrandbits(30)
        bits = format(phase, "030b")
        quadrant = int(bits[:2], 2)
        offset = bits[2:] if quadrant % 2 == 0 else "".join("1" if bit == "0" else "0" for bit in bits[2:])
        entry = table[int(offset[:8], 2)]
        value = min((entry & 0x3FFFF) + round(Fraction((entry >> 18) * int(offset[8:18], 2), 1024)), 0x1FFFF)
        assert tm.sine(table, phase) == (-value if quadrant >= 2 else value)

    for _ in range(3000):
        channel = tuple(generator.randrange(-(1 << 31), 1 << 31) >> generator.randrange(31) for _ in range(2))
        reference = tuple(generator.randrange(-(1 << 31), 1 << 31) >> generator.randrange(31) for _ in range(2))
        shifts = generator.randrange(18), generator.randrange(18)
        a, b = channel
        c, d = reference
        numerators = a * c + b * d, b * c - a * d
        denominator = c * c + d * d
        if denominator == 0 or numerators == (0, 0):
            continue
        k = -40
        while not (1 << 30) * denominator <= max(map(abs, numerators)) * Fraction(2) ** k:
            k += 1
        assert max(map(abs, numerators)) * Fraction(2) ** k < (1 << 31) * denominator
        parts = [max(-(1 << 31) + 1, min((1 << 31) - 1, round(value * Fraction(2) ** k / denominator)))
                 for value in numerators]
        expected = (parts[0], parts[1], shifts[0] - shifts[1] - k, 0)
        assert tm.transfer(channel + shifts[:1], reference + shifts[1:]) == expected

    for _ in range(3000):
        state = generator.randrange(-(1 << 48), 1 << 48)
        target = generator.randrange(-(1 << 48), 1 << 48)
        coefficient = generator.randrange(1 << 17)
        assert tm.section(state, target, coefficient) == state + round(Fraction((target - state) * coefficient,
                                                                                 1 << 17))


def test_cases_match_model():
    for name in CASE_NAMES:
        faults = tm.compare_case(os.path.join(CASE_DIR, name))
        assert not faults, (name, faults)


def test_corrupt_case_is_caught():
    with tempfile.TemporaryDirectory() as folder:
        for suffix in (".stim.hex", ".drive.hex", ".rec.hex"):
            shutil.copy(os.path.join(CASE_DIR, "timeout" + suffix), folder)
        stem = os.path.join(folder, "timeout")
        assert tm.compare_case(stem) == []
        with open(stem + ".rec.hex") as handle:
            lines = handle.readlines()
        lines[4] = "%018x\n" % (int(lines[4], 16) ^ 1)
        with open(stem + ".rec.hex", "w") as handle:
            handle.writelines(lines)
        assert tm.compare_case(stem) == ["record beats differ"]


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except AssertionError as error:
                failed += 1
                print("FAIL", name, error)
    sys.exit(1 if failed else 0)
