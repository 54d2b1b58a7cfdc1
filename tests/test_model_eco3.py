# Release 1.2 reference model checks

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import earlier_releases  # noqa: E402

_, release_1_0 = earlier_releases.release_model("1.0", "rxbf_model_release_1_0_for_1_2")

WORKLOAD = ROOT / "tests" / "cases" / "workload"
CLIPS = 0x18


@pytest.fixture(scope="module")
def source():
    # Release 1.2's model is the project's own
    return ROOT


@pytest.fixture(scope="module")
def model(source):
    return earlier_releases.load_model(source, "rxbf_model_release_1_2")


@pytest.fixture(scope="module")
def release_1_1():
    _, module = earlier_releases.release_model("1.1", "rxbf_model_release_1_1_for_1_2")
    return module


class LevelSlice:
    # Zero weights and constant cascade words per line hold every history value of that line, so each
    # magnitude is the level's size and the quadrature is 0 once 15 depths are written
    def __init__(self, model, register=0x80):
        self.model = model
        self.dut = model.Slice()
        self.dut.write(model.REG_CTRL, model.CTRL_IMAGING_ENABLE | model.CTRL_ENVELOPE_ENABLE)
        for zone in range(1, model.ZONES):
            self.dut.write(model.REG_ZONE_START + 4 * zone, 16383)
        self.dut.write(model.REG_ENV_FRACTION, register)
        self.cycle = 0
        self.capture()

    def capture(self):
        # Samples up to 199 keep depths 100 to 197 in window
        self.depth = 100
        for j in range(200):
            assert self.dut.capture(self.cycle, [0] * self.model.CHANNELS, j == 0)
            self.cycle += 21

    def frames(self, count, levels):
        if isinstance(levels[0], int):
            levels = [levels] * 8
        envelope = []
        for _ in range(count):
            words = [self.model.CascadeWord(1, line, *(value & 0xFFFFFFFF for value in levels[line]))
                     for line in range(8)]
            frame = self.dut.start(self.cycle, self.depth, words)
            assert frame is not None and frame.exact
            self.cycle += 21
            self.depth += 1
            envelope += frame.envelope
        return envelope

    def hold(self, levels):
        # Settle at new levels, then clear, so that later results all come from them
        self.frames(15, levels)
        self.clear()

    def clear(self, data=CLIPS, strobe=0xF):
        self.dut.write(self.model.REG_STATUS, data, strobe)

    def status(self):
        return self.dut.read(self.model.REG_STATUS)

    def unspecified(self):
        return self.dut.clip_unspecified


def warm(model, levels, register=0x80):
    # 15 frames of consecutive depth write every entry that later results read, then software clears
    bench = LevelSlice(model, register)
    bench.hold(levels)
    assert bench.unspecified() == 0
    assert bench.status() == 0
    return bench


LOW = (999, 1000, 1000)
HIGH = (65536, 0, 0)
QUIET = (5000, 1000, 1000)


def test_earlier_releases_have_no_clip_bits(model, release_1_1):
    assert not hasattr(release_1_0, "STATUS_CLIP_LOW")
    assert not hasattr(release_1_1, "STATUS_CLIP_LOW")
    assert model.STATUS_CLIP_LOW == 0x08 and model.STATUS_CLIP_HIGH == 0x10

    # The same clipping frames leave STATUS bits 4..3 at 0 in release 1.1
    bench = LevelSlice(release_1_1)
    envelope = bench.frames(24, (100, 1000, 1000)) + bench.frames(24, (200000, 0, 0))
    assert {0, 65535} <= {word.data for word in envelope if word.checked}
    assert bench.status() & CLIPS == 0


# Clip condition

@pytest.mark.parametrize("e, bits", [
    (-(1 << 34), 0x08), (-992, 0x08), (-1, 0x08), (0, 0), (1, 0), (32768, 0), (65534, 0), (65535, 0),
    (65536, 0x10), (1 << 20, 0x10), (1 << 33, 0x10),
])
def test_clip_bits_of_a_result(model, e, bits):
    assert model.clip_bits(e) == bits


def test_difference_clips_to_the_release_1_1_result(model, release_1_1):
    generator = random.Random(12)
    for _ in range(5000):
        m_ref, m_a, m_b = (generator.randrange(0, 1 << 21) for _ in range(3))
        register = generator.randrange(1 << 17)
        e = model.null_difference(m_ref, m_a, m_b, register)
        data = release_1_1.null_subtract(m_ref, m_a, m_b, register)
        assert model.null_subtract(m_ref, m_a, m_b, register) == data
        assert data == min(max(e, 0), 65535)
        assert (model.clip_bits(e) != 0) == (data != e), (m_ref, m_a, m_b, hex(register))


# Levels worked by hand: E = M_ref - ((F_a * M_a + F_b * M_b) >> 8)
HAND_CASES = [
    ((1000, 1000, 1000), 0x00080, 0, 0),
    ((999, 1000, 1000), 0x00080, 0, 0x08),
    # the floor of 1000.5 leaves E = 0, which is not a clip
    ((1000, 1001, 1000), 0x00080, 0, 0),
    ((-1000, 1000, -1000), 0x00080, 0, 0),
    ((1000, 100, 2000), 0x1FF00, 0, 0x08),
    ((65535, 0, 0), 0x00080, 65535, 0),
    ((65536, 0, 0), 0x00080, 65535, 0x10),
    ((70000, 4465, 4465), 0x00080, 65535, 0),
    ((70000, 4464, 4465), 0x00080, 65535, 0x10),
    ((100000, 3000, 200000), 0x100FF, 65535, 0x10),
    ((40000, 20000, 30000), 0x130D0, 18125, 0),
]


def hand_case_failures(model, cases=HAND_CASES):
    # Run each case after a warm-up and a clear, and list what differs from the hand result
    failures = []
    for levels, register, data, bits in cases:
        bench = warm(model, levels, register)
        envelope = bench.frames(20, levels)
        seen = {(word.data, word.clip) for word in envelope if word.checked}
        if seen != {(data, bits)} or len(envelope) != 40:
            failures.append((levels, hex(register), "results", seen))
        if bench.status() != bits or bench.unspecified() != 0:
            failures.append((levels, hex(register), "STATUS", hex(bench.status()), hex(bench.unspecified())))
    return failures


def test_hand_cases(model):
    assert hand_case_failures(model) == []


def test_check_fails_on_a_clip_at_the_limits(model, monkeypatch):
    # A model that takes E = 0 and E = 65535 for clips must fail the hand cases
    def clip_at_limits(e):
        return 0x08 if e <= 0 else 0x10 if e >= 65535 else 0

    monkeypatch.setattr(model, "clip_bits", clip_at_limits)
    failures = hand_case_failures(model)
    assert {failure[0] for failure in failures} == {(1000, 1000, 1000), (1000, 1001, 1000), (-1000, 1000, -1000),
                                                    (65535, 0, 0), (70000, 4465, 4465)}


def test_each_clip_sets_only_its_bit(model):
    bench = warm(model, LOW)
    bench.frames(8, LOW)
    assert bench.status() == 0x08
    bench.hold(HIGH)
    bench.frames(8, HIGH)
    assert bench.status() == 0x10

    # one line low, one line high: both bits
    levels = [QUIET] * 8
    levels[2] = LOW
    levels[5] = HIGH
    bench.hold(levels)
    bench.frames(8, levels)
    assert bench.status() == 0x18
    assert bench.unspecified() == 0


# Register rules

def test_clear_needs_byte_0(model):
    levels = [LOW] * 4 + [HIGH] * 4
    bench = warm(model, levels)
    bench.frames(20, levels)
    assert bench.status() == 0x18
    bench.clear(0xFFFFFFFF, 0b1110)
    assert bench.status() == 0x18
    bench.clear(0x00000007, 0b0001)
    assert bench.status() == 0x18
    bench.clear(0x00000010, 0b0001)
    assert bench.status() == 0x08
    bench.clear(0xFFFFFFFF, 0b0001)
    assert bench.status() == 0


def test_other_bits_keep_their_rules(model):
    bench = warm(model, LOW)
    bench.frames(20, LOW)
    bench.dut.status |= model.STATUS_CASCADE
    bench.clear(CLIPS)
    assert bench.status() == model.STATUS_CASCADE
    bench.frames(1, LOW)
    bench.clear(model.STATUS_CASCADE)
    assert bench.status() == 0x08


def test_set_after_a_clear_of_the_same_step(model):
    # The model applies a clear before the results of its cycle, so the set wins
    bench = warm(model, LOW)
    bench.frames(20, LOW)
    bench.clear()
    bench.frames(1, LOW)
    assert bench.status() == 0x08


def test_register_reset_keeps_and_core_reset_clears(model):
    levels = [LOW] * 4 + [HIGH] * 4
    bench = warm(model, levels)
    bench.frames(20, levels)
    bench.dut.register_reset()
    assert bench.status() == 0x18
    bench.dut.core_reset()
    assert bench.status() == 0
    assert bench.unspecified() == 0


def test_clear_holds_once_imaging_stops(model):
    bench = warm(model, LOW)
    bench.frames(20, LOW)
    bench.dut.write(model.REG_CTRL, 0)
    bench.clear()
    assert bench.dut.start(bench.cycle, bench.depth, None) is None
    assert bench.status() == 0


# After a core reset

def test_unwritten_history_leaves_the_bits_unspecified(model):
    bench = warm(model, LOW)
    bench.frames(20, LOW)
    bench.dut.core_reset()
    assert bench.status() == 0 and bench.unspecified() == 0
    bench.capture()

    # 14 frames hold results that read entries of depths before the first one
    envelope = bench.frames(14, QUIET)
    assert not any(word.checked for word in envelope[-2:])
    assert bench.unspecified() == CLIPS
    assert bench.status() == 0

    # a clear before the last such result is not enough
    bench.dut.core_reset()
    bench.capture()
    bench.frames(12, QUIET)
    bench.clear()
    bench.frames(2, QUIET)
    assert bench.unspecified() == CLIPS


def test_exact_from_the_clear_after_warm_up(model):
    bench = warm(model, LOW)
    bench.dut.core_reset()
    bench.capture()
    bench.hold(QUIET)
    envelope = bench.frames(30, QUIET)
    assert all(word.checked and word.clip == 0 for word in envelope)
    assert bench.status() == 0 and bench.unspecified() == 0
    bench.frames(20, LOW)
    assert bench.status() == 0x08 and bench.unspecified() == 0


def test_clip_before_the_clear_is_exact(model):
    # An unspecified result cannot clear a bit that a checked result set
    bench = LevelSlice(model)
    bench.frames(15, LOW)
    assert bench.status() == 0x08
    assert bench.unspecified() == 0x10
    bench.dut.core_reset()
    bench.capture()
    bench.frames(15, HIGH)
    assert bench.status() == 0x10
    assert bench.unspecified() == 0x08


# Release 1.1 software

def run_workload(source, folder):
    # Generate the workload with the patched model and count the clips of its checked results
    script = """
import sys
sys.path.insert(0, sys.argv[1])
import gen_workload, rxbf_model
clips = []
start = rxbf_model.Slice.start
def counted(self, *arguments):
    frame = start(self, *arguments)
    if frame is not None:
        clips.extend(word.clip for word in frame.envelope if word.checked)
    return frame
rxbf_model.Slice.start = counted
gen_workload.generate(sys.argv[2])
print("clips", clips.count(0x08), clips.count(0x10))
"""
    result = subprocess.run([sys.executable, "-c", script, str(source / "model"), str(folder)], check=True,
                            capture_output=True, text=True)
    return [int(value) for value in result.stdout.split("clips")[-1].split()]


def test_release_1_1_workload_unchanged(source, tmp_path):
    # The workload's vectors stay as they are, and its results clip at both ends, so software that
    # tests STATUS against zero sees the new bits
    low, high = run_workload(source, tmp_path)
    names = sorted(path.name for path in WORKLOAD.glob("*.hex"))
    assert names == sorted(path.name for path in tmp_path.glob("*.hex"))
    for name in names:
        assert (tmp_path / name).read_text() == (WORKLOAD / name).read_text(), name
    assert low > 0 and high > 0
