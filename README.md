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

The slice is **not signed off**. The whole sign-off run on the routed layout
of `route_02` gave SIGNOFF PASS, but the project's own targets are not all met:
the outline is still the planned one, so utilisation is over its target, and
the open items stand in `signoff/pending`. The current commit builds
`route_03`, which adds tighter cascade constraints and has not been through
sign-off yet. The ECO and the hand-off views are not done yet.

The layout figures come from run `route_02` (RTL of commit 5b4887d, flow of
commit ca9d30b with the tree options of the following commit) and its sign-off
runs, the cascade figures from `route_03` (commit aa4a192, which holds the
cascade ports to the neighbour's budgets and is the layout that the current
commit builds), and the testbench figures from the sign-off bench check on the
current commit. Sign-off has not yet run on `route_03`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.943 ns | slack >= 0 | +48.3 ps (sign-off) | route_02 |
| Hold, base | slack >= 0 with 5 ps uncertainty | +8.2 ps at FF (sign-off) | route_02 |
| Hold, after the ECO | 10 ps uncertainty | -0.2 ps before the ECO, +5.0 ps after a trial repair | route_02 |
| Max transition, data | 160 ps base, 110 ps after the ECO | 133 ps worst; 21 nets over 110 ps before the ECO | route_02 |
| Max transition, clock | 60 ps | 47 ps worst clock pin (29 ps at TT) | route_02 |
| Hold buffers after the ECO | at most 10% of cell area | 5.08% now, 5.00% predicted | route_02 |
| ECO cells added and instances touched | 2,500 and 3% | 55 and 0.23% predicted | route_02 |
| SLVT share | at most 25% of cells | 5.5% after placement | place_02 |
| Cascade in to out | at most 4 cycles | 4 | testbench, test=workload |
| Cascade between abutted slices | 330 ps clock to `cas_out`, 375 ps `cas_in` to register | 221.8 ps and 282.2 ps at SS; joins +460.0 ps setup, +88.3 ps hold at FF | route_03 |
| Partial sums per frame | at least 24 | 24 | testbench, test=workload |
| Frame spacing | at most 21 cycles | 21 | testbench, test=workload |
| Read cycles per frame | at most 16 | 16 | testbench, test=workload |
| Outline | 4.5:1, utilisation 46% | 515.6 x 116.4 um, **52.6%** | route_02 |
| Routing layers | M1 to M7 | M2 to M7 signal routing, M7 supply pins | route_02 |
| Static IR drop | 3% per rail | 0.71% in sign-off (estimate: SRAM power from the specification) | route_02 |
| Cells | about 48,000 | 53,451 after synthesis (16 lanes) | place_02 |

What is closed:

- The function: the nine testbench runs pass on the RTL, with 100% line and
  branch coverage and 28 of 30 mutants caught (20 of 20 in control logic).
- Equivalence of the placed netlist with the RTL, in CI.
- The whole sign-off run on `route_02`: SIGNOFF PASS, 28 checks passed, with
  setup, hold, clocks, electrical rules, crossings, equivalence, gate-level
  simulation, DRC, LVS, routing, power grid and IR drop (0.71%).
- The two-slice cascade timing on `route_03`.

What is open (details in `signoff/pending` and `runs/`):

- The outline. It was sized from the planned 7,000 um2 of cells, and the
  routed slice holds 10,872 um2. For 46% at 4.5:1 the core must grow to
  about 549 x 122 um.
- Items of the whole sign-off run that are listed in `signoff/pending`.
- The SRAM clock branch: the history register file leads the registers by
  only 9.9 to 21.7 ps, because its clock comes from the envelope's clock gate,
  and the table write data take 2.8 hold buffers a pin.
- Sign-off on `route_03`, the synthesis at `LANES = 8` (review finding R3),
  the ECO and the hand-off views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | self-checking testbench, written from the specification |
| `model/` | bit-exact reference model in Python and the workload generator |
| `tests/` | model tests, the reset and scan checks, and test inputs (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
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
sign-off, synthesis and placement with their checks, the equivalence proof of
the placed netlist against the RTL, the four-state reset check, the scan shift
check through all 16 chains, each check's failure test, and the early
sign-off run on the placed design. It takes about 20 minutes on 8 threads.
`make abutment-check` times two abutted slices of a routed build.

`make synth`, `make place`, `make cts`, `make route` and `make final` build the
stages one by one under `build/` (a stage is redone only when the content of
its inputs changes), and `make signoff` runs the whole sign-off on the final
layout.

## Documents

- `doc/plan.rst`: the specification of the slice with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `runs/runs.rst`: the runs and what each decided.
