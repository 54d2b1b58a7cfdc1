# Release 1.1 reference model checks

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import earlier_releases  # noqa: E402

_, release_1_0 = earlier_releases.release_model("1.0", "rxbf_model_release_1_0")

WORKLOAD = ROOT / "tests" / "cases" / "workload"


@pytest.fixture(scope="module")
def source():
    # Release 1.1's model, taken back from the RTL's release by its successor's patch
    folder, _ = earlier_releases.release_model("1.1", "rxbf_model_release_1_1_source")
    return folder


@pytest.fixture(scope="module")
def model(source):
    return earlier_releases.load_model(source, "rxbf_model_release_1_1")


def test_frozen_model_stays_release_1_0(model):
    assert not hasattr(release_1_0, "null_fractions")
    assert hasattr(model, "null_fractions")


# Envelope formula

@pytest.mark.parametrize("fraction", range(256))
def test_separate_clear_matches_release_1_0_at_every_fraction(model, fraction):
    generator = random.Random(fraction)
    for _ in range(200):
        m_ref, m_a, m_b = (generator.randrange(0, 1 << 21) for _ in range(3))
        fraction_b = generator.randrange(256)
        register = (fraction_b << 8) | fraction
        assert model.null_subtract(m_ref, m_a, m_b, register) == \
            release_1_0.null_subtract(m_ref, m_a, m_b, fraction), (m_ref, m_a, m_b, hex(register))


@pytest.mark.parametrize("magnitudes, register, expected", [
    # the review's case: ENV_FRACTION 0x40 alone, then with separate and fraction_b 0x80
    ((1000, 1000, 1000), 0x00040, 500),
    ((1000, 1000, 1000), 0x18040, 250),
    # null B weighted 0 and null A 255, and the reverse
    ((100000, 3000, 200000), 0x100FF, 65535),
    ((1000, 100, 2000), 0x1FF00, 0),
    ((66000, 1000, 1000), 0x19070, 65000),
    ((40000, 20000, 30000), 0x130D0, 18125),
    ((40000, 20000, 30000), 0x0C020, 33750),
    # one floor of the sum, not a floor of each product
    ((10, 1, 1), 0x1FFFF, 9),
    ((10, 1, 1), 0x1FF01, 9),
    ((10, 1, 1), 0x17F80, 10),
])
def test_separate_hand_cases(model, magnitudes, register, expected):
    assert model.null_subtract(*magnitudes, register) == expected


def test_separate_clips_at_both_ends(model):
    assert model.null_subtract(0, 0, 255, 0x10100) == 0
    assert model.null_subtract(0, 0, 256, 0x10100) == 0
    assert model.null_subtract(1, 0, 512, 0x10100) == 0
    assert model.null_subtract(65536, 0, 256, 0x10100) == 65535
    assert model.null_subtract(65537, 0, 256, 0x10100) == 65535
    assert model.null_subtract(65536, 0, 512, 0x10100) == 65534


def test_fractions_of_the_register(model):
    assert model.null_fractions(0x080) == (0x80, 0x80)
    assert model.null_fractions(0x0A560) == (0x60, 0x60)
    assert model.null_fractions(0x1A560) == (0x60, 0xA5)
    assert model.null_fractions(0x10000) == (0, 0)


# Register

def test_env_fraction_register(model):
    dut = model.Slice()
    assert dut.read(model.REG_ENV_FRACTION) == 0x80

    # Bytes 0 to 2 hold the fields, byte 3 nothing
    steps = [(0xFFFFFFFF, 0b1000, 0x00080), (0xFFFFFFFF, 0b0100, 0x10080), (0x00005A00, 0b0010, 0x15A80),
             (0xFFFFFF3C, 0b0001, 0x15A3C), (0x00000000, 0b0100, 0x05A3C), (0xFFFEFFFF, 0b1111, 0x0FFFF)]
    for data, strobe, expected in steps:
        dut.write(model.REG_ENV_FRACTION, data, strobe)
        assert dut.read(model.REG_ENV_FRACTION) == expected, (hex(data), bin(strobe))

    dut.register_reset()
    assert dut.read(model.REG_ENV_FRACTION) == 0x80


# Frames

def level_frames(model, register, levels=(1000, 1000, 1000), depths=range(20)):
    # Zero weights and constant cascade words hold every history value, so each magnitude is its level
    dut = model.Slice()
    dut.write(model.REG_CTRL, model.CTRL_IMAGING_ENABLE | model.CTRL_ENVELOPE_ENABLE)
    for zone in range(1, model.ZONES):
        dut.write(model.REG_ZONE_START + 4 * zone, 16383)
    dut.write(model.REG_ENV_FRACTION, register)
    cycle = 0
    for j in range(40):
        dut.capture(cycle, [0] * model.CHANNELS, j == 0)
        cycle += 21
    words = [model.CascadeWord(1, line, *levels) for line in range(8)]
    envelope = []
    for depth in depths:
        frame = dut.start(cycle, depth, words)
        cycle += 21
        envelope += [word for word in frame.envelope if word.checked]
    return envelope


@pytest.mark.parametrize("register, expected", [(0x00040, 500), (0x18040, 250), (0x0FF40, 500), (0x1FF00, 4)])
def test_frames_take_the_whole_register(model, register, expected):
    envelope = level_frames(model, register)
    assert envelope
    assert {word.data for word in envelope} == {expected}


def test_register_reset_returns_release_1_0(model):
    dut = model.Slice()
    dut.write(model.REG_ENV_FRACTION, 0x1A060)
    dut.register_reset()
    assert dut.env_fraction == release_1_0.ENV_FRACTION_RESET


# Release 1.0 software

def test_release_1_0_workload_unchanged(source, tmp_path):
    # The workload's register program writes zero to every unnamed bit
    script = "import sys; sys.path.insert(0, sys.argv[1]); import gen_workload; gen_workload.generate(sys.argv[2])"
    subprocess.run([sys.executable, "-c", script, str(source / "model"), str(tmp_path)], check=True)
    names = sorted(path.name for path in WORKLOAD.glob("*.hex"))
    assert names == sorted(path.name for path in tmp_path.glob("*.hex"))
    for name in names:
        assert (tmp_path / name).read_text() == (WORKLOAD / name).read_text(), name
