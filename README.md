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

The RTL is **frozen** (see `runs/runs.rst`), and the routed slice of run
`route_05` passes the whole sign-off: `signoff run signoff/rxbf.toml` gave
**SIGNOFF PASS** (28 checks passed, none failed) in both modes, `func` and
`shift`. The project's own checks pass on the same layout.

The production-stepping ECO is a script on the routed base: `make eco` reads
the base's `6_final.odb`, which it leaves as it is, repairs transitions and
hold under the stepping's rules (10 ps hold uncertainty, 110 ps data
transition), routes the touched nets and writes the ECO database, DEF, GDS and
netlist to `build/flow/eco/`. Its own configuration, `signoff/rxbf_eco.toml`,
gave **SIGNOFF PASS** (run `eco_01`, 29 checks), with 286 cells added, 199
resized and none moved. Both databases are delivered: the base for the
engineering samples, the ECO for the production stepping.

One item stays open in `signoff/pending`: the history register file's clock
pins lead by 0.2 ps (0.4 ps after the ECO) more than the plan's 30 to 40 ps
window. The ECO configuration now sets the stepping's 110 ps transition limit
and 10 ps hold uncertainty itself, since the locked limits leave both to each
configuration.

The layout figures come from run `route_05`, built from the RTL, constraints
and flow of commit 3d991ef. Commit 80ee8a1 rebuilt the same layout from
synthesis (same DEF; its 16-lane netlist is byte-identical), and a second
whole sign-off run on that rebuild and that commit's RTL also gave SIGNOFF PASS
(29 checks, the record check included). The sign-off figures come from these
runs, the testbench figures from their bench check. The ECO figures come from
run `eco_01`, made by the ECO scripts of commit 99de714 on the `route_05`
database; the current commit rebuilds the same ECO DEF.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.943 ns | slack >= 0 | +68.3 ps (sign-off) | route_05 |
| Hold, base | slack >= 0 with 5 ps uncertainty | +10.4 ps at FF (sign-off) | route_05 |
| Hold, after the ECO | 10 ps uncertainty | +6.4 ps at FF (sign-off of the ECO) | eco_01 |
| Max transition, data | 160 ps base, 110 ps after the ECO | 134 ps base; 103.3 ps after the ECO | route_05, eco_01 |
| Max transition, clock | 60 ps | 41 ps worst clock pin in the flow (28 ps at TT in sign-off) | route_05 |
| Hold buffers after the ECO | at most 10% of cell area | 3.46% (3.26% in the base) | eco_01 |
| ECO cells added and instances touched | 2,500 and 3% | 286 added, 199 resized, 0 moved (0.24%) | eco_01 |
| SLVT share | at most 25% of cells | 6.2% after placement | route_04 |
| Cascade in to out | at most 4 cycles | 4 | testbench, test=workload |
| Cascade between abutted slices | 330 ps clock to `cas_out`, 375 ps `cas_in` to register | 215.0 ps and 248.7 ps at SS; joins +496.1 ps setup, +94.6 ps hold at FF | route_05 |
| Partial sums per frame | at least 24 | 24 | testbench, test=workload |
| Frame spacing | at most 21 cycles | 21 | testbench, test=workload |
| Read cycles per frame | at most 16 | 16 | testbench, test=workload |
| Outline | 4.5:1, utilisation 46% | core 549.07 x 122.04 um, die 551.23 x 124.20 um, 46.0% | route_05 |
| Routing layers | M1 to M7 | M2 to M7 signal routing, M7 supply pins | route_05 |
| Static IR drop | 3% per rail | 0.77% in sign-off (estimate: SRAM power from the specification) | route_05 |
| Cells | about 48,000 | 53,192 after synthesis (16 lanes); 36,208 at 8 lanes | route_05, make lanes8-check |

What is closed:

- The function: the nine testbench runs pass on the RTL, with 100% line and
  branch coverage and 28 of 30 mutants caught (20 of 20 in control logic),
  and 18 of 18 gate-level runs pass. The slice also builds at `LANES = 8`,
  and the model's 8-lane workload passes on that RTL and netlist.
- Equivalence of the placed netlist with the RTL, in CI.
- The whole sign-off run on `route_05`: SIGNOFF PASS, with setup, hold,
  clocks, electrical rules, crossings, equivalence, DRC, LVS, routing, power
  grid and IR drop.
- The own checks on `route_05`: four-state reset check, scan shift through
  all 16 chains, two-slice cascade timing, utilisation and SLVT share, and
  the base reported under the ECO's rules.
- The production-stepping ECO (`eco_01`): SIGNOFF PASS on its own
  configuration, `make eco-check` (limits, frozen macros, pins, supply shapes
  and clock tree) and the equivalence proof of the ECO netlist.
- RTL freeze, with the outline fixed from the measured cell area.
- The hand-off views: `make handoff` and `make handoff-eco` write GDS, DEF,
  abstract LEF, netlist, SPEF, the pin order, the constraints of both modes
  and Liberty models at SS and FF for the base and the ECO database.

What is open (details in `signoff/pending` and `runs/`):

- The SRAM clock lead: 31.0 to 40.2 ps at SS in the base (31.2 to 40.4 ps
  after the ECO) against 30 to 40 ps; only the history register file's two
  clock pins are over.
- The ECO targets are not in CI, since they need the routed base.

One timing exception rests on a testbench assertion rather than a proof: the
constraints drop the hold check on the tables' write data, because the staging
register stands still around every table write, and `make stage-hold-check`
asserts that in every testbench run.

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
sign-off, the stage-hold check of the table write data, the 8-lane check,
synthesis and placement with their checks, the equivalence proof of the placed
netlist against the RTL, the four-state reset check, the scan shift check
through all 16 chains, each check's failure test, and the early sign-off run
on the placed design. It takes about 25 minutes on 8 threads.
`make abutment-check` times two abutted slices of a routed build, and
`make sram-hold-report` counts the hold buffers at each SRAM input group.
`make eco` builds the ECO database from the routed base, `make eco-check` and
`make test-eco-check-fails` check it, `make eco-equiv` proves it equivalent to
the RTL, `make signoff-eco` runs its sign-off, and `make handoff` and
`make handoff-eco` write the hand-off views of the base and of the ECO.

`make synth`, `make place`, `make cts`, `make route` and `make final` build the
stages one by one under `build/` (a stage is redone only when the content of
its inputs changes), and `make signoff` runs the whole sign-off on the final
layout.

## Documents

- `doc/plan.rst`: the specification of the slice with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/integration.rst`: what chip integration needs: views, placement of the slices, clocks, resets, per-slice settings and scan.
- `runs/runs.rst`: the runs and what each decided.
