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

## Status

The RTL is **frozen** (see `runs/runs.rst`). The routed slice of run `route_06`
is the base database, for the engineering samples: `signoff run
signoff/rxbf.toml` gave **SIGNOFF PASS** (28 checks passed, none failed) in
both modes, `func` and `shift`, and the project's own checks pass on it,
`make final-check` among them. The production-stepping ECO on that base, run
`eco_02`, is the database of the production stepping: `make eco` repairs
transitions and hold under the stepping's rules (10 ps hold uncertainty,
110 ps data transition) with every unchanged cell held in place, and `signoff run
signoff/rxbf_eco.toml` gave **SIGNOFF PASS** (29 checks). Both runs were
made with `--record`, and `signoff/pending` is empty.

The layout figures come from run `route_06` and the ECO figures from run
`eco_02`. The base was built from the RTL, constraints and flow of commit
0bac7ee, and the ECO by the scripts of commit f895d75, whose only change to
the layout scripts is the ECO's transition margin. The sign-off runs used the
files of commit 0bac7ee, and the testbench figures come from their bench
check. The current commit rebuilds both databases with `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.943 ns | slack >= 0 | +33.3 ps (sign-off) | route_06 |
| Hold, base | slack >= 0 with 5 ps uncertainty | +8.5 ps at FF (sign-off) | route_06 |
| Hold, after the ECO | slack >= 0 with 10 ps uncertainty | +6.4 ps at FF (sign-off of the ECO) | eco_02 |
| Max transition, data | 160 ps base, 110 ps after the ECO | 119.6 ps base; 102.0 ps after the ECO | route_06, eco_02 |
| Max transition, clock | 60 ps at every corner | 53.4 ps at SS, 46.4 ps at FF over every input on a clock net (final check); 30.2 ps at TT in sign-off | route_06 |
| SRAM clock lead at SS | 30 to 40 ps at every SRAM clock pin | 32.1 to 38.9 ps; 32.5 to 39.2 ps after the ECO | route_06, eco_02 |
| Skew at port registers | 5% of the period from the mean | 16.6 ps (core_clk, SS) against 47.15 ps | route_06 |
| Hold buffers | at most 10% of cell area | 2.87% in the base, 3.15% after the ECO | route_06, eco_02 |
| ECO cells added and instances touched | 2,500 and 3% | 627 added, 551 resized, 1 of them moved (0.67%) | eco_02 |
| SLVT share | at most 25% of cells | 6.59% (final check) | route_06 |
| Cascade in to out | at most 4 cycles | 4 | testbench, test=workload |
| Cascade between abutted slices | 330 ps clock to `cas_out`, 375 ps `cas_in` to register | 224.6 ps and 263.9 ps at SS; joins +463.8 ps setup, +52.2 ps hold at FF | route_06 |
| Partial sums per frame | at least 24 | 24 | testbench, test=workload |
| Frame spacing | at most 21 cycles | 21 | testbench, test=workload |
| Read cycles per frame | at most 16 | 16 | testbench, test=workload |
| Outline | 4.5:1, utilisation 46% | core 549.07 x 122.04 um, die 551.23 x 124.20 um (68,463 um2), 45.8% | route_06 |
| Routing layers | M1 to M7 | M2 to M7 signal routing, M7 supply pins | route_06 |
| Static IR drop | 3% per rail | 0.72% in sign-off (estimate: SRAM power from the specification) | route_06 |
| Cells | about 48,000 | 53,192 after synthesis (16 lanes); 36,208 at 8 lanes | route_06, make lanes8-check |

What is closed:

- The function: the nine testbench runs pass on the RTL, with 100% line and
  branch coverage and 28 of 30 mutants caught by sign-off (20 of 20 in
  control logic), and 18 of 18 gate-level runs pass. Of the two survivors,
  the envelope's clock-gate enable is caught by `make gate-check`, which
  watches the gated clock, and the other is proved equivalent by
  `make frame-reading-proof` (`runs/mutants_01.rst`). The slice also builds
  at `LANES = 8`, and the model's 8-lane workload passes on that RTL and
  netlist. Any other lane count stops elaboration with an error.
- Equivalence of the placed netlist with the RTL, in CI.
- The whole sign-off runs on `route_06` and `eco_02`: SIGNOFF PASS, with
  setup, hold, clocks, electrical rules, crossings, equivalence, DRC, LVS,
  routing, power grid and IR drop.
- The own checks on both databases: `make final-check` and
  `make final-check-eco` (utilisation, SLVT share, clock transition at every
  corner, skew and insertion delay at the port registers, hold buffer area
  and the SRAM clock lead of every pin), four-state reset check, scan shift
  through all 16 chains, two-slice cascade timing, `make eco-check` and the
  equivalence proof of the ECO netlist. Sign-off judges clock transition at
  the clock pins at TT only, so the final check holds every input on a clock
  net, the tree's own buffers included, to 60 ps at SS and FF.
- The SRAM clock lead: every pin inside 30 to 40 ps, by a trim of the SRAM
  branch's buffers on the routed layout (`runs/route_06.rst`).
- RTL freeze, with the outline fixed from the measured cell area.
- The hand-off views: `make handoff` and `make handoff-eco` write GDS, DEF,
  abstract LEF, netlist, SPEF, the pin order, the constraints of both modes
  and Liberty models at SS and FF for the base and the ECO database.

What is open:

- The ECO, the whole sign-off runs and the hand-off views are not in CI,
  since they need the routed base. `make signoff` runs them.
- The pin order and abstract of the slice are written by `make handoff` but
  not committed, so sign-off does not yet compare them with a rebuild.

The hold exception on the tables' write data, in both modes, rests on a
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
`make handoff-eco` write the hand-off views of the base and of the ECO.

`make synth`, `make place`, `make cts`, `make route` and `make final` build the
stages one by one under `build/` (a stage is redone only when the content of
its inputs changes). `make signoff` is the one command that rebuilds every
result from the committed files: the base layout, its whole sign-off run, the
reset, scan and cascade checks, the ECO with its whole sign-off run and its
check, and the final check of both databases.

## Documents

- `doc/plan.rst`: the specification of the slice with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/integration.rst`: what chip integration needs: views, placement of the slices, clocks, resets, per-slice settings and scan.
- `runs/runs.rst`: the runs and what each decided.
