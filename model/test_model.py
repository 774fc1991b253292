# Reference model self-check

import numpy as np

import pulse_tables
from cfr_model import (ADDR_FRAMING_ERRORS, ADDR_STATUS, D, SAMPLES, GannetModel, apply_peak, cordic_vector,
                       excess_scale, expand_pulse, scan, symbol_length)


def test_cordic_r12():
    magnitude, _ = cordic_vector(-18071, 8570)
    assert magnitude == 32931
    assert (magnitude * 39797) >> 16 == 19997
    assert excess_scale(-18071, 8570, 20000) == (0, 0)
    assert excess_scale(-18071, 8570, 19000) != (0, 0)


def test_cordic_round_trip():
    for angle in np.linspace(-np.pi, np.pi, 37):
        i = int(round(20000 * np.cos(angle)))
        q = int(round(20000 * np.sin(angle)))
        scale_i, scale_q = excess_scale(i, q, 0)
        assert abs(scale_i - i) < 40 and abs(scale_q - q) < 40, (angle, i, q, scale_i, scale_q)


def test_table_symmetry():
    offsets = np.arange(1, SAMPLES)
    for name in pulse_tables.MASK_NAMES:
        values = pulse_tables.pulse(name)
        assert abs(values[0] - 1.0) < 1e-12
        assert np.max(np.abs(values[SAMPLES - offsets] - np.conj(values[offsets]))) < 1e-12
        assert abs(values[1024].imag) < 1e-12
        table_i, table_q, center = pulse_tables.table(name)
        assert table_i[0] == 1024 and table_q[0] == 0
        pulse_i, pulse_q = expand_pulse(table_i, table_q, center)
        assert np.array_equal(pulse_i[SAMPLES - offsets], pulse_i[offsets])
        assert np.array_equal(pulse_q[SAMPLES - offsets], -pulse_q[offsets])
        assert pulse_q[1024] == 0


def test_window_rule():
    samples_i = np.zeros(SAMPLES, dtype=np.int64)
    samples_q = np.zeros(SAMPLES, dtype=np.int64)
    samples_i[[2041, 2045]] = 21000
    assert [peak[0] for peak in scan(samples_i, samples_q, 20000, 4)] == [2041, 2045]
    samples_i[[100, 101, 103, 104]] = [21000, 25000, 25000, 30000]
    assert [peak[0] for peak in scan(samples_i, samples_q, 20000, 4)][:2] == [101, 104]
    samples_i[105] = 1000
    assert [peak[0] for peak in scan(samples_i, samples_q, 20000, 8)][:1] == [104]


def test_apply_rounding():
    pulse = (np.zeros(SAMPLES, dtype=np.int64), np.zeros(SAMPLES, dtype=np.int64))
    pulse[0][:4] = [1024, 1, -1, -1024]
    samples_i = np.array([0, 0, 0] + [32767] * (SAMPLES - 3), dtype=np.int64)
    samples_q = np.zeros(SAMPLES, dtype=np.int64)
    new_i, new_q = apply_peak(samples_i, samples_q, 0, (512, -32768), pulse)
    assert list(new_i[:5]) == [-512, -1, 0, 32767, 32767]
    assert list(new_q[:5]) == [32767, 32, -32, -32768, 0]


def framing_beats():
    beats = [(0, 0, 5, 5)] * 3
    length = symbol_length(0)
    beats += [(1 if k == 0 else 0, 0, k, -k) for k in range(length)]
    beats += [(1 if k == 0 else 0, 1, 7, 7) for k in range(100)]
    beats += [(1 if k == 0 else 0, 200, k, 1) for k in range(symbol_length(200))]
    beats += [(0, 0, 9, 9)] * 50
    beats += [(1 if k == 0 else 0, 2, 1, 1) for k in range(symbol_length(2))]
    beats += [(0, 0, 3, 3)] * D
    return beats


def test_framing():
    model = GannetModel()
    result = model.run(framing_beats())
    lengths = [symbol_length(0), 100, symbol_length(200), 50, symbol_length(2)]
    assert result.framed_beats == sum(lengths) + D
    assert len(result.egress) == sum(lengths)
    assert [s.state for s in result.symbols] == ["complete", "cut", "complete", "complete"]
    assert [s.buffer for s in result.symbols] == [0, 1, 1, 0]
    assert model.read(ADDR_FRAMING_ERRORS) == (2, True)
    assert model.read(ADDR_STATUS) == (5, True)
    words = result.egress.astype(np.int64)
    first = lengths[0]
    assert words[0] & 0xFFFF == 2048 and words[160] & 0xFFFF == 160
    assert words[160] >> 16 == -160 & 0xFFFF
    assert not words[first:first + 100].any()
    start = first + 100
    assert words[start] & 0xFFFF == 2048 and words[start + 144] & 0xFFFF == 144
    gap = start + symbol_length(200)
    assert not words[gap:gap + 50].any()
    assert (words[gap + 50:] == (1 << 16) | 1).all()


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print("pass", name)
