# Shannon-RXBF receive beamformer slice

Shannon-RXBF is one slice of a 256-channel ultrasound receive beamformer. Eight
identical slices sit in a row on the chip. Each slice takes 32 channels of
12-bit samples at 50 MS/s, delays them with a two-level delay (an SRAM address
for whole samples and one of four interpolated phases), weights them with three
apodizations and sums them for eight receive lines at once. It adds the partial
sums arriving from its west neighbour and passes them east. The last slice also
forms the envelope and the null-subtracted output. The slice is the hardened
level `rxbf`, in ASAP7 at 1.06 GHz at the SS corner, with 16 sample banks, six
tables and one history register file.

![Routed slice](runs/img/slice.png)

## Release 1.0

This is **Release 1.0** of the slice: a base database for the engineering
samples and an ECO database for the production stepping. Every figure below
comes from the release run `release_1_0` (`runs/release_1_0.rst`), unless
its row names another run; the release run was made from
a clean clone of commit 3fb3540 with an empty build folder; both of
its sign-off runs gave **SIGNOFF PASS**.

| Target | Limit | Measured | Database |
|---|---|---|---|
| Setup at SS, 0.943 ns | slack >= 0 | +33.3 ps; +34.7 ps after the ECO (sign-off) | both |
| Hold, base | slack >= 0 with 5 ps uncertainty | +8.5 ps at FF (sign-off) | base |
| Hold, after the ECO | slack >= 0 with 10 ps uncertainty | +6.4 ps at FF (sign-off) | ECO |
| Max transition, data | 160 ps base, 110 ps after the ECO | 119.6 ps base; 102.0 ps after the ECO (sign-off) | both |
| Max transition, clock | 60 ps at every corner | 53.4 ps at SS, 46.4 ps at FF over every input on a clock net (final check), 54.8 ps and 46.4 ps after the ECO; 30.2 ps at the clock pins at TT (sign-off) | both |
| SRAM clock lead at SS | 30 to 40 ps at every SRAM clock pin | 32.1 to 38.9 ps; 32.5 to 39.2 ps after the ECO (final check) | both |
| Skew at port registers | 5% of the period from the mean | 16.6 ps (core_clk, SS; sign-off 16.7 ps), 18.2 ps after the ECO (final check), against 47.15 ps | both |
| Hold buffers | at most 10% of cell area | 2.87% in the base, 3.15% after the ECO (final check) | both |
| ECO cells added and instances touched | 2,500 and 3% | 627 added, 551 resized, 1 of them moved (0.67%) (ECO check) | ECO |
| SLVT share | at most 25% of cells | 6.59%, 6.77% after the ECO (final check) | both |
| Cascade in to out | at most 4 cycles | 4 (sign-off's bench, test=workload) | RTL |
| Cascade between abutted slices | 330 ps clock to `cas_out`, 375 ps `cas_in` to register | 224.6 ps and 263.9 ps at SS, joins +463.8 ps setup and +52.2 ps hold at FF; after the ECO 224.5 ps and 263.1 ps, +462.8 ps and +67.8 ps (abutment check) | both |
| Partial sums per frame | at least 24 | 24 | RTL |
| Frame spacing | at most 21 cycles | 21 | RTL |
| Read cycles per frame | at most 16 | 16 | RTL |
| Outline | 4.5:1, utilisation 46% | core 549.07 x 122.04 um, die 551.23 x 124.20 um (68,463 um2), 45.8%, 45.9% after the ECO | both |
| Routing layers | M1 to M7 | M2 to M7 signal routing, M7 supply pins | both |
| Static IR drop | 3% per rail | 0.72% in sign-off (estimate: SRAM power from the specification) | base |
| Cells | about 48,000 | 53,192 after synthesis (16 lanes); 36,208 at 8 lanes (`make lanes8-check`, in CI, not in the release run) | RTL |

The release run was `make signoff SIGNOFF_FLAGS=--release`. It rebuilt both
databases and their hand-off views from the committed files, ran both whole
sign-off runs as release runs, and the project's own checks.
`signoff run signoff/rxbf.toml --release` gave **SIGNOFF PASS** (30
checks passed) and `signoff run signoff/rxbf_eco.toml --release` gave
**SIGNOFF PASS** (31 checks passed); every own check passed, and
`signoff/pending` is empty. The base closes on the base rules; the ECO
database closes on the stepping's rules (10 ps hold uncertainty, 110 ps data
transition) with macros, pins, power grid and clock tree unchanged. The
layouts of the release run are the same, byte for byte, as those of runs
`route_06` (base) and `eco_02` (ECO), whose records tell how they were
reached. `doc/integration.rst` tells chip integration how to use both.

Figures through the SRAMs rest on their typical-only views and are
estimates: SRAM timing, power and the static drop. The timing models of
both databases say so in their notes.

What is closed:

- Sign-off of both databases: SIGNOFF PASS with the release bars in the
  release run, with the locked limits, setup, hold, clocks, electrical
  rules, crossings, equivalence, DRC, LVS, routing, power grid, IR drop, the
  frozen parts of the ECO, the recorded figures and the rebuilt hand-off
  views.
- The function: the nine testbench runs pass on the RTL, with 100% line and
  branch coverage and 28 of 30 mutants caught by sign-off (20 of 20 in
  control logic), and 18 of 18 gate-level runs pass. Of the two survivors,
  the envelope's clock-gate enable is caught by `make gate-check`, which
  watches the gated clock, and the other is proved equivalent by
  `make frame-reading-proof` (`runs/mutants_01.rst`). The slice also builds
  at `LANES = 8`, and the model's 8-lane workload passes on that RTL and
  netlist. Any other lane count stops elaboration with an error.
- The own checks on both databases, in the release run: `make final-check`
  and `make final-check-eco` (utilisation, SLVT share, clock transition at
  every corner, skew and insertion delay at the port registers, hold buffer
  area and the SRAM clock lead of every pin), the four-state reset check,
  scan shift through all 16 chains, two-slice cascade timing,
  `make eco-check` and the equivalence proof of the ECO netlist. Sign-off
  judges clock transition at the clock pins at TT only, so the final check
  holds every input on a clock net, the tree's own buffers included, to 60 ps
  at SS and FF.
- The hand-off views of both databases (`make handoff`, `make handoff-eco`):
  GDS, DEF, abstract LEF, netlist, SPEF, the constraints of both modes,
  Liberty models at SS and FF, and the slice pin order. The abstract and pin
  order of the release are committed under `handoff/`, and sign-off found
  them equal to the rebuilt ones.
- RTL freeze, with the outline fixed from the measured cell area.

What is open: no target of the specification, and `signoff/pending` is
empty. What the release leaves to be known:

- The ECO, the whole sign-off runs and the hand-off views are not in CI,
  since they need the routed base: the release run and `make signoff` run
  them.
- Figures through the SRAMs (their timing arcs in the models, power and the
  static drop) rest on typical-only views and the specification's macro
  powers, and are estimates.
- The hold exception on the tables' write data, in both modes, rests on a
  testbench assertion rather than a proof: the staging register stands still
  around every table write, and `make stage-hold-check` asserts that in every
  testbench run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | self-checking testbench, written from the specification |
| `model/` | bit-exact reference model in Python and the workload generator |
| `tests/` | model tests, the reset and scan checks, and test inputs (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes, and in `constraints/eco/` the ECO's |
| `flow/` | layout settings and hook scripts for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `handoff/` | the release's abstract and slice pin order of each database (generated by `make handoff-commit`) |
| `doc/` | plan, interface specification and design review |
| `runs/` | table of runs and their records |

## Building and testing

You need the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Verilator, Python 3 with numpy and pytest, and the tools listed in
`tools/README.rst`.

The test command, which CI runs, is:

    make ci

It runs the model tests, the testbench with coverage and mutants through
sign-off, the stage-hold check of the table write data, the envelope
clock-gate check, the frame-reading proof, the 8-lane check, synthesis and
placement with their checks, the equivalence proof of the placed netlist
against the RTL, the four-state reset check, the scan shift check through all
16 chains, each check's failure test (the final check's included), and the
early sign-off run on the placed design. Its 20 steps run in two lanes side
by side on 15 threads and take about 10 minutes.
`make abutment-check` times two abutted slices of a routed build, and
`make sram-hold-report` counts the hold buffers at each SRAM input group.
`make eco` builds the ECO database from the routed base, `make eco-check` and
`make test-eco-check-fails` check it, `make eco-equiv` proves it equivalent to
the RTL, `make signoff-eco` runs its sign-off, and `make handoff` and
`make handoff-eco` write the hand-off views of the base and of the ECO
(`make handoff-commit` copies the abstract and pin order of both over the
committed ones in `handoff/`).

`make synth`, `make place`, `make cts`, `make route` and `make final` build the
stages one by one under `build/` (a stage is redone only when the content of
its inputs changes). `make signoff` is the one command that rebuilds every
result from the committed files: the base layout and its hand-off views, its
whole sign-off run, the reset, scan and cascade checks, the ECO and its
hand-off views, its whole sign-off run, its check and equivalence proof, and
the final check of both databases. It took 59 minutes in the release run on
15 cores. `make signoff SIGNOFF_FLAGS=--release` makes both whole runs
release runs, as the release run did.

## Documents

- `doc/plan.rst`: the specification of the slice with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/integration.rst`: what chip integration needs: the views of both databases and how they differ, abutment and the pin order, cascade budgets and skew between slices, supply pins and static drop, clocks, resets, per-slice settings and scan.
- `runs/release_1_0.rst`: the release run.
- `runs/runs.rst`: the runs and what each decided.
