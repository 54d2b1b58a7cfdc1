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

## Release 1.3 (release run made; ECO 3 not signed off)

Release 1.3 adds a second grade of the slice, **the 1.12 GHz speed grade**,
for front ends that sample at up to 53.3 MS/s: `core_clk` at 0.892 ns and
`cfg_clk` at 1.784 ns, release 1.2's function, in the base's slot (the same
outline, pins, pin order, cascade pin positions, macros and power grid). It is
a full layout from synthesis to GDS with 600 spare cells (`make fast`,
`runs/fast_01.rst`). The four databases of release 1.2 stay as released,
byte for byte.

| Database | Product | Function | Made by | Figures from |
|---|---|---|---|---|
| base | engineering samples | release 1.0 | the flow, synthesis to GDS | `release_1_3`, equal to `release_1_2` |
| ECO 1 | production stepping, release 1.0 | release 1.0 | timing ECO on the routed base (`make eco`) | `release_1_3`, equal to `release_1_2` |
| ECO 2 with spares | production stepping, release 1.1 | release 1.1 | ECO 2's flow with the spare stage last (`make eco2`) | `release_1_3`, equal to `release_1_2` |
| ECO 3 | production stepping, release 1.2 | release 1.2: STATUS clip bits | metal-only ECO on the routed ECO 2 (`make eco3`) | `release_1_3`, equal to `release_1_2` |
| speed grade | 1.12 GHz grade, production rules | release 1.2, zone starts copied into the core domain | the flow at 0.892 ns, repair and spares on the routed database (`make fast`) | `release_1_3`, equal to `fast_01` |

Every figure below comes from the release run `release_1_3`
(`runs/release_1_3.rst`): `make signoff SIGNOFF_FLAGS=--release` in a clean
clone of commit e869f23 with an empty build folder, 115 minutes on 15 cores.
Four of its five sign-off runs gave **SIGNOFF PASS** with the release bars
(base 30 checks, ECO 1 31, ECO 2 with spares 31, speed grade 30); ECO 3's gave
**SIGNOFF FAIL** on one item, `frozen`'s `layer/M1`, a tool item in
`signoff/pending` (below), with its other 30 checks passed. Every own check of
all five databases passed. The DEF files of the four release 1.2 databases
equal those of `release_1_2`, and the grade's that of `fast_01`.

| Target | Limit | Measured (speed grade) |
|---|---|---|
| Setup at SS, 0.892 and 1.784 ns, 28 ps uncertainty | slack >= 0 | +29.4 ps (sign-off) |
| Hold, 10 ps uncertainty | slack >= 0 | +8.9 ps at FF (sign-off) |
| Data transition, port budgets, outline, throughput, M1 to M7 | the locked limits | passed (sign-off) |
| Clock transition | 60 ps at every corner | 53.04 ps at SS, 44.79 ps at FF (final check) |
| SRAM clock lead at SS | 30 to 40 ps | 33.23 to 38.49 ps (final check) |
| Skew at port registers | 5% of the period (44.6 ps) | 12.90 ps core_clk, 12.17 ps cfg_clk, SS (final check) |
| Hold buffers, SLVT | at most 10%, 25% | 3.38%, 6.62% (final check) |
| Spare cells and reach | at most 600; 50 um to a buffer, 100 um to a flop | 600 in 42 clusters; 44.90 um and 93.10 um (final check) |
| Scan chains | no chain over the mean plus one | 730 and 731 flops, 87 unused spare flops off the chains (scan check) |
| Function | equivalent to the grade's RTL | equivalent (sign-off's `equiv`; `make fast-equiv`) |
| Copy point of the zone starts | a write at the edge that ends frame cycle -1 applies, one at the edge that ends frame cycle 0 does not, never a mix | 320 directed cases pass on the RTL and routed netlist (`make copy-point-check`) |
| Cascade between two abutted grade slices | 330 ps clock to `cas_out`, 375 ps `cas_in` to register | 247.0 and 287.0 ps, joins +408.0 ps setup at SS and +83.4 ps hold at FF (abutment check) |
| Static IR drop | 3% per rail | 0.94% (sign-off, scaled SRAM power) |
| Power at the workload | reported | 147.6 mW, against the base's 138.7 mW (sign-off, estimates) |

What is closed in release 1.3:

- Base, ECO 1, ECO 2 with spares and the speed grade: SIGNOFF PASS with the
  release bars in the release run, and every own check of each.
- The speed grade: the zone start copy into the core domain (review finding
  G1), the grade's source as release 1.2's patched copy with its own patch in
  `eco/release_1_3/` and its synthesis as the reference (G2), the SRAM lead
  window (G3) and the periods rounded down (G4), each with its test or run in
  `doc/design_review.rst`. Its own checks: final check, scan shift, four-state
  reset check on RTL and netlist, equivalence, copy point on RTL and netlist
  (with `make test-copy-point-fails`), the stage-hold assertion behind its
  hold exception, the clock-gate check and frame-reading proof that answer its
  two surviving mutants, and the abutment of two grade slices. Its hand-off
  views (`make handoff-fast`), whose abstract and pin order sign-off found
  equal to the base's.
- CI adds the grade's placement with its floorplan and scan checks, the
  equivalence of its placed netlist, its function sign-off (lock, design and
  bench), its stage-hold and copy-point checks with the copy point's failure
  test, its clock-gate check and frame-reading proof, and its early sign-off.

What is open in release 1.3:

- ECO 3 is not signed off (the `frozen` item, described under release 1.2
  below); the release run judged it again with sign-off 1.6d and found the
  same 104 changes.
- The second cases of `make test-eco2-equiv-fails` and
  `make test-eco3-equiv-fails` end with no answer from the equivalence
  checker (below).

## Release 1.2

Release 1.2 adds 594 spare cells to ECO 2, the production stepping's tapeout
database, and makes one functional change in metal only as **ECO 3**: STATUS
bits 3 `clip_low` and 4 `clip_high` (`doc/interface.rst`, Clip status). The
base and ECO 1 stay as released in release 1.1.

| Database | Product | Function | Made by | Figures from |
|---|---|---|---|---|
| base | engineering samples | release 1.0 | the flow, synthesis to GDS | `release_1_2`, equal to `release_1_1` |
| ECO 1 | production stepping, release 1.0 | release 1.0 | timing ECO on the routed base (`make eco`) | `release_1_2`, equal to `release_1_1` |
| ECO 2 with spares | production stepping, release 1.1 | release 1.1 | ECO 2's flow with the spare stage last (`make eco2`) | `release_1_2`; figures equal to `eco2_spares_01` |
| ECO 3 | production stepping, release 1.2 | release 1.2: STATUS clip bits | metal-only ECO on the routed ECO 2 (`make eco3`) | `release_1_2`; figures equal to `eco3_01` |

Every figure below comes from the release run `release_1_2`
(`runs/release_1_2.rst`): `make signoff SIGNOFF_FLAGS=--release` in a clean
clone of commit 58ec46b with an empty build folder, 87 minutes on 15 cores.
Three of its four sign-off runs gave **SIGNOFF PASS** with the release bars
(base 30 checks, ECO 1 31, ECO 2 with spares 31); ECO 3's gave **SIGNOFF
FAIL** on one item, `frozen`'s `layer/M1`, a tool item in `signoff/pending`
(below), with its other 30 checks passed. Every own check of all four
databases passed. The base and ECO 1 figures equal release 1.1's. The
release run was made again at commit b1ab7de (`runs/release_1_2b.rst`, 85
minutes): the same four DEF files byte for byte, the same verdicts and
figures, and the corner check of the hand-off timing models and the abutment
check's failure test, new since 58ec46b, passed. A third time, at commit
61bff28 (`runs/release_1_2c.rst`, 97 minutes), it also ran the register-cut
comparison of ECO 2 and ECO 3 and its failure test, with the same DEF files,
verdicts and figures.

| Target | Limit | Measured | Database |
|---|---|---|---|
| Spare cells | at most 600, with the patch at most 2,500 added against ECO 1 | 594 in 41 clusters, 15 kinds; 2,484 added (ECO 2 check) | ECO 2 |
| Reach of the spares | every cell within 50 um of a spare buffer and 100 um of a spare flop | 45.20 um and 93.00 um (final check) | ECO 2 |
| ECO 2: kept clock pins, SRAM lead | within 5 ps of ECO 1; 30 to 40 ps | +4.40 ps (ECO 2 check); 33.03 to 39.84 ps (final check) | ECO 2 |
| ECO 3: cells | none added, removed, resized or moved against ECO 2 | none, fill cells included (ECO 3 check) | ECO 3 |
| ECO 3: new logic | on spare cells only | 8 flops, 28 gates and 18 buffers on 62 spares (ECO 3 check, final check) | ECO 3 |
| ECO 3: used spare flops | on ungated leaf nets | 8 of 8 (ECO 3 check) | ECO 3 |
| ECO 3: kept clock pins | within 5 ps of ECO 2 at SS | at most +2.53 ps (ECO 3 check) | ECO 3 |
| Clock transition | 60 ps at every corner | 55.86 ps at SS, 46.43 ps at FF (ECO 3 check, final check) | ECO 3 |
| SRAM clock lead | 30 to 40 ps | 33.06 to 39.87 ps (ECO 3 check) | ECO 3 |
| Setup at 943 ps, 28 ps uncertainty | slack >= 0 | +34.5 ps ECO 2, +34.3 ps ECO 3 (sign-off) | ECO 2, ECO 3 |
| Hold, 10 ps uncertainty | slack >= 0 | +6.0 ps at FF, both (sign-off) | ECO 2, ECO 3 |
| Data transition | 110 ps | 101.7 ps, both (sign-off) | ECO 2, ECO 3 |
| Hold buffers, SLVT | at most 10%, 25% | 3.11%, 7.11%, both (final check) | ECO 2, ECO 3 |
| Scan chains | no chain over the new mean plus one | 715 to 717, mean 716.12 (scan check) | ECO 3 |
| Function | equivalent to release 1.2's patched RTL | equivalent (sign-off's `equiv`; `make eco3-equiv`) | ECO 3 |
| Masks | metal only, M1 unchanged | V1 to V6 and M2 to M7 change; every layer at or below M1 is unchanged (`make mask-check-eco3`) | ECO 3 |
| Cascade between abutted slices | 330 ps clock to `cas_out`, 375 ps `cas_in` to register | 224.0 and 262.8 ps, joins +464.4 ps setup and +68.1 ps hold in ECO 2; 224.0 and 263.1 ps, +464.4 and +68.7 ps in ECO 3 (abutment check) | ECO 2, ECO 3 |

What is closed in release 1.2:

- Base, ECO 1 and ECO 2 with spares: SIGNOFF PASS with the release bars in
  the release run, and every own check of each, the abutment check of ECO 2
  with spares among them.
- The spare stage of ECO 2 and its checks: counts by kind, cluster centres,
  both reach distances, unused spare flops off the chains (`make
  final-check-eco2`, `make eco2-check`, `make scan-check-eco2`, with failing
  cases for too many spares, a far buffer and a dropped chain flop).
- Release 1.2's function as a further patch in `eco/release_1_2/`, which
  `make eco3-source` applies after release 1.1's to a copy; the patched
  testbench adds `+test=clip_status`. ECO 3's sign-off bench, coverage (100%
  line and branch), mutants (28 of 30, 20 of 20 in control logic) and
  gate-level simulation pass on it. The two survivors are release 1.0's, and
  each is answered on both patched RTLs as on the frozen one: the clock-gate
  check (`make gate-check-eco2`, `make gate-check-eco3`; the gate held open in
  release 1.2's copy fails all 11 runs in `make test-gate-check-eco3-fails`)
  and the frame-reading proof (`make frame-reading-proof-eco2`, `make
  frame-reading-proof-eco3`, with the wrapper at the patched port widths;
  bit 3 is found to differ in `make test-frame-reading-proof-eco3-fails`).
- ECO 3 (`make eco3`): the patch by SAT-proved small forms and synthesis onto
  the spare kinds, the assignment by annealing, buffering with spares, the
  used flops on ungated leaves and in the chains, and routing in metal with
  every other net held. Every own check passed on it in the release run:
  `make eco3-check` (with four bad layouts in `make test-eco3-check-fails`),
  `make scan-check-eco3`, `make final-check-eco3`, `make xcheck-eco3`,
  `make mask-check-eco3` (with ECO 2 against ECO 1 and a cut GDS in `make
  test-mask-check-fails`), `make eco3-equiv` and the two-slice cascade check.
  Its whole sign-off passed every check but the one below.
- The review findings S1 to S5 each have their test or run in
  `doc/design_review.rst`.

What is open in release 1.2:

- ECO 3 is not signed off. Its whole sign-off run fails `frozen`'s
  `layer/M1` with the release bars (and is SIGNOFF OPEN without them): it
  counts 104 VIA12 vias as changes of M1. ECO 3 draws no M1 wire, and the
  GDS's M1 is unchanged, so this is listed in `signoff/pending` as a tool
  item, tried again in the release run and once after it with the same
  result, and `make mask-check-eco3` stands in. The item counts net by net:
  two of the 104 nets gained their via at the very position where ECO 2 had
  one on the tie net of the same spare input pin (`runs/eco3_m1_01.rst`,
  `make via12-report-eco3`). Every spare-cell ECO moves spare inputs from a
  tie net to functional nets, so no metal-only change through spare cells can
  pass the item as it counts, with or without V1 and M2 landings drawn on the
  spares in ECO 2.
- `make test-eco3-equiv-fails`: the ECO 3 netlist with the clip registers'
  inputs swapped ends with no answer (exit 2) from the equivalence checker,
  not a difference, as in ECO 2's second case; the difference shows only after
  a clip and a read of STATUS. Its first case, the inputs of read-data bits 2
  and 3 swapped, is found to differ at `axi_rdata[2]` (`tools/README.rst`).
  The register-cut comparison (`scripts/cut_compare.py`, a search by random
  simulation, not a proof) finds both of these differences: in `make
  test-cut-compare-fails` the swapped clip registers differ on 500 of 1,024
  patterns each and no other point differs, and the ECO 1 netlist lacks
  ENV_FRACTION's new registers of release 1.1. `make cut-compare-eco2` and
  `make cut-compare-eco3` find no difference between each database's netlist
  and its synthesis; they and the test run in `make signoff-eco2` and
  `make signoff-eco3`. The equivalence test's second cases stay failing.

## Release 1.1

**Release 1.1** is the last closed release of the slice. It delivers three databases:

| Database | Product | Function | Made by | Figures from |
|---|---|---|---|---|
| base | engineering samples | release 1.0 | the flow, synthesis to GDS | `release_1_1`; layout equal to `route_06` |
| ECO 1 | production stepping, release 1.0 | release 1.0 | timing ECO on the routed base (`make eco`) | `release_1_1`; layout equal to `eco_02` |
| ECO 2 | production stepping, release 1.1 | release 1.1: `fraction_b` and `separate` in ENV_FRACTION | functional ECO on the routed ECO 1 (`make eco2`) | `release_1_1`; layout equal to `eco2_02` |

Every figure below comes from the release run `release_1_1`
(`runs/release_1_1.rst`), made from a clean clone of commit d560df0 with
an empty build folder, unless its row names another run. Its three sign-off
runs gave **SIGNOFF PASS** with the release bars, and every own check passed.
The base's figures are those of release 1.0, which they must equal.

| Target | Limit | Measured | Database |
|---|---|---|---|
| Setup at SS, 0.943 ns | slack >= 0 | +33.3 ps base, +34.7 ps ECO 1, +34.6 ps ECO 2 (sign-off) | all |
| Hold, base | slack >= 0 with 5 ps uncertainty | +8.5 ps at FF (sign-off) | base |
| Hold, production stepping | slack >= 0 with 10 ps uncertainty | +6.4 ps ECO 1, +6.0 ps ECO 2, at FF (sign-off) | ECO 1, ECO 2 |
| Max transition, data | 160 ps base, 110 ps on the stepping | 119.6 ps base, 102.0 ps ECO 1, 101.7 ps ECO 2 (sign-off) | all |
| Max transition, clock | 60 ps at every corner | base 53.4 ps at SS and 46.4 ps at FF, ECO 1 54.8 and 46.4 ps, ECO 2 55.8 and 46.4 ps, over every input on a clock net (final check); 30.2 ps base and 31.1 ps ECO 2 at the clock pins at TT (sign-off) | all |
| SRAM clock lead at SS | 30 to 40 ps at every SRAM clock pin | 32.1 to 38.9 ps base, 32.5 to 39.2 ps ECO 1, 33.0 to 39.8 ps ECO 2 (final check) | all |
| Skew at port registers | 5% of the period from the mean | 16.6 ps base, 18.2 ps ECO 1, 17.8 ps ECO 2 (core_clk, SS, final check), against 47.15 ps | all |
| Hold buffers | at most 10% of cell area | 2.87% base, 3.15% ECO 1, 3.14% ECO 2 (final check) | all |
| SLVT share | at most 25% of cells | 6.59% base, 6.77% ECO 1, 7.16% ECO 2 (final check) | all |
| ECO 1: cells added, instances touched | 2,500 and 3%, against the base | 627 added, 551 resized, 1 of them moved (0.67%) (ECO check) | ECO 1 |
| ECO 2: cells added, instances touched | 2,500 and 3%, against ECO 1 | 1,890 added (1,044 removed), 43 resized, 0 moved (0.05%) (ECO 2 check) | ECO 2 |
| ECO 2: kept clock pins | within 5 ps of ECO 1 at SS | at most +4.39 ps over 11,332 register and SRAM clock pins (ECO 2 check) | ECO 2 |
| ECO 2: scan chains | no chain longer than the mean plus one | 715 and 716 flops, mean 715.6 (scan check) | ECO 2 |
| ECO 2: function | equivalent to the patched RTL | equivalent (sign-off's `equiv`; `make eco2-equiv`) | ECO 2 |
| Cascade in to out | at most 4 cycles | 4 (sign-off's bench, test=workload) | RTL |
| Cascade between abutted slices | 330 ps clock to `cas_out`, 375 ps `cas_in` to register | 224.6 ps and 263.9 ps at SS, joins +463.8 ps setup and +52.2 ps hold at FF in the base; 224.5 ps, 263.1 ps, +462.8 ps and +67.8 ps in ECO 1; 224.0 ps, 262.8 ps, +464.4 ps and +68.1 ps in ECO 2 (abutment check) | all |
| Partial sums per frame | at least 24 | 24 | RTL |
| Frame spacing | at most 21 cycles | 21 | RTL |
| Read cycles per frame | at most 16 | 16 | RTL |
| Outline | 4.5:1, utilisation 46% | core 549.07 x 122.04 um, die 551.23 x 124.20 um (68,463 um2); 45.8% base, 45.9% ECO 1, 46.05% ECO 2 | all |
| Routing layers | M1 to M7 | M2 to M7 signal routing, M7 supply pins | all |
| Static IR drop | 3% per rail | 0.72% (estimate: SRAM power from the specification) | all |
| Cells | about 48,000 | 53,192 after synthesis of release 1.0 (16 lanes), 53,673 of release 1.1, 54,049 of release 1.2 (ECO 3's sign-off); 36,208 at 8 lanes (`make lanes8-check`, in CI, not in the release run) | RTL |

The release run was `make signoff SIGNOFF_FLAGS=--release`, 96 minutes on 15
cores. It rebuilt all three databases and their hand-off views from the
committed files, ran the three whole sign-off runs as release runs, and the
project's own checks. `signoff run signoff/rxbf.toml --release` gave
**SIGNOFF PASS** (30 checks passed), `signoff run signoff/rxbf_eco.toml
--release` **SIGNOFF PASS** (31) and `signoff run signoff/rxbf_eco2.toml
--release` **SIGNOFF PASS** (31); every own check passed, and
`signoff/pending` is empty. The layouts of the release run are the same, byte
for byte, as those of runs `route_06` (base), `eco_02` (ECO 1) and `eco2_02`
(ECO 2), whose records tell how they were reached. `doc/integration.rst`
tells chip integration how to use the three.

Figures through the SRAMs rest on their typical-only views and are
estimates: SRAM timing, power and the static drop. The timing models of
every database say so in their notes.

What is closed:

- Sign-off of all three databases: SIGNOFF PASS with the release bars in the
  release run, with the locked limits, setup, hold, clocks, electrical
  rules, crossings, equivalence, DRC, LVS, routing, power grid, IR drop, the
  frozen parts of each ECO, the recorded figures and the rebuilt hand-off
  views.
- Release 1.1's function: ENV_FRACTION's `fraction_b` and `separate`
  (`doc/interface.rst`), as a patch in `eco/` that `make eco2-source` applies
  to a copy of the frozen RTL, testbench and model. The ten testbench runs
  pass on the patched RTL, `+test=null_fractions` among them, with 100% line
  and branch coverage and 28 of 30 mutants caught by sign-off (20 of 20 in
  control logic), and all ten pass on the synthesized and the routed ECO 2
  netlists. The release 1.0 function keeps its nine runs on the frozen RTL.
  The two survivors are the same as in release 1.0: the envelope's clock-gate
  enable is caught by `make gate-check`, and the other is proved equivalent by
  `make frame-reading-proof` (`runs/mutants_01.rst`).
- ECO 2 (`runs/eco2_patch.rst`, `runs/eco2_02.rst`): a gate-level patch of
  1,343 copied cells and 151 new registers (25 of them on the flops of the
  removed `null_total`), new flops in scan, four new clock leaf buffers, every
  kept clock pin within 5 ps of ECO 1, chains balanced, macros, pins, pin
  order, outline and power grid unchanged. The review findings E1 to E4 of
  release 1.1 each have their test or run in `doc/design_review.rst`.
- The own checks on all three databases in the release run: the final
  checks (utilisation, SLVT share, clock transition at every corner, skew and
  insertion delay at the port registers, hold buffer area and the SRAM clock
  lead of every pin), the four-state reset check, scan shift through all 16
  chains of each, two-slice cascade timing of each, `make eco-check`,
  `make eco2-check` and the equivalence proofs of both ECO netlists. Sign-off
  judges clock transition at the clock pins at TT only, so the final check
  holds every input on a clock net, the tree's own buffers included, to 60 ps
  at SS and FF.
- The hand-off views of all three databases (`make handoff`,
  `make handoff-eco`, `make handoff-eco2`): GDS, DEF, abstract LEF, netlist,
  SPEF, the constraints of both modes, Liberty models at SS and FF with
  library names of their own, and the slice pin order. The abstract and pin
  order are committed under `handoff/`, and sign-off found them equal to the
  rebuilt ones; ECO 2's equal ECO 1's.

What was open at release 1.1: no target of the specification, and
`signoff/pending` was empty (release 1.2 adds the one row above). What the
release leaves to be known:

- The ECOs, the whole sign-off runs and the hand-off views are not in CI,
  since they need the routed base: the release run and `make signoff` run
  them. CI runs the patched design's design and bench checks.
- ECO 2's SRAM clock lead is 0.16 ps inside its limit of 40 ps, since the
  lead counts from the mean arrival of the core_clk registers, which the new
  envelope flops on the late gated branch raise. Its largest kept clock pin
  shift is 0.61 ps inside 5 ps, from the new leaf buffers' load on the gated
  tree's parent nets.
- `make test-eco2-equiv-fails` fails in its second case: asked to find that
  ECO 1 differs from the patched RTL, the equivalence checker ends with no
  answer (exit 2) rather than a difference, since the difference shows only
  after a write and a read of ENV_FRACTION. Its first case, the ECO 2 netlist
  with one gate changed, is found to differ, and so was a faulty first ECO 2
  patch (`runs/eco2_patch.rst`).
- The two surviving mutants are answered on the frozen RTL. The clock-gate
  check also passed on the patched RTL; the frame-reading proof was not run
  on it, though the patch leaves the mutated line as it is.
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
| `eco/` | release 1.1's patches to the RTL, testbench, model and design description, release 1.2's in `eco/release_1_2/` and the speed grade's in `eco/release_1_3/` |
| `constraints/` | SDC for the `func` and `shift` modes, in `constraints/eco/` the production stepping's and in `constraints/fast/` the speed grade's |
| `flow/` | layout settings and hook scripts for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `handoff/` | the release's abstract and slice pin order of the base and ECO 1, which ECO 2 and ECO 3 share with ECO 1 and the speed grade with the base (generated by `make handoff-commit`) |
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
sign-off, the patched designs' design and bench checks (releases 1.1 and 1.2 and the
speed grade), the speed grade's placement, equivalence, stage-hold, copy-point,
clock-gate and frame-reading checks and its early sign-off, the
stage-hold check of the table write data, the envelope clock-gate check and
the frame-reading proof (on the frozen RTL and on release 1.2's patched
RTL), the 8-lane check, synthesis and placement with their
checks, the equivalence proof of the placed netlist against the RTL, the
four-state reset check, the scan shift check through all 16 chains, each
check's failure test (the final check's included), the VIA12 report's
failure test, and the early sign-off run
on the placed design. Its steps run in two lanes side by side on 15 threads
and took 767 s (37 steps) in a trial from a fresh clone of commit 56c0ef6
with an empty HOME.
`make abutment-check` times two abutted slices of a routed build (its
failure test, `make test-abutment-fails`, runs a slice clocked 500 ps late
and a parasitics folder without its SPEF files, and runs in `make signoff`), and
`make sram-hold-report` counts the hold buffers at each SRAM input group.
`make eco` builds ECO 1 from the routed base, `make eco-check` and
`make test-eco-check-fails` check it, `make eco-equiv` proves it equivalent to
the RTL and `make signoff-eco` runs its sign-off. `make eco2-source` applies
the patches in `eco/` to a copy of the RTL, testbench and model,
`make eco2-synth` synthesizes that copy, `make eco2` builds ECO 2 from the
routed ECO 1, `make eco2-check`, `make final-check-eco2` and
`make scan-check-eco2` check it, `make eco2-equiv` proves it equivalent to the
patched RTL and `make signoff-eco2` runs its sign-off. `make handoff`,
`make handoff-eco` and `make handoff-eco2` write the hand-off views of each
database (`make handoff-commit` copies the abstract and pin order of the base
and ECO 1 over the committed ones in `handoff/`). For release 1.2,
`make eco3-source` applies the patches in `eco/release_1_2/` after release
1.1's, `make eco3-synth` synthesizes that copy, `make eco3-patch` derives the
patch, `make eco3` builds ECO 3 from the routed ECO 2, `make eco3-check`,
`make final-check-eco3`, `make scan-check-eco3`, `make xcheck-eco3` and
`make mask-check-eco3` check it (with `make test-eco3-check-fails` and
`make test-mask-check-fails`), `make eco3-equiv` proves it equivalent to the
patched RTL, `make handoff-eco3` writes its views and `make signoff-eco3`
runs its sign-off. Each `make handoff` form ends with a check that the fast timing model lies
below the slow one, arc by arc (`make test-handoff-corners-fails` is its
failure test). `make gate-check-eco2`, `make gate-check-eco3`,
`make frame-reading-proof-eco2` and `make frame-reading-proof-eco3` answer
the two surviving mutants on each patched RTL, with
`make test-gate-check-eco3-fails` and
`make test-frame-reading-proof-eco3-fails` as their failure tests.

`make synth`, `make place`, `make cts`, `make route` and `make final` build the
stages one by one under `build/` (a stage is redone only when the content of
its inputs changes). `make signoff` is the one command that rebuilds every
result from the committed files: the base layout and its hand-off views, its
whole sign-off run, the reset, scan and cascade checks; ECO 1 and its views,
its whole sign-off run, its check, scan shift, equivalence proof and cascade
check; ECO 2 and its views, its whole sign-off run, its check, equivalence
proof, scan shift and cascade check; ECO 3 and its views, its whole sign-off
run, its check, equivalence proof, scan shift and cascade check; the speed
grade and its views, its whole sign-off run and its own checks; and the final
check of all five databases, with the clock-gate check and the frame-reading
proof on each patched RTL. It runs every step even after one fails, and names
the failed steps at the end. It took 115 minutes on 15 cores in release 1.3's
release run.
`make signoff SIGNOFF_FLAGS=--release` makes the whole runs release runs, as
the release run did.

For the speed grade, `make fast-source` applies `eco/release_1_3/` after
release 1.2's patches to a copy, `make fast-place` runs synthesis and
placement with their checks on it, `make fast` builds the grade to the routed
database with its repair and spares, `make fast-paths` reports its worst
paths by clock pair, `make fast-equiv`, `make scan-check-fast`,
`make xcheck-fast`, `make final-check-fast`, `make abutment-check-fast`,
`make copy-point-check` and `make copy-point-check-netlist` check it
(`make test-copy-point-fails` is the copy-point check's failure test),
`make handoff-fast` writes its views and `make signoff-fast` runs its
sign-off. `make signoff` runs all of that as its fifth database.

## Documents

- `doc/plan.rst`: the specification of the slice with its floorplan and clocking, and the plans of releases 1.1 to 1.3.
- `doc/interface.rst`: ports, registers and their behaviour, and what differs between the databases.
- `doc/design_review.rst`: the reviews of the plan and of releases 1.1 to 1.3, and the test or run that covers each finding.
- `doc/integration.rst`: what chip integration needs: the views of the five databases and how they differ, abutment and the pin order, cascade budgets and skew between slices, supply pins and static drop, clocks, resets, per-slice settings and each database's scan chains.
- `runs/release_1_3.rst`: the release run of release 1.3; `runs/release_1_2.rst`, `runs/release_1_1.rst` and `runs/release_1_0.rst` those of releases 1.2, 1.1 and 1.0; `runs/fast_01.rst` the speed grade's layout.
- `runs/runs.rst`: the runs and what each decided.
