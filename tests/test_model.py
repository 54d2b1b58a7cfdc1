# Reference model checks

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_workload  # noqa: E402
import rxbf_model as rxbf  # noqa: E402

WORKLOAD = ROOT / "tests" / "cases" / "workload"


def imaging_slice(ctrl=rxbf.CTRL_IMAGING_ENABLE | rxbf.CTRL_FIRST_SLICE, lanes=rxbf.LANES):
    dut = rxbf.Slice(lanes)
    dut.write(rxbf.REG_CTRL, ctrl)

    # Keep every depth below 16383 in zone 0
    for zone in range(1, rxbf.ZONES):
        dut.write(rxbf.REG_ZONE_START + 4 * zone, 16383)
    return dut


def feed(dut, samples):
    cycle = 0
    for j, row in enumerate(samples):
        assert dut.capture(cycle, [int(value) for value in row], j == 0)
        cycle += 21
    return cycle


def set_delays(dut, delays, zone=0, weights=(0, 0, 1)):
    # delays[line, group, lane] in quarter samples, slope zero
    for (line, group, lane), delay in delays.items():
        entry = rxbf.table_entry(line, group, zone, dut.groups)
        dut.tables.set_lane(entry, lane, delay, 0, *weights)


def every_read(dut):
    return [(line, group, lane)
            for line in range(dut.lines) for group in range(dut.groups) for lane in range(dut.lanes)]


# Interpolation and phases

def test_interpolated_values_follow_linear_interpolation():
    generator = np.random.default_rng(7)
    samples = generator.integers(-2048, 2048, size=(101, 32))
    dut = imaging_slice()
    cycle = feed(dut, samples)

    # Give every read its own delay, 256 quarter samples in a row
    reads = every_read(dut)
    delays = {read: 4 + index for index, read in enumerate(reads)}
    set_delays(dut, delays)
    depth = 20
    frame = dut.start(cycle, depth)
    assert frame.exact

    times = np.arange(len(samples))
    for (line, group, lane), delay in delays.items():
        channel = 2 * lane + group
        expected = 4 * np.interp(depth + delay / 4, times, samples[:, channel])
        assert frame.values[line, group, lane] == expected, (line, group, lane, delay)


def test_ramp_is_monotonic_over_every_fraction():
    ramp = [[-2000 + 25 * m] * 32 for m in range(101)]
    dut = imaging_slice()
    cycle = feed(dut, ramp)

    reads = every_read(dut)
    delays = {read: 4 + index for index, read in enumerate(reads)}
    set_delays(dut, delays)
    frame = dut.start(cycle, 20)

    values = [frame.values[read] for read in sorted(reads, key=delays.get)]
    steps = set(np.diff(values))
    assert steps == {25}, f"ramp steps {sorted(steps)} are not one quarter sample each"


def test_bank_word_layout():
    dut = imaging_slice()
    row0 = [0] * 32
    row1 = [0] * 32
    row0[5], row1[5] = -2048, 2047
    row0[6], row1[6] = 3, -5
    feed(dut, [row0, row1])

    # Channel 5 lives in bank 2, group 1; channel 6 in bank 3, group 0
    assert rxbf.interpolate(-2048, 2047) == [-8192, -4097, -2, 4093]
    assert dut.bank_word(2, 128 + 0) == 0x0FFD_FFFE_EFFF_E000
    assert dut.bank_word(3, 0) == 0xFFF4_FFFC_0004_000C


# Zones, delays and the window

def test_zone_and_step():
    starts = [0, 100, 200, 300] + [16383] * 12
    assert rxbf.zone_and_step(0, starts) == (0, 0)
    assert rxbf.zone_and_step(99, starts) == (0, 99)
    assert rxbf.zone_and_step(100, starts) == (1, 0)
    assert rxbf.zone_and_step(250, starts) == (2, 50)
    assert rxbf.zone_and_step(16382, starts) == (3, 16082)
    assert rxbf.zone_and_step(16383, starts) == (15, 0)

    # The highest index wins even out of order, and no start at or below d gives zone 0, step 0
    assert rxbf.zone_and_step(150, [50] + [0] * 14 + [120]) == (15, 30)
    assert rxbf.zone_and_step(40, [50, 60] + [16000] * 14) == (0, 0)


def test_lane_delay_and_field():
    assert rxbf.lane_delay(100, 0, 500) == (100, 25, 0)
    assert rxbf.lane_delay(101, 4096, 3) == (104, 26, 0)
    assert rxbf.lane_delay(0, -2048, 1) == (0, 0, 0)
    assert rxbf.lane_delay(0, -2048, 2) == (-1, -1, 3)
    assert rxbf.lane_delay(256, -1000, 10) == (254, 63, 2)

    # Start delay bits 9..0 span D0 and D1, slope bits 23..10 span D1 and D2
    tables = rxbf.TableImage()
    tables.set_lane(17, 3, 0x2AB, -1, 0, 0, 0)
    assert [tables.data[t][17][3] for t in range(3)] == [0xAB, 0xFE, 0xFF]
    assert tables.delay(17, 3) == (0x2AB, -1)
    tables.set_lane(17, 3, 256, 8191, 0, 0, 0)
    assert [tables.data[t][17][3] for t in range(3)] == [0x00, 0xFD, 0x7F]
    assert tables.delay(17, 3) == (256, 8191)


def test_window_edges():
    assert rxbf.in_window(73, 200) and not rxbf.in_window(72, 200)
    assert rxbf.in_window(198, 200) and not rxbf.in_window(199, 200)
    assert rxbf.in_window(0, 50) and not rxbf.in_window(-1, 50)
    assert rxbf.in_window(48, 50) and not rxbf.in_window(49, 50)


@pytest.mark.parametrize("depth, delay, exact", [(100, 392, True), (100, 396, False),
                                                 (73, 0, True), (72, 3, False)])
def test_window_sets_status(depth, delay, exact):
    dut = imaging_slice()
    cycle = feed(dut, [[m % 2000] * 32 for m in range(201)])

    # Newest sample 200: words 73 to 198 may be read
    dut.tables.set_lane(0, 0, delay, 0, 0, 0, 1)
    frame = dut.start(cycle, depth)
    assert frame.exact is exact
    assert bool(dut.status & rxbf.STATUS_WINDOW) is not exact


# Sums and cascade

def test_line_sums_hand_case():
    dut = imaging_slice()
    rows = []
    for m in range(40):
        row = [0] * 32
        row[0] = 100
        row[3] = -50
        rows.append(row)
    cycle = feed(dut, rows)

    # Line 2: lane 0 group 0 reads 400, lane 1 group 1 reads -200
    dut.tables.set_lane(rxbf.table_entry(2, 0, 0), 0, 8, 0, 3, -2, 5)
    dut.tables.set_lane(rxbf.table_entry(2, 1, 0), 1, 8, 0, -7, 1, 127)
    frame = dut.start(cycle, 10)

    assert frame.local[2] == (-23400, 2600, -1000)
    assert frame.cascade[2] == (1, 2, 0xFFFFA498, 2600, 0xFFFFFC18)
    assert all(frame.local[line] == (0, 0, 0) for line in range(8) if line != 2)
    assert [word.line for word in frame.cascade] == list(range(8))


def test_cascade_addition_wraps():
    assert rxbf.cascade_add(0xFFFFFFF0, 0x20) == 0x10
    assert rxbf.cascade_add(0x7FFFFFFF, 1) == 0x80000000
    assert rxbf.cascade_add(5, -6) == 0xFFFFFFFF

    dut = imaging_slice(rxbf.CTRL_IMAGING_ENABLE)
    cycle = feed(dut, [[100] * 32 for _ in range(40)])
    dut.tables.set_lane(rxbf.table_entry(0, 0, 0), 0, 8, 0, 1, -1, 2)
    words = [rxbf.CascadeWord(1, line, 0xFFFFFFF0, 0x7FFFFE70, 0) for line in range(8)]
    frame = dut.start(cycle, 10, words)

    assert frame.cascade[0] == (1, 0, 0x00000310, 0x80000000, 0xFFFFFE70)
    assert frame.cascade[1] == (1, 1, 0xFFFFFFF0, 0x7FFFFE70, 0)
    assert dut.status == 0


def test_cascade_status_and_first_slice():
    dut = imaging_slice(rxbf.CTRL_IMAGING_ENABLE)
    cycle = feed(dut, [[0] * 32 for _ in range(40)])
    words = [rxbf.CascadeWord(1, line, 1, 2, 3) for line in range(8)]
    words[5] = rxbf.CascadeWord(1, 4, 1, 2, 3)
    dut.start(cycle, 10, words)
    assert dut.status == rxbf.STATUS_CASCADE

    dut.write(rxbf.REG_STATUS, rxbf.STATUS_CASCADE)
    dut.write(rxbf.REG_CTRL, rxbf.CTRL_IMAGING_ENABLE | rxbf.CTRL_FIRST_SLICE)
    frame = dut.start(cycle + 21, 10, words)
    assert dut.status == 0
    assert frame.cascade[5] == (1, 5, 0, 0, 0)


# Envelope

def test_envelope_arithmetic():
    assert rxbf.history_value(0x7FFFFFFF, 0) == (1 << 20) - 1
    assert rxbf.history_value(0x80000000, 0) == -(1 << 20)
    assert rxbf.history_value(0xFFFFFFFB, 1) == -3
    assert rxbf.history_value(0x00300000, 2) == 0xC0000
    assert rxbf.history_value(0x00400000, 2) == (1 << 20) - 1
    assert rxbf.hilbert_coefficients(rxbf.HILBERT_RESET) == [81, 27, 16, 12]
    assert rxbf.hilbert_coefficients(0x80FF0102) == [2, 1, -1, -128]
    assert rxbf.magnitude(3, -8) == 9
    assert rxbf.magnitude(-100, 0) == 100
    assert rxbf.null_subtract(122, 10, 100, 0x80) == 67
    assert rxbf.null_subtract(10, 100, 100, 0xFF) == 0
    assert rxbf.null_subtract(70000, 0, 0, 0x80) == 65535


def envelope_run(reference, null_a, null_b, shift=2, fraction=0x80, depths=range(17)):
    # Local weights are zero, so the history holds the cascade input shifted by ENV_SHIFT
    dut = imaging_slice(rxbf.CTRL_IMAGING_ENABLE | rxbf.CTRL_ENVELOPE_ENABLE)
    dut.write(rxbf.REG_ENV_SHIFT, shift)
    dut.write(rxbf.REG_ENV_FRACTION, fraction)
    cycle = feed(dut, [[0] * 32 for _ in range(40)])
    outputs = []
    for d in depths:
        words = [rxbf.CascadeWord(1, line,
                                  (reference(d) << shift) & rxbf.WORD_MASK,
                                  (null_a(d) << shift) & rxbf.WORD_MASK,
                                  (null_b(d) << shift) & rxbf.WORD_MASK)
                 for line in range(8)]
        frame = dut.start(cycle, d, words)
        cycle += 21
        outputs.append((d, frame.envelope))
    return outputs


def test_envelope_hand_case():
    outputs = envelope_run(lambda j: j * j, lambda j: -j, lambda j: 100)

    # Two lines per frame, lower first, unchecked until 15 depths are in the history
    for d, words in outputs:
        assert [word.line for word in words] == sorted(line for line in range(8) if (d + line) % 4 == 0)
        assert all(word.checked == (d >= 14) for word in words)

    # d = 16, line 0, n = 9: I 81 and Q -92 give 122; nulls give 10 and 100; 122 - 55 = 67
    d, words = outputs[16]
    assert words[0][:3] == (0, 67, True)
    assert words[1][:3] == (4, 67, True)


def test_envelope_saturates_and_clips():
    high = envelope_run(lambda j: (1 << 20) + 5, lambda j: 0, lambda j: 0, shift=0)
    assert high[16][1][0][:3] == (0, 65535, True)

    low = envelope_run(lambda j: 100, lambda j: 300, lambda j: 300, fraction=0x40)
    assert low[16][1][0][:3] == (0, 0, True)


# Registers, capture and starts

def test_registers():
    dut = rxbf.Slice()
    assert dut.read(rxbf.REG_ID) == rxbf.ID_VALUE
    assert dut.read(rxbf.REG_HILBERT) == rxbf.HILBERT_RESET
    assert dut.read(rxbf.REG_ENV_FRACTION) == 0x80
    dut.write(rxbf.REG_CTRL, 0xFFFFFFFF)
    assert dut.read(rxbf.REG_CTRL) == 7
    dut.write(rxbf.REG_HILBERT, 0x11223344, strobe=0b0101)
    assert dut.read(rxbf.REG_HILBERT) == 0x0C221B44
    dut.write(rxbf.REG_ZONE_START + 4 * 15, 0xFFFF)
    assert dut.read(rxbf.REG_ZONE_START + 4 * 15 + 2) == 0x3FFF
    assert dut.read(0x0FFC) == 0
    assert dut.write(0x0FFC, 1) == "OKAY"

    # Staged words reach the tables only on commit, and reads return the table
    image = rxbf.TableImage()
    image.set_lane(37, 15, 1023, -8192, -128, 127, -1)
    for address, data in image.register_writes(37)[:-1]:
        dut.write(address, data)
    assert dut.read(rxbf.REG_TABLE + 16 * 2 + 12) == 0
    dut.write(rxbf.REG_TABLE_COMMIT, 0)
    assert dut.tables.delay(37, 15) == (1023, -8192)
    assert dut.tables.weights(37, 15) == (-128, 127, -1)
    assert dut.read(rxbf.REG_TABLE + 16 * 2 + 12) == 0x80000000
    assert dut.read(rxbf.REG_TABLE + 16 * 5 + 12) == 0xFF000000


def test_capture_rules():
    dut = imaging_slice()
    row = [1] * 32
    assert not dut.capture(0, row, False)
    assert dut.capture(10, row, True) and dut.newest == 0
    assert not dut.capture(30, row, False)
    assert dut.status == rxbf.STATUS_SAMPLE_SPACING
    assert dut.capture(31, row, False) and dut.newest == 1
    dut.newest = 16383
    assert dut.capture(52, row, False) and dut.newest == 0
    assert dut.capture(73, row, True) and dut.newest == 0

    dut.core_reset()
    assert not dut.capture(94, row, False) and dut.newest is None
    assert dut.capture(95, row, True) and dut.newest == 0


def test_start_rules():
    dut = rxbf.Slice()
    feed(dut, [[0] * 32 for _ in range(10)])
    assert dut.start(1000, 0) is None
    dut.write(rxbf.REG_CTRL, rxbf.CTRL_IMAGING_ENABLE)
    assert dut.start(1001, 0) is not None
    assert dut.start(1021, 0) is None
    assert dut.start(1022, 0) is not None
    assert dut.read(rxbf.REG_DROPS) == 2

    dut.drops = 0xFFFF
    dut.start(1023, 0)
    assert dut.read(rxbf.REG_DROPS) == 0xFFFF
    dut.write(rxbf.REG_DROPS, 0)
    assert dut.read(rxbf.REG_DROPS) == 0

    dut.core_reset()
    assert dut.start(2000, 0) is None


def test_eight_lanes_keep_sixteen_read_cycles():
    generator = np.random.default_rng(3)
    samples = generator.integers(-2048, 2048, size=(60, 32))
    dut = imaging_slice(lanes=8)
    cycle = feed(dut, samples)

    reads = every_read(dut)
    assert len(reads) // dut.lanes == 16
    delays = {read: 9 * index % 97 for index, read in enumerate(reads)}
    set_delays(dut, delays, weights=(1, -1, 2))
    frame = dut.start(cycle, 30)
    assert frame.exact

    times = np.arange(len(samples))
    for line in range(4):
        expected = 0
        for group in range(4):
            for lane in range(8):
                delay = delays[line, group, lane]
                expected += 8 * np.interp(30 + delay / 4, times, samples[:, 4 * lane + group])
        assert frame.local[line].ref == expected


# Workload vectors

def read_hex(name):
    return [int(line, 16) for line in (WORKLOAD / name).read_text().split()]


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


def test_workload_matches_direct_beamforming():
    counts = read_hex("counts.hex")
    regs = read_hex("regs.hex")
    samples = read_hex("samples.hex")
    frames = read_hex("frames.hex")
    cascade = read_hex("cascade.hex")
    expected = read_hex("expected_cascade.hex")
    assert counts[:3] == [len(regs), len(samples), sum(frame >> 15 for frame in frames)]
    assert len(cascade) == len(expected) == 8 * counts[2]

    # Decode registers as the bus would see them
    staging = {}
    tables = {}
    zone_starts = [0] * 16
    table_address = 0
    for word in regs:
        address, data = word >> 32, word & 0xFFFFFFFF
        if 0x040 <= address < 0x080:
            zone_starts[(address - 0x040) // 4] = data & 0x3FFF
        elif 0x100 <= address < 0x160:
            staging[(address - 0x100) // 4] = data
        elif address == 0x01C:
            table_address = data & 0xFF
        elif address == 0x020:
            tables[table_address] = [sum(staging[4 * t + w] << (32 * w) for w in range(4)) for t in range(6)]
    assert regs[-1] == (0x004 << 32) | 0b101

    channels = np.array([[signed32((row >> (12 * c) & 0xFFF) << 20) >> 20 for c in range(32)]
                         for row in samples])
    assert [row >> 384 for row in samples] == [1] + [0] * (len(samples) - 1)
    times = np.arange(len(samples))

    # Beamform each started frame straight from the samples
    index = 0
    for frame in frames:
        if not frame >> 15:
            continue
        depth = frame & 0x3FFF
        zone = max(z for z in range(16) if zone_starts[z] <= depth)
        step = depth - zone_starts[zone]
        for line in range(8):
            sums = [0, 0, 0]
            for group in range(2):
                entry = tables[32 * line + 16 * group + zone]
                for lane in range(16):
                    field = sum(((entry[t] >> (8 * lane)) & 0xFF) << (8 * t) for t in range(3))
                    start, slope = field & 0x3FF, signed32(field >> 10 << 18) >> 18
                    delay = start + ((slope * step + 2048) >> 12)
                    value = 4 * np.interp(depth + delay / 4, times, channels[:, 2 * lane + group])
                    for k, t in enumerate((5, 3, 4)):
                        sums[k] += int(value) * (signed32(((entry[t] >> (8 * lane)) & 0xFF) << 24) >> 24)
            west = cascade[index]
            west_sums = [west >> 64, (west >> 32) & 0xFFFFFFFF, west & 0xFFFFFFFF]
            word = (line << 96)
            for k in range(3):
                word |= ((west_sums[k] + sums[k]) & 0xFFFFFFFF) << (64 - 32 * k)
            assert expected[index] == word, f"frame at depth {depth}, line {line}"
            index += 1


def test_workload_envelope_from_cascade():
    settings = {word >> 32: word & 0xFFFFFFFF for word in read_hex("regs.hex")}
    shift, fraction, hilbert = settings[0x010], settings[0x014], settings[0x018]
    taps = [signed32((hilbert >> (8 * k) & 0xFF) << 24) >> 24 for k in range(4)]
    depths = [frame & 0x3FFF for frame in read_hex("frames.hex") if frame >> 15]
    cascade = read_hex("expected_cascade.hex")
    envelope = read_hex("expected_envelope.hex")
    assert read_hex("counts.hex")[3] == len(envelope)

    # Depth rises by one for each frame, so keep the history by depth instead of by address
    history = {}
    expected = []
    for index, d in enumerate(depths):
        for line in range(8):
            word = cascade[8 * index + line]
            sums = [signed32(word >> (64 - 32 * k) & 0xFFFFFFFF) >> shift for k in range(3)]
            history[line, d] = [min(max(value, -(1 << 20)), (1 << 20) - 1) for value in sums]
        for line in range(8):
            if (d + line) % 4:
                continue
            n = d - 7
            if any((line, j) not in history for j in range(n - 7, n + 8)):
                expected.append((1 << 19) | (line << 16))
                continue
            magnitudes = []
            for k in range(3):
                x = [history[line, j][k] for j in range(n - 7, n + 8)]
                q = sum(c * (x[7 - t] - x[7 + t]) for c, t in zip(taps, (1, 3, 5, 7))) >> 7
                i = x[7]
                magnitudes.append(max(abs(i), abs(q)) + ((3 * min(abs(i), abs(q))) >> 3))
            e = magnitudes[0] - ((fraction * (magnitudes[1] + magnitudes[2])) >> 8)
            expected.append((line << 16) | min(max(e, 0), 65535))
    assert envelope == expected


def test_committed_vectors_match_generation(tmp_path):
    gen_workload.generate(tmp_path)
    names = sorted(path.name for path in WORKLOAD.glob("*.hex"))
    assert names == sorted(path.name for path in tmp_path.glob("*.hex"))
    for name in names:
        assert (tmp_path / name).read_text() == (WORKLOAD / name).read_text(), name
