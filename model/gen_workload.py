#!/usr/bin/env python3
# Workload vectors for the slice testbench

import argparse
import math
import random
import sys
from pathlib import Path

import rxbf_model as rxbf

SEED = 20240611
SAMPLES = 160
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "workload"

# Probe and scene
SAMPLE_RATE = 50e6
SOUND_SPEED = 1540.0
PITCH = 0.15e-3
BURST_FREQUENCY = 6e6
BURST_WIDTH = 4.0
NOISE = 6.0
SPECKLE = 60
SCATTERERS = [(2, 9, 900), (5, 23, 1400), (0, 36, 650), (6, 47, 1100), (3, 58, 1500), (7, 71, 500)]
DEPTH_PER_STEP = SOUND_SPEED / (2 * SAMPLE_RATE)
QUARTERS_PER_METRE = 4 * SAMPLE_RATE / SOUND_SPEED

# The eight lines start between this slice and its west neighbour and fan out in steps of 2.5
# degrees. Slices further west are apodized off, so the neighbour runs as the first slice.
SLICE_FIRST_ELEMENT = 0
WEST_FIRST_ELEMENT = -32
LINE_ANGLE_STEP = math.radians(2.5)

# Zones 0 to 3 cover the frames, and the later starts lie beyond the run
ZONE_STARTS = [0, 21, 42, 62, 90, 120, 160, 210, 270, 340, 420, 520, 640, 780, 940, 1120]
FOCAL_DEPTHS = [6e-3, 9e-3, 12.5e-3, 17e-3]
F_NUMBER = 0.6

# Null apodizations: an odd step about the line origin on a small offset
NULL_STEP = 90
NULL_OFFSET = 20
REFERENCE_PEAK = 40

# Envelope settings; HILBERT holds Hamming-windowed odd taps (79, 19, 6, 1) instead of the reset set
ENV_SHIFT = 7
ENV_FRACTION = 0x30
HILBERT = 0x0106134F


def element_position(index):
    return (index + 0.5) * PITCH


def line_angle(line):
    return (line - 3.5) * LINE_ANGLE_STEP


def path_delay(x, angle, focus):
    return math.sqrt(focus * focus + x * x - 2 * x * focus * math.sin(angle)) - focus


def path_slope(x, angle, focus):
    radius = math.sqrt(focus * focus + x * x - 2 * x * focus * math.sin(angle))
    return (focus - x * math.sin(angle)) / radius - 1


def row_offset():
    # Raise every start delay by one offset so the lowest of either slice stays positive
    lowest = 0.0
    for origin in (SLICE_FIRST_ELEMENT, WEST_FIRST_ELEMENT):
        for channel in range(rxbf.CHANNELS):
            x = element_position(origin + channel)
            for line in range(8):
                for focus in FOCAL_DEPTHS:
                    lowest = min(lowest, path_delay(x, line_angle(line), focus))
    return math.ceil(-lowest * QUARTERS_PER_METRE) + 2


def tukey(u):
    if abs(u) >= 1:
        return 0.0
    if abs(u) <= 0.6:
        return 1.0
    return 0.5 * (1 + math.cos(math.pi * (abs(u) - 0.6) / 0.4))


def focal_law(first_element, offset):
    # Keep start delay and slope unrounded, in quarter samples, for the echoes
    law = {}
    for zone, focus in enumerate(FOCAL_DEPTHS):
        aperture = focus / (2 * F_NUMBER)
        for line in range(8):
            angle = line_angle(line)
            for channel in range(rxbf.CHANNELS):
                x = element_position(first_element + channel)
                start = offset + path_delay(x, angle, focus) * QUARTERS_PER_METRE
                slope = path_slope(x, angle, focus) * DEPTH_PER_STEP * QUARTERS_PER_METRE

                taper = tukey(x / aperture)
                side = 1 if x > 0 else -1
                null_a = round(taper * (NULL_OFFSET + side * NULL_STEP))
                null_b = round(taper * (NULL_OFFSET - side * NULL_STEP))
                # Give the reference its own Hann taper from zone 2 on
                if zone < 2:
                    reference = null_a + null_b
                else:
                    hann = 0.5 * (1 + math.cos(math.pi * min(abs(x / aperture), 1.0)))
                    reference = round(REFERENCE_PEAK * hann)
                law[line, zone, channel] = (start, slope, null_a, null_b, reference)
    return law


def build_tables(law, lanes=rxbf.LANES):
    # A slice of fewer lanes beamforms the scene's first lanes / 2 lines
    tables = rxbf.TableImage()
    groups = rxbf.CHANNELS // lanes
    for (line, zone, channel), (start, slope, null_a, null_b, reference) in law.items():
        if line >= lanes // 2:
            continue
        group, lane = channel % groups, channel // groups
        entry = rxbf.table_entry(line, group, zone, groups)
        tables.set_lane(entry, lane, round(start), round(slope * 4096), null_a, null_b, reference)
    return tables


def used_entries(lanes=rxbf.LANES):
    groups = rxbf.CHANNELS // lanes
    return [rxbf.table_entry(line, group, zone, groups)
            for zone in range(len(FOCAL_DEPTHS))
            for line in range(lanes // 2)
            for group in range(groups)]


def register_writes(tables, first_slice, envelope, lanes=rxbf.LANES):
    writes = [(rxbf.REG_ZONE_START + 4 * zone, start) for zone, start in enumerate(ZONE_STARTS)]
    for entry in used_entries(lanes):
        writes += tables.register_writes(entry)
    writes.append((rxbf.REG_ENV_SHIFT, ENV_SHIFT))
    writes.append((rxbf.REG_ENV_FRACTION, ENV_FRACTION))
    writes.append((rxbf.REG_HILBERT, HILBERT))
    ctrl = rxbf.CTRL_IMAGING_ENABLE
    if first_slice:
        ctrl |= rxbf.CTRL_FIRST_SLICE
    if envelope:
        ctrl |= rxbf.CTRL_ENVELOPE_ENABLE
    writes.append((rxbf.REG_CTRL, ctrl))
    return writes


def speckle(random_source):
    # Draw with random() alone, whose sequence Python keeps fixed for a seed
    scatterers = []
    for _ in range(SPECKLE):
        line = int(8 * random_source.random())
        depth = int(90 * random_source.random())
        amplitude = 80 + 220 * random_source.random()
        scatterers.append((line, depth, amplitude))
    return scatterers


def echoes(law, scatterers, random_source):
    # Each scatterer lies on its line's focal law, so its echo lines up after the delays
    data = [[0.0] * rxbf.CHANNELS for _ in range(SAMPLES)]
    for line, depth, amplitude in scatterers:
        zone, step = rxbf.zone_and_step(depth, ZONE_STARTS)
        for channel in range(rxbf.CHANNELS):
            start, slope = law[line, zone, channel][:2]
            arrival = depth + (start + slope * step) / 4
            for t in range(SAMPLES):
                offset = t - arrival
                envelope = math.exp(-0.5 * (offset / BURST_WIDTH) ** 2)
                data[t][channel] += amplitude * envelope * math.cos(
                    2 * math.pi * BURST_FREQUENCY / SAMPLE_RATE * offset)

    # Add Gaussian noise and clip to 12 bits
    samples = []
    for row in data:
        quantized = []
        for value in row:
            radius = math.sqrt(-2 * math.log(1 - random_source.random()))
            noise = NOISE * radius * math.cos(2 * math.pi * random_source.random())
            quantized.append(max(-2048, min(2047, round(value + noise))))
        samples.append(quantized)
    return samples


def sample_cycles():
    cycles = [0]
    for j in range(1, SAMPLES):
        cycles.append(cycles[-1] + (22 if (j - 1) % 5 == 4 else 21))
    return cycles


def depth_lag(tables, lanes=rxbf.LANES):
    # Lag the frame depth behind the newest sample so every read of both slices is in window
    largest = 0
    for entry in used_entries(lanes):
        zone = entry % rxbf.ZONES
        steps = range(0, ZONE_STARTS[zone + 1] - ZONE_STARTS[zone])
        for lane in range(lanes):
            start, slope = tables.delay(entry, lane)
            for step in (steps[0], steps[-1]):
                largest = max(largest, rxbf.lane_delay(start, slope, step)[1])
    return largest + 3


def generate(folder=OUTPUT, lanes=rxbf.LANES):
    random_source = random.Random(SEED)
    offset = row_offset()
    slice_law = focal_law(SLICE_FIRST_ELEMENT, offset)
    west_law = focal_law(WEST_FIRST_ELEMENT, offset)
    slice_tables = build_tables(slice_law, lanes)
    west_tables = build_tables(west_law, lanes)
    scatterers = SCATTERERS + speckle(random_source)
    slice_samples = echoes(slice_law, scatterers, random_source)
    west_samples = echoes(west_law, scatterers, random_source)

    # Load both slices through their registers
    slice_writes = register_writes(slice_tables, first_slice=False, envelope=True, lanes=lanes)
    dut = rxbf.Slice(lanes)
    west = rxbf.Slice(lanes)
    rxbf.load(dut, slice_writes)
    rxbf.load(west, register_writes(west_tables, first_slice=True, envelope=False, lanes=lanes))

    lag = max(depth_lag(slice_tables, lanes), depth_lag(west_tables, lanes))
    cycles = sample_cycles()
    frames, cascade_in, cascade_out, envelope = [], [], [], []
    for j in range(SAMPLES):
        depth = j - lag
        start = depth >= 0

        # Run the west slice's frame 4 cycles ahead, before sample j arrives
        west_frame = west.start(cycles[j] - 1, depth) if start else None
        dut.capture(cycles[j], slice_samples[j], j == 0)
        west.capture(cycles[j], west_samples[j], j == 0)
        frames.append((start, max(depth, 0)))
        if not start:
            continue

        frame = dut.start(cycles[j] + 3, depth, west_frame.cascade)
        if frame is None or not frame.exact or not west_frame.exact:
            raise RuntimeError(f"frame at sample {j} dropped or out of window")
        cascade_in.append(west_frame.cascade)
        cascade_out.append(frame.cascade)
        envelope += frame.envelope

    if dut.status or west.status:
        raise RuntimeError(f"status set: {dut.status:#x} {west.status:#x}")

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    def write(name, lines):
        (folder / name).write_text("".join(line + "\n" for line in lines))
        print(f"wrote {name}: {len(lines)} lines")

    write("counts.hex", [f"{n:08x}" for n in
                         (len(slice_writes), SAMPLES, len(cascade_out), len(envelope))])
    write("regs.hex", [f"{address:04x}{data:08x}" for address, data in slice_writes])

    sample_lines = []
    for j, row in enumerate(slice_samples):
        value = int(j == 0) << 384
        for channel, sample in enumerate(row):
            value |= (sample & 0xFFF) << (12 * channel)
        sample_lines.append(f"{value:097x}")
    write("samples.hex", sample_lines)

    write("frames.hex", [f"{(start << 15) | depth:04x}" for start, depth in frames])
    write("cascade.hex", [f"{word.ref:08x}{word.null_a:08x}{word.null_b:08x}"
                          for words in cascade_in for word in words])
    write("expected_cascade.hex", [f"{word.line:01x}{word.ref:08x}{word.null_a:08x}{word.null_b:08x}"
                                   for words in cascade_out for word in words])
    write("expected_envelope.hex", [f"{(int(not word.checked) << 19) | (word.line << 16) | word.data:05x}"
                                    for word in envelope])

    checked = sum(word.checked for word in envelope)
    print(f"samples {SAMPLES}, frames {len(cascade_out)}, depth lag {lag}, "
          f"envelope words {len(envelope)} ({checked} checked), register writes {len(slice_writes)}")
    return folder


def main():
    parser = argparse.ArgumentParser(description="Write the workload vectors of the slice testbench.")
    parser.add_argument("--output", type=Path, default=OUTPUT, help="folder for the .hex files")
    parser.add_argument("--lanes", type=int, choices=(8, 16), default=rxbf.LANES,
                        help="lanes of both slices, which beamform lanes / 2 lines")
    arguments = parser.parse_args()
    generate(arguments.output, arguments.lanes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
