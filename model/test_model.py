import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fse_model as fse

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# HELPERS

def quiet_engine(rings=16):
    engine = fse.Engine(rings)
    engine.write(fse.ADDR_CTRL, fse.CTRL_INIT)
    for address in range(fse.CFG_TABLE, fse.CFG_WNEG + 4):
        engine.write(fse.BCAST_BASE + 4 * address, 0)
    engine.write(fse.ADDR_SUBSTEPS, 1)
    return engine


def tile_address(ring, word):
    return fse.TILE_BASE + 0x200 * ring + 4 * word


def mesh_address(ring, sector, field):
    return fse.MESH_BASE + 16 * (128 * ring + sector) + 4 * field


# ROUNDING AND SATURATION

@check
def rounding_halves_to_even():
    cases = [
        ((1, 1, 8), 0),
        ((3, 1, 8), 2),
        ((-1, 1, 8), 0),
        ((-5, 1, 8), -2),
        ((3, 2, 8), 1),
        ((-3, 2, 8), -1),
        ((5, 2, 8), 1),
        ((6, 2, 8), 2),
        ((7, 0, 8), 7),
    ]
    for arguments, expected in cases:
        got = fse.round_sat(*arguments)
        assert got == expected, "round_sat%s = %d, expected %d" % (arguments, got, expected)


@check
def saturation_at_both_rails():
    assert fse.round_sat(1000, 0, 8) == 127
    assert fse.round_sat(-1000, 0, 8) == -128
    assert fse.round_sat(255, 1, 8) == 127
    assert fse.round_sat(-257, 1, 8) == -128
    assert fse.round_sat(-5, 0, 16, signed=False) == 0
    assert fse.round_sat(70000, 0, 16, signed=False) == 65535
    assert fse.round_sat((1 << 53) + 1, 30, 24) == (1 << 23) - 1


# B CLAMP

@check
def field_clamp_selects_last_segment():
    table = [(0x100 * index, 0x40) for index in range(32)]
    for br, bt in ((-2048, -2048), (2047, -2048), (-2048, 0), (1449, 1449)):
        segment, fraction = fse.lookup_segment(br, bt)
        assert (segment, fraction) == (31, 0xFFFF), "B = (%d, %d) gave segment %d" % (br, bt, segment)
        expected = fse.round_sat((0x1F00 << 16) + 0x40 * 0xFFFF, 16, 16, signed=False)
        assert fse.saturation_lookup(br, bt, table) == expected
    segment, fraction = fse.lookup_segment(1023, 1023)
    assert segment == 31 and fraction == (2 * 1023 * 1023) & 0xFFFF


@check
def field_clamp_in_engine():
    engine = quiet_engine()
    ring = 3
    engine.write(fse.BCAST_BASE + 4 * 31, 0x1234 | (0x0400 << 16))
    engine.write(tile_address(ring, fse.CFG_IRON), 0xFFFFFFFF)
    engine.write(tile_address(ring, fse.CFG_CBR), fse.constant_word(fse.constant_term(0)))
    engine.write(tile_address(ring, fse.CFG_CBT), fse.constant_word(fse.constant_term(0)))
    engine.write(mesh_address(ring, 9, 0), 1 << 22)
    engine.write(mesh_address(ring, 11, 0), -(1 << 22))
    engine.write(mesh_address(ring, 10, 0), 0)
    engine.write(mesh_address(ring + 1, 10, 0), -(1 << 22))
    engine.write(mesh_address(ring - 1, 10, 0), 1 << 22)
    engine.step(fse.current_word(0, 0, 0, 0))
    assert engine.br[ring][10] == -2048 and engine.bt[ring][10] == -2048
    expected = fse.round_sat((0x1234 << 16) + 0x0400 * 0xFFFF, 16, 16, signed=False)
    assert engine.nu[ring][10] == expected, "nu %#x, expected %#x" % (engine.nu[ring][10], expected)


# AIR-GAP INTERPOLATION

@check
def interpolation_aligned_and_neighbour():
    generator = random.Random(7)
    stator = [generator.randrange(-(1 << 23), 1 << 23) for _ in range(128)]
    rotor = [generator.randrange(-(1 << 23), 1 << 23) for _ in range(128)]
    for k in (0, 3, 64, 127):
        for s in range(128):
            assert fse.rotor_gap_outer(stator, s, k, 0) == stator[(s + k) % 128]
            assert fse.stator_gap_inner(rotor, s, k, 0) == rotor[(s - k) % 128]
            near = fse.rotor_gap_outer(stator, s, k, 511)
            step = abs(stator[(s + k + 1) % 128] - stator[(s + k) % 128])
            assert abs(near - stator[(s + k + 1) % 128]) <= step // 512 + 1
            near = fse.stator_gap_inner(rotor, s, k, 511)
            step = abs(rotor[(s - k - 1) % 128] - rotor[(s - k) % 128])
            assert abs(near - rotor[(s - k - 1) % 128]) <= step // 512 + 1


@check
def interpolation_follows_rotated_field():
    engine = quiet_engine()
    rotor_gap, stator_gap = 7, 8
    amplitude = 1 << 21
    config = {"gap_inner": 0}
    for angle in (0x0000, 0x0700, 0x0A80, 0x21FF, 0xFFFF, 0xFE00):
        shift = angle / 512
        for s in range(128):
            engine.a[stator_gap][s] = round(amplitude * math.sin(2 * math.pi * 2 * s / 128))
            engine.a[rotor_gap][s] = round(amplitude * math.sin(2 * math.pi * 2 * (s + shift) / 128))
        k, w = angle >> 9, angle & 0x1FF
        worst = 0
        for s in range(128):
            outer, _, _ = engine.radial_neighbours(rotor_gap, s, k, w, config)
            _, inner, _ = engine.radial_neighbours(stator_gap, s, k, w, config)
            worst = max(worst, abs(outer - engine.a[rotor_gap][s]), abs(inner - engine.a[stator_gap][s]))
        assert worst < amplitude // 200, "angle %#06x: gap potential off by %d" % (angle, worst)


# TORQUE FROM A KNOWN GAP FIELD

def gap_field_torque(amplitude_p, amplitude_q, iron, angle):
    engine = quiet_engine()
    rotor_gap, stator_gap = 7, 8
    torque_shift = 24
    if iron:
        engine.write(fse.ADDR_NU_INIT, 0x0021)
        for address in range(32):
            engine.write(fse.BCAST_BASE + 4 * address, 0x0021)
        for ring in (rotor_gap, stator_gap):
            for word in range(4):
                engine.write(tile_address(ring, fse.CFG_IRON + word), 0xFFFFFFFF)
    engine.write(fse.ADDR_CTRL, fse.CTRL_INIT)
    engine.write(fse.ADDR_TORQUE_SHIFT, torque_shift)
    engine.write(tile_address(rotor_gap, fse.CFG_FLAGS), fse.FLAG_GAP_OUTER)
    engine.write(tile_address(stator_gap, fse.CFG_FLAGS), fse.FLAG_GAP_INNER)
    k = angle >> 9
    delta = 2 * math.pi * 2 / 128
    for s in range(128):
        phase = delta * s
        engine.write(mesh_address(rotor_gap, s, 0), round(amplitude_p * math.sin(phase)))
        stator_phase = delta * (s - k)
        value = amplitude_p * math.sin(stator_phase) + amplitude_q * math.cos(stator_phase)
        engine.write(mesh_address(stator_gap, s, 0), round(value))
    result = engine.step(fse.current_word(angle, 0, 0, 0))
    torque = fse.split_result(result)[3]
    expected = 128 * amplitude_p * amplitude_q * math.sin(delta) / 2 ** torque_shift
    return torque, expected


@check
def torque_of_linear_gap_field():
    unit = 1 << 20
    for p, q in ((unit, unit), (unit, -unit // 2), (-unit // 4, unit)):
        for iron in (False, True):
            torque, expected = gap_field_torque(p, q, iron, 0x0A00)
            assert torque != 0 and (torque > 0) == (expected > 0), "torque sign %d, expected %.0f" % (torque, expected)
            assert abs(torque - expected) <= 0.005 * abs(expected), "torque %d, expected %.0f" % (torque, expected)
    air, _ = gap_field_torque(unit, unit, False, 0x0A00)
    iron, _ = gap_field_torque(unit, unit, True, 0x0A00)
    assert air == iron, "iron in the gap rings changed the torque from %d to %d" % (air, iron)


# FULL-SCALE NEGATIVE CURRENT

@check
def negative_current_on_negative_winding():
    engine = quiet_engine()
    slot_ring = 9
    shifted_ring = 10
    engine.write(fse.ADDR_SLOT_RINGS, (1 << slot_ring) | (1 << shifted_ring))
    engine.write(fse.WINDING_BASE + 4 * 5, 1)
    engine.write(fse.WINDING_BASE + 4 * 6, 1)
    engine.write(fse.WINDING_BASE + 4 * 20, 2)
    engine.write(tile_address(slot_ring, fse.CFG_WNEG), 1 << 5)
    engine.write(tile_address(slot_ring, fse.CFG_AREA), 3)
    engine.write(tile_address(shifted_ring, fse.CFG_WNEG), 1 << 20)
    engine.write(tile_address(shifted_ring, fse.CFG_JSHIFT), 3)
    result = engine.step(fse.current_word(0, -32768, -32767, 0))
    assert engine.a[slot_ring][5] == 1 << 20, "negative sector A %d" % engine.a[slot_ring][5]
    assert engine.a[slot_ring][6] == -(1 << 20), "positive sector A %d" % engine.a[slot_ring][6]
    assert engine.a[shifted_ring][20] == 4 * 32767, "shifted current gave A %d" % engine.a[shifted_ring][20]
    psi_a = fse.split_result(result)[0]
    assert psi_a == -6 * (1 << 20), "psi_a %d" % psi_a


# REGISTER MAP

@check
def register_resets_and_errors():
    engine = fse.Engine(12)
    expected = {
        fse.ADDR_ID: 0x46534501,
        fse.ADDR_STATUS: 1,
        fse.ADDR_CTRL: 0,
        fse.ADDR_SUBSTEPS: 6,
        fse.ADDR_NU_INIT: 0x8000,
        fse.ADDR_SLOT_RINGS: 0,
        fse.ADDR_PSI_SHIFT: 0,
        fse.ADDR_TORQUE_SHIFT: 0,
        fse.ADDR_STEP_COUNT: 0,
    }
    for address, value in expected.items():
        assert engine.read(address) == (fse.OKAY, value), "register %#06x" % address
    assert engine.write(fse.ADDR_SUBSTEPS, 0) == fse.ERROR
    assert engine.write(fse.ADDR_SUBSTEPS, 7) == fse.ERROR
    assert engine.read(fse.ADDR_SUBSTEPS) == (fse.OKAY, 6)
    assert engine.write(fse.ADDR_SUBSTEPS, 4) == fse.OKAY
    assert engine.read(fse.BCAST_BASE) == (fse.ERROR, 0)
    assert engine.write(mesh_address(12, 0, 0), 1) == fse.ERROR
    assert engine.write(mesh_address(11, 127, 0), 1) == fse.OKAY
    assert engine.write(0x002C, 1) == fse.ERROR
    engine.write(tile_address(2, fse.CFG_CANG), 0xFFFFFFFF)
    assert engine.read(tile_address(2, fse.CFG_CANG)) == (fse.OKAY, 0xFFFF)
    engine.write(tile_address(2, fse.CFG_AREA), 0xFFFFFFFF)
    assert engine.read(tile_address(2, fse.CFG_AREA)) == (fse.OKAY, 0x7FFFFF)
    assert engine.read(tile_address(2, 0x40)) == (fse.OKAY, 0)


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (function.__name__, type(error).__name__, error))
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
