import math
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'model'))
import ulrx_model as model  # noqa: E402


def sample(i, q):
    return model.pack_sample(i, q)


# SINE AND COSINE

@pytest.mark.parametrize('angle, expected', [
    (0x0000, (32767, -1)),
    (0x4000, (1, 32767)),
    (0x8000, (-32767, 1)),
    (0xC000, (-1, -32767)),
])
def test_cordic_quarter_turns(angle, expected):
    assert model.sincos(angle) == expected


def test_cordic_first_steps():
    # z = 0 takes the z >= 0 branch first, then the negative branch
    x, y, z = 19898, 0, 0
    x, y, z = x - y, y + x, z - 131072
    assert (x, y, z) == (19898, 19898, -131072)
    x, y, z = x + (y >> 1), y - (x >> 1), z + 77376
    assert (x, y, z) == (29847, 9949, -53696)


def test_cordic_error_within_eleven_lsb():
    worst = 0.0
    for angle in range(0, 65536, 3):
        cos, sin = model.sincos(angle)
        turn = angle / 65536 * 2 * math.pi
        worst = max(worst, abs(cos - 32767 * math.cos(turn)), abs(sin - 32767 * math.sin(turn)))
    assert worst <= 11


def test_cordic_quadrants_rotate():
    for angle in range(0, 0x4000, 97):
        cos, sin = model.sincos(angle)
        assert model.sincos(angle + 0x4000) == (max(-32767, -sin), cos)
        assert model.sincos(angle + 0x8000) == (-cos, max(-32767, -sin))


# DEROTATION

def test_derotate_rounding_at_zero_phase():
    # (16384 * 32767 + 16384) >> 15 = 16384, (16384 * 1 + 16384) >> 15 = 1
    assert model.unpack_sample(model.derotate(sample(16384, 0), 0)) == (16384, 1)


def test_derotate_saturates():
    # At 45 degrees (-32768, -32768) has magnitude 46341, so I clamps; Q rounds -16384 down to -1
    assert model.sincos(0x2000) == (23171, 23170)
    assert model.unpack_sample(model.derotate(sample(-32768, -32768), 0x20000000)) == (-32768, -1)


def test_sat16_limits():
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768
    assert model.sat16(-32768) == -32768


# NCO AND LOOP

@pytest.mark.parametrize('start, error_symbol, due', [
    (5, 5, True),
    (5, 3, True),
    (5, 6, False),
    (5, 134, True),
    (5, 133, False),
    (0, 255, True),
])
def test_phase_error_due_rule(start, error_symbol, due):
    assert model.phase_error_due(start, error_symbol) == due


def test_phase_error_updates_integrator_and_phase():
    nco = model.Nco(0, 0, kp=4, ki=10)
    nco.apply_error(1)
    assert (nco.integrator, nco.phase) == (64, 4096)
    nco.apply_error(0xFFFF)
    assert (nco.integrator, nco.phase) == (0, 0)
    nco.apply_error(0x8000)
    assert nco.integrator == -(1 << 21)
    assert nco.phase == (-(1 << 27)) & model.MASK32


def test_nco_steps_by_frequency_plus_integrator():
    nco = model.Nco(0x10000000, 0x00100000, kp=4, ki=10)
    nco.rotate(0)
    nco.rotate(0)
    assert nco.phase == 2 * 0x10100000
    wrapped = model.Nco(0x7FFFFFFF, 0x7FFFFFFF, kp=4, ki=10)
    wrapped.rotate(0)
    assert wrapped.phase == 0xFFFFFFFE


def test_late_phase_error_applies_at_next_start():
    data = [sample(8000, 0)] * 256
    shapes = [model.SymbolShape(8, 2, 0)] * 3
    taps = [model.Tap(0, 0, 1, False).word()] * 8
    packets = [('taps', taps), ('phase', 0, 0x4000, 1)]
    result = model.run_stream(0, lambda index: data[index], shapes, 0, 0, 0, 31, packets, timeouts=(1, 2))
    assert result.late
    # kp = 0 moves the phase a quarter turn, so symbol 1 comes out rotated by -90 degrees
    first = model.unpack_sample(result.bodies[0].data & 0xFFFFFFFF)
    later = model.unpack_sample(result.bodies[3].data & 0xFFFFFFFF)
    assert first == (8000, 0)
    assert later == (0, -8000)


# CANCELLER

def test_tap_sum_unit_and_imaginary_coefficients():
    tail = [0] * 128
    tail[127] = sample(300, 200)
    unit = [model.Tap(65536, 0, 1, True)] + [model.Tap(0, 0, 1, False)] * 7
    assert model.tap_sum(0, tail, unit) == (300 << 16, 200 << 16)
    assert model.unpack_sample(model.cancel(sample(1000, -500), 0, tail, unit)) == (700, -700)
    # j * (300 + 200j) = -200 + 300j
    imaginary = [model.Tap(0, 65536, 1, True)] + [model.Tap(0, 0, 1, False)] * 7
    assert model.unpack_sample(model.cancel(sample(1000, -500), 0, tail, imaginary)) == (1200, -800)


def test_tap_delay_not_above_position_is_skipped():
    tail = [sample(1000, 1000)] * 128
    taps = [model.Tap(32768, 0, 3, True)] + [model.Tap(0, 0, 1, False)] * 7
    assert model.unpack_sample(model.cancel(sample(10, 10), 2, tail, taps)) == (10 - 500, 10 - 500)
    assert model.unpack_sample(model.cancel(sample(10, 10), 3, tail, taps)) == (10, 10)


def test_tap_sum_of_eight_taps():
    tail = [sample(n, -n) for n in range(128)]
    taps = [model.Tap(1 << 12, 0, 120 + k, True) for k in range(8)]
    # sample 0 reads tail positions 8 - k for delays 120 + k: 8 + 7 + ... + 1 = 36
    acc_i, acc_q = model.tap_sum(0, tail, taps)
    assert (acc_i, acc_q) == (36 << 12, -(36 << 12))


def test_canceller_rounding_and_saturation():
    tail = [sample(16384, -16384)] * 128
    half = [model.Tap(2, 0, 1, True)] + [model.Tap(0, 0, 1, False)] * 7
    # acc = 32768 rounds up to 1, acc = -32768 rounds to 0
    assert model.unpack_sample(model.cancel(sample(0, 0), 0, tail, half)) == (-1, 0)
    strong = [model.Tap(-131072, 0, 1 + k, True) for k in range(8)]
    tail_max = [sample(32767, -32768)] * 128
    assert model.unpack_sample(model.cancel(sample(32767, -32768), 0, tail_max, strong)) == (32767, -32768)


def test_tap_word_round_trip():
    tap = model.Tap(-131072, 131071, 127, True)
    assert model.Tap.from_word(tap.word()) == tap
    assert tap.word() >> 43 == 1


# BEATS AND STREAM

def test_head_and_body_beats():
    data = [sample(index, 0) for index in range(256)]
    shapes = [model.SymbolShape(8, 4, 3)]
    result = model.run_stream(5, lambda index: data[index], shapes, 0, 0, 4, 10, [])
    assert [beat.position for beat in result.heads] == [0, 1, 3]
    assert [beat.tag for beat in result.heads] == [0x175, 0x115, 0x135]
    assert [beat.tag for beat in result.bodies] == [0x45, 0x05]
    assert result.bodies[0].data == (sample(8, 0) << 32) | sample(7, 0)
    assert result.heads[0].data >> 32 == 0


def test_tail_before_taps_is_rejected():
    shapes = [model.SymbolShape(8, 2, 0)] * 2
    with pytest.raises(AssertionError):
        model.run_stream(0, lambda index: 0, shapes, 0, 0, 4, 10, [('tail', 0, [0] * 128)])


def test_wrong_tail_is_a_mismatch_and_head_times_out():
    shapes = [model.SymbolShape(8, 2, 0)] * 4
    taps = [model.Tap(0, 0, 1, False).word()] * 8
    packets = [('taps', taps), ('tail', 7, [0] * 128), ('tail', 1, [0] * 128), ('tail', 2, [0] * 128)]
    result = model.run_stream(0, lambda index: 0, shapes, 0, 0, 4, 10, packets, timeouts=(1,))
    assert result.mismatch and result.timeout
    uncorrected = [beat.symbol for beat in result.heads if beat.tag & model.TAG_UNCORRECTED]
    assert sorted(set(uncorrected)) == [0, 1]


def test_realign_first_flags_only_the_first_head_beat():
    data = [sample(index, 0) for index in range(256)]
    shapes = [model.SymbolShape(8, 4, 0)] * 2
    taps = [model.Tap(0, 0, 1, False).word()] * 8
    result = model.run_stream(0, lambda index: data[index], shapes, 0, 0, 4, 10,
                              [('taps', taps), ('tail', 0, [0] * 128)], realign_first=True)
    flagged = [(beat.symbol, beat.position) for beat in result.heads + result.bodies if beat.tag & model.TAG_REALIGN]
    assert flagged == [(0, 0)]


def test_retune_takes_effect_at_its_sample():
    data = [sample(16000, 0)] * 256
    shapes = [model.SymbolShape(8, 2, 0)]
    result = model.run_stream(0, lambda index: data[index], shapes, 0, 0, 4, 10, [],
                              retune=(0, 4, 0x40000000, 0))
    # phase stays 0 up to sample 4, which is unrotated; sample 5 meets a quarter turn
    assert result.retune_phase == 0
    assert model.unpack_sample(result.bodies[1].data & 0xFFFFFFFF) == (16000, 0)
    assert model.unpack_sample(result.bodies[1].data >> 32) == (0, -16000)


def test_realign_at_flags_the_first_sample_at_its_index():
    data = [sample(index, 0) for index in range(256)]
    shapes = [model.SymbolShape(8, 4, 3)] * 3
    taps = [model.Tap(0, 0, 1, False).word()] * 8
    packets = [('taps', taps), ('tail', 0, [0] * 128), ('tail', 1, [0] * 128)]
    # Indexes start at OFFSET 3, so index 12 is sample 1 of symbol 1, in the head pair (1, 2)
    result = model.run_stream(0, lambda index: data[index], shapes, 0, 0, 4, 10, packets, realign_at=12)
    flagged = [(beat.symbol, beat.position) for beat in result.heads + result.bodies if beat.tag & model.TAG_REALIGN]
    assert flagged == [(1, 1)]
    result = model.run_stream(0, lambda index: data[index], shapes, 0, 0, 4, 10, packets, realign_at=16)
    flagged = [(beat.symbol, beat.position) for beat in result.heads + result.bodies if beat.tag & model.TAG_REALIGN]
    assert flagged == [(1, 4)]


@pytest.mark.parametrize('position, after_update, final, turned', [
    (0, False, 0xC0000000, (0, 16000)),    # before the update, which adds to the written value
    (0, True, 0x80000000, (-16000, 0)),    # in the update's cycle, where the write wins
    (1, False, 0x80000000, (0, -16000)),   # after it, so sample 0 still advances by the update
])
def test_integ_write_against_the_loop_update(position, after_update, final, turned):
    data = [sample(16000, 0)] * 256
    shapes = [model.SymbolShape(8, 2, 0)] * 2
    # An error of 0x4000 with KI = 0 adds a quarter turn to the integrator, and KP = 31 leaves the phase
    packets = [('phase', 1, 0x4000, 1)]
    result = model.run_stream(0, lambda index: data[index], shapes, 0, 0, 31, 0, packets, timeouts=(1,),
                              integ_write=(1, position, 0x80000000, after_update))
    assert result.integrator & model.MASK32 == final
    head = [beat for beat in result.heads if beat.symbol == 1]
    assert model.unpack_sample(head[0].data) == (16000, 0)
    assert model.unpack_sample(head[1].data) == turned


# DOWN FLAG, BY EACH SAMPLE'S OWN VECTOR

def flagged_down(beats):
    return [(beat.symbol, beat.position) for beat in beats if beat.tag & model.TAG_DOWN]


@pytest.mark.parametrize('first_only, flagged', [(True, [(0, 6)]), (False, [(0, 4), (0, 6)])])
def test_body_beat_down_flag(first_only, flagged):
    # Index 5 is the second sample of the body beat (4, 5), index 6 the first of (6, 7)
    data = [sample(1000 + index, 0) for index in range(256)]
    shapes = [model.SymbolShape(8, 4, 0)]
    result = model.run_stream(0, lambda index: data[index], shapes, 0, 0, 4, 10, [],
                              down=lambda index: index in (5, 6, 7), down_first_only=first_only)
    assert flagged_down(result.bodies) == flagged
    assert result.bodies[0].data >> 32 == 0 and result.bodies[0].data & model.MASK32 != 0
    assert result.bodies[1].data == 0


def test_head_beat_down_flag_from_the_first_down_sample():
    # Samples 0 and 1 ran and every later sample of the head was down, so the pair (1, 2) is not flagged
    data = [sample(1000 + index, 0) for index in range(256)]
    shapes = [model.SymbolShape(80, 64, 0)]
    result = model.run_stream(0, lambda index: data[index], shapes, 0, 0, 4, 10, [],
                              down=lambda index: index >= 2)
    assert flagged_down(result.heads) == [(0, position) for position in range(3, 62, 2)] + [(0, 63)]
    assert result.heads[1].data & model.MASK32 != 0 and result.heads[1].data >> 32 == 0


def test_head_beat_down_flag_between_first_and_last_down_sample():
    # Samples 10 to 20 down: the pair (9, 10) holds a down sample but starts before the first
    data = [sample(1000 + index, 0) for index in range(256)]
    shapes = [model.SymbolShape(32, 32, 0)]
    result = model.run_stream(0, lambda index: data[index], shapes, 0, 0, 4, 10, [],
                              down=lambda index: 10 <= index <= 20)
    assert flagged_down(result.heads) == [(0, 11), (0, 13), (0, 15), (0, 17), (0, 19)]


def test_down_flag_follows_the_vector_not_the_read():
    # A stream whose OFFSET drops reads vectors again; each sample is judged by its own index
    data = [sample(1000 + index, 0) for index in range(256)]
    shapes = [model.SymbolShape(8, 2, 6), model.SymbolShape(8, 2, 0)]
    taps = [model.Tap(0, 0, 1, False).word()] * 8
    result = model.run_stream(0, lambda index: data[index], shapes, 0, 0, 4, 10,
                              [('taps', taps), ('tail', 0, [0] * 128)], down=lambda index: index in (8, 9))
    # Symbol 0 reads indexes 6 to 13 and symbol 1 indexes 8 to 15, so (8, 9) is down in both
    assert flagged_down(result.bodies) == [(0, 2)]
    assert flagged_down(result.heads) == [(1, 0), (1, 1)]
    assert model.unpack_sample(result.heads[2].data) == (0, 0)


def test_realign_at_each_of_two_vectors():
    data = [sample(index, 0) for index in range(256)]
    shapes = [model.SymbolShape(8, 4, 0)] * 2
    taps = [model.Tap(0, 0, 1, False).word()] * 8
    packets = [('taps', taps), ('tail', 0, [0] * 128)]
    result = model.run_stream(0, lambda index: data[index], shapes, 0, 0, 4, 10, packets, realign_at=(3, 6))
    flagged = [(beat.symbol, beat.position) for beat in result.heads + result.bodies if beat.tag & model.TAG_REALIGN]
    assert flagged == [(0, 3), (0, 6)]
