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

![Placed slice](runs/img/place_01.png)

## Status

The slice is **not signed off**. The RTL, the testbench and the flow through
placement are in place. Clock tree, routing, GDS and the whole sign-off run are
open, and so is the ECO. The figures below come from commit 9dcf637 (run
`place_01`) and the testbench figures from commit c17dd35.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.943 ns | WNS >= 0 | -126.7 ps at placement, before repair | place_01 |
| Hold uncertainty | 5 ps base, 10 ps after ECO | in the constraints; hold not yet timed | |
| Max transition, data | 160 ps base, 110 ps after ECO | 0 violations at placement | place_01 |
| Max transition, clock | 60 ps | no clock tree yet | |
| Hold buffers after ECO | at most 10% of cell area | no ECO yet | |
| SLVT share | at most 25% of cells | 11.6% | place_01 |
| Cascade in to out | at most 4 cycles | 4 | testbench, test=workload |
| Partial sums per frame | at least 24 | 24 | testbench, test=workload |
| Frame spacing | at most 21 cycles | 21 | testbench, test=workload |
| Read cycles per frame | at most 16 | 16 | testbench, test=workload |
| Outline | 4.5:1, utilisation 46% | 515.6 x 116.4 um, 50.8% at placement | place_01 |
| Routing layers | M1 to M7 | not routed yet | |
| Static IR drop | 3% per rail | not run yet | |
| Cells | about 48,000 | 52,094 after synthesis | place_01 |

Open items stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | self-checking testbench, written from the specification |
| `model/` | bit-exact reference model in Python and the workload generator |
| `tests/` | model tests and test inputs (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout settings and hook scripts for OpenROAD-flow-scripts |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification and design review |
| `runs/` | table of runs and their records |

## Building and testing

You need the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, Python 3 with numpy and pytest,
and the tools listed in `tools/README.rst`.

The test command, which CI runs, is:

    make ci

It runs the model tests, the testbench with coverage and mutants through
sign-off, synthesis and placement with their checks, the equivalence check of
the placed netlist against the RTL, and the early sign-off run on the placed
design. `make synth`, `make place`, `make cts`, `make route` and `make final`
build the stages one by one under `build/`, and `make signoff` runs the whole
sign-off.

## Documents

- `doc/plan.rst`: the specification of the slice with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and their behaviour.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
