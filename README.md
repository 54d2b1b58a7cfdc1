# Shannon-RXBF receive beamformer slice

Shannon-RXBF is one slice of a 256-channel ultrasound receive beamformer. Eight
identical slices sit in a row on the chip. Each slice takes 32 channels of
12-bit samples at 50 MS/s, delays them with a two-level delay (an SRAM address
for whole samples and one of four interpolated phases), weights them with three
apodizations and sums them for eight receive lines at once. It adds the partial
sums arriving from its west neighbour and passes them east; the last slice also
forms the envelope. The slice is the hardened level `rxbf`, in ASAP7 at
1.06 GHz at the SS corner, with 16 sample banks, six tables and one history
register file. This repository holds its RTL, testbench, constraints, layout
flow, sign-off configuration, documents and run records, and rebuilds four
databases of it.

![Routed base slice on its 4.5:1 die](runs/img/repair_01.png)

## Targets and measured figures

Every figure comes from the release run `release_1_5` (`runs/release_1_5.rst`):
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of commit 27a6a14 with an
empty build folder, 86 minutes on 15 cores. All four whole sign-off runs gave
**SIGNOFF PASS** with the release bars, and every own check of the four
databases passed. The layouts are those of `runs/repair_01.rst`, byte for
byte.

| Target | Limit | Base | ECO 1 | Grade | 3:1 |
|---|---|---|---|---|---|
| Setup at SS, 28 ps uncertainty (sign-off) | slack >= 0 at 0.943 ns (grade 0.892) | +29.4 ps | +29.5 ps | +31.1 ps | +21.4 ps |
| Hold at FF (sign-off) | slack >= 0, 5 ps uncertainty (base), 10 ps (others) | +3.5 ps | +6.5 ps | +8.5 ps | +8.9 ps |
| Data transition (sign-off) | 160 ps (base), 110 ps (others) | 135.6 ps | 101.1 ps | 91.7 ps | 92.2 ps |
| Clock transition, SS / FF (final check) | 60 ps | 53.8 / 48.2 ps | 54.4 / 48.8 ps | 52.6 / 46.2 ps | 48.6 / 35.9 ps |
| SRAM clock lead at SS (final check) | 30 to 40 ps | 32.6 to 38.4 ps | 32.7 to 38.4 ps | 33.5 to 38.5 ps | 31.1 to 39.4 ps |
| Skew at port registers, core_clk, SS (final check) | 5% of the period | 17.3 ps | 17.0 ps | 17.0 ps | 17.1 ps |
| Hold buffers, SLVT (final check) | 10% of cell area, 25% of cells | 2.89%, 8.58% | 3.20%, 8.71% | 3.83%, 8.61% | 3.83%, 6.05% |
| Outline, utilisation (sign-off, final check) | 4.5:1 (3:1 for `rxbf_tall`), 46% | 4.500:1, 46.21% | 4.500:1, 46.29% | 4.500:1, 48.40% | 2.976:1, 47.92% |
| Spare cells, reach to a buffer / flop (final check) | 600; 50 / 100 um | -- | -- | 600; 45.1 / 94.6 um | 546; 45.4 / 91.3 um |
| Scan chains (scan check) | mean plus one flop at most | 720 to 721 | 720 to 721 | 734 to 735 | 720 to 721 |
| Cascade between abutted slices, SS (abutment check) | 330 ps clock to `cas_out`, 375 ps `cas_in` to register | 217.8, 264.8 ps | 217.7, 264.5 ps | 217.5, 295.5 ps | 247.1, 268.8 ps |
| Static IR drop (sign-off, estimate) | 3% per rail | 0.62% | 0.62% | 0.66% | 0.76% |
| Throughput (sign-off's bench) | 24 sums a frame, 21 cycles a frame, 16 read cycles, 4 cycles cascade | met | met | met | met |
| Table read or commit while starts come every 21 cycles (bench) | answered (specification: within 24 core cycles) | 24 / 18 cycles | 24 / 18 | 24 / 18 | 24 / 18 |
| Hold in the shift mode, `scan_en` timed, at FF (sign-off) | slack >= 0 | +10.1 ps | +6.5 ps | +8.5 ps | +8.9 ps |
| Function (sign-off's `equiv` and own proof) | equivalent to its RTL | yes | yes | yes | yes |
| Cells after synthesis (sign-off) | about 48,000 | 54,038 | 54,038 | 56,661 | 55,397 |
| Power at the workload (sign-off, estimate) | reported | 138.7 mW | 138.7 mW | 147.7 mW | 138.9 mW |

Figures through the SRAMs (their timing arcs, power and the static drop)
rest on typical-only views and the specification's macro powers, and are
estimates.

## Databases

All four carry release 1.5's function: release 1.2's register map and fields
(`fraction_b` and `separate` in ENV_FRACTION, the STATUS clip bits) with the
repairs of release 1.5 (`doc/plan.rst`, Release 1.5).

| Database | Product | Outline | Made by | Signed off |
|---|---|---|---|---|
| base (`rxbf`) | engineering samples, base rules | 554.04 x 123.12 um, 4.500:1 | the flow, synthesis to GDS (`make final`) | yes, SIGNOFF PASS |
| ECO 1 (`rxbf_eco`) | production stepping, production rules | as the base | hold-and-transition ECO on the routed base (`make eco`) | yes, SIGNOFF PASS |
| speed grade (`rxbf_fast`) | 1.12 GHz grade, production rules, 600 spare cells | as the base | the flow at 0.892 ns, repair and spares on the routed database (`make fast`) | yes, SIGNOFF PASS |
| 3:1 outline (`rxbf_tall`) | 3.6 mm row of eight, production rules, 546 spare cells | 450.00 x 151.20 um, 2.976:1 | the flow with its own outline, macro and pin scripts, repair and spares on the routed database (`make tall`) | yes, SIGNOFF PASS |

Release 1.4's six databases, among them ECO 2 and ECO 3, which carried
releases 1.1 and 1.2 onto the production stepping as a functional and a
metal-only ECO, are built at commit 22b9b87 (`make signoff` there). Their
scripts, patches and sign-off configurations stay in the tree
(`flow/eco2.tcl`, `flow/eco3.tcl`, `scripts/eco2_patch.py`,
`scripts/eco3_patch.py`, `eco/*.patch`, `eco/release_1_2/`,
`signoff/rxbf_eco2.toml`, `signoff/rxbf_eco3.toml`) outside the build and CI.
`doc/integration.rst` tells chip integration how the four differ and how to
place them; `doc/interface.rst` gives the ports and registers.

## What is closed

- Base, ECO 1, the speed grade and the 3:1 outline: SIGNOFF PASS with the
  release bars in `release_1_5`, and every own check of each.
- Release 1.5's repairs, each with a check of the project's own testbench
  that failed on release 1.2's RTL (`doc/design_review.rst`, F1 to F7 and the
  review of the repairs, P1 to P8): table reads and commits answered while
  starts come every 21 cycles (a commit writes the delay tables and, five
  cycles later, the apodization tables, so no frame sees part of an entry);
  a CTRL write at the edge that ends frame cycle 0 taken whole; at
  `LANES = 8` each envelope result under its own line and settings; no
  action without an AXI handshake; no STATUS, DROPS or table access accepted
  once the core reset has reached the core registers. The figures of a frame
  (24 sums, 16 read cycles, one frame every 21 cycles, four cycles from
  `cas_in` to `cas_out`) are unchanged.
- The base die is sized at 4.5:1 (554.04 x 123.12 um) inside the area band,
  and the floorplan check holds every layout's die to its aspect within 1%
  (`make test-floorplan-check` fails the old 4.438:1 die).
- `scan_en` is timed from its port in the shift mode at both corners against
  the scan clock, with its budget (0 to 4 ns) in `doc/integration.rst`.
- The interface specification states the waits of table accesses, the reset
  counts of both domains and the rules at `LANES = 8`, and closes the gaps
  around table loads, resets, the cascade and the STATUS and DROPS reads.

## What is open

- `make frame-reading-proof` fails, and stands in `signoff/pending`:
  sign-off's surviving mutant 107 of the table controller (the commit hold's
  own term stuck at 1) is neither killed by the testbench nor proved
  equivalent, since the checker finds a difference that it gives no trace for
  (`runs/repair_01.rst`). The mutants check passes its bar; the other
  survivor is answered by `make gate-check`. The proof is out of CI and
  sign-off until it passes.
- The testbench's commits meet each frame period at three offsets, and their
  longest wait was 18 core cycles against the specification's 24; table reads
  meet every offset and reach 24.
- ECO 2 and ECO 3 are built only at commit 22b9b87, where ECO 3's whole
  sign-off fails on the tool item `frozen`'s `layer/M1` (`runs/release_1_4.rst`).
- The 3:1 outline's and the grade's design copies describe the base's flow
  configuration and SDC; sign-off notes it, and each layout is built with its
  own constraints.
- `make handoff-fast` builds the base's final stage first when run alone, and
  two make targets that share the 3:1 outline's chain must not run at once.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Verilator, Python 3 with numpy and pytest, and the tools listed in
`tools/README.rst` (synthesis, layout, simulation and equivalence, with the
step each runs).

The test command, which CI runs, is:

    make ci

It runs the model tests, the testbench with coverage and mutants through
sign-off, synthesis and placement of the base, the speed grade and the 3:1
outline with their floorplan and scan checks, the equivalence proofs of their
placed netlists, the four-state reset and scan shift checks, the stage-hold,
clock-gate and copy-point checks, the 8-lane check, each check's failure test
(the frame-reading proof's among them), and the early sign-off runs of the
three placements. Its 31 steps run in two lanes side by side on 15 threads and
took 875 s in a trial from a fresh clone of commit 0aa7fed with an empty
HOME.

`make signoff` is the one command that rebuilds every result from the
committed files: the four databases and their hand-off views, their whole
sign-off runs and every own check of each. It runs every step even after one
fails and names the failed steps at the end; `make signoff
SIGNOFF_FLAGS=--release` makes the whole runs release runs. Each database
also has its own targets:

| Database | Build | Sign-off and own checks | Hand-off views |
|---|---|---|---|
| base | `make synth place cts route final` | `signoff run signoff/rxbf.toml`, `make xcheck scan-check abutment-check final-check` | `make handoff` |
| ECO 1 | `make eco` | `make signoff-eco` | `make handoff-eco` |
| speed grade | `make fast` | `make signoff-fast` | `make handoff-fast` |
| 3:1 outline | `make tall` (`make tall-judge` reports an arrangement at placement) | `make signoff-tall` | `make handoff-tall` |

A stage is redone only when the content of its inputs changes. The flow runs
on 8 threads (`THREADS`), and a layout repeats exactly at a fixed thread
count.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/`, `tb/`, `model/` | SystemVerilog of the slice, behavioural SRAM models, the self-checking testbench and the bit-exact Python model |
| `eco/` | the grade's patch (`eco/release_1_3`), applied to a copy of the RTL, and the patches of releases 1.1 and 1.2, which the RTL now carries and which the model tests take off the model again |
| `constraints/` | SDC of the `func` and `shift` modes, one folder per rule set (`eco/` production stepping, `fast/` speed grade, `tall/` 3:1 outline) |
| `flow/` | layout settings and scripts for OpenROAD-flow-scripts |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `handoff/` | the committed abstracts and pin orders (`base`, `eco`, `tall`) |
| `doc/` | `plan.rst` (specification, floorplans and release plans), `interface.rst`, `integration.rst`, `design_review.rst` |
| `runs/` | `runs.rst`, the table of runs, with each run's record and the release runs `release_1_0` to `release_1_5`, which keep each release's history |
