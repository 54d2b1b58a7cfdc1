release_1_2: release run of the four databases from a clean clone
==================================================================

The release run rebuilds the base, ECO 1, ECO 2 with spares and ECO 3 from
the committed files and judges each with the release bars, in which nothing
may be open. It was made at commit 58ec46b in a fresh clone with no build
folder, placed where sign-off's lock check finds the locked files, on this
machine's 15 cores (the flow on 8 threads)::

   git clone REPOSITORY release && cd release && git checkout 58ec46b
   make signoff SIGNOFF_FLAGS=--release

``make signoff`` built the base through GDS and its hand-off views, and ran
``signoff run signoff/rxbf.toml --release``, the four-state reset check, the
scan shift check and the abutment check. It then built ECO 1 and its views
and ran ``signoff run signoff/rxbf_eco.toml --release``, the ECO check, the
ECO equivalence proof, the scan shift check and the abutment check of ECO 1.
Then it applied release 1.1's patches to a copy of the RTL, synthesized it,
derived the gate-level patch, built ECO 2 with its spare cells and its views,
and ran ``signoff run signoff/rxbf_eco2.toml --release``, the ECO 2 check
against ECO 1, the proof of ECO 2 against the patched RTL, the scan shift
check, the clock-gate check and the frame-reading proof on the patched RTL,
and the abutment check of ECO 2. Then it applied release 1.2's patches after
release 1.1's to a second copy, synthesized it, derived ECO 3's patch, built
ECO 3 in metal only on the routed ECO 2 and its views, and ran
``signoff run signoff/rxbf_eco3.toml --release``, the ECO 3 check against
ECO 2, the proof of ECO 3 against release 1.2's patched RTL, the scan shift
check, the four-state reset check, the clock-gate check and the
frame-reading proof on that RTL, the mask comparison with ECO 2 and the
abutment check of ECO 3. Last came the final check of all four databases.
Each whole sign-off run was made once. Since commit 58ec46b, ``make signoff``
runs every step even after one fails and names the failed steps at the end.

.. image:: img/release_1_2_eco3.png
   :width: 100%

ECO 3 as the flow drew it in this run. The base and ECO 1 look as in
``img/release_1_0_base.png`` and ``img/release_1_0_eco.png``, ECO 2 with
spares as in ``img/eco2_spares_01.png``.

Verdicts
--------

``make signoff`` ended with exit code 2 after 87.4 minutes (5,243 s, from
17:54:22 to 19:21:45 UTC on 2026-12-22), naming one failed step, ECO 3's
whole sign-off run. The times of the steps below come from the times at which
their outputs were written.

======================================================  ==========================================
Step                                                    Result
======================================================  ==========================================
Base layout, synthesis to GDS, and its views            done in 2.8 minutes
``signoff run signoff/rxbf.toml --release``             SIGNOFF PASS, 30 checks, in 14.0 minutes
Four-state reset check, scan shift, abutment (base)     PASS, PASS, PASS
ECO 1 layout and its views                              done in 1.0 minute
``signoff run signoff/rxbf_eco.toml --release``         SIGNOFF PASS, 31 checks, in 14.3 minutes
ECO check, equivalence proof, scan shift, abutment      PASS, PASS (equivalent), PASS, PASS
(ECO 1)
Patched copy, synthesis, patch, ECO 2 with spares and   done in 1.9 minutes
its views
``signoff run signoff/rxbf_eco2.toml --release``        SIGNOFF PASS, 31 checks, in 15.1 minutes
ECO 2 check, equivalence proof, scan shift, clock-gate  PASS, PASS (equivalent to the patched
check, frame-reading proof, abutment (ECO 2)            RTL), PASS, PASS, PASS, PASS
Release 1.2's copy, synthesis, patch, ECO 3 and its     done in 3.2 minutes
views
``signoff run signoff/rxbf_eco3.toml --release``        **SIGNOFF FAIL**, 30 checks passed, failed:
                                                        ``frozen`` (``layer/M1``, the tool item in
                                                        ``signoff/pending``), in 13.9 minutes
ECO 3 check, equivalence proof, scan shift, reset       PASS, PASS (equivalent to release 1.2's
check, clock-gate check, frame-reading proof, mask      patched RTL), PASS, PASS, PASS, PASS,
comparison, abutment (ECO 3)                            PASS, PASS
Final check of the base, ECO 1, ECO 2 and ECO 3         PASS, PASS, PASS, PASS
======================================================  ==========================================

The sign-off runs' last lines::

   SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rxbf_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rxbf_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL rxbf_eco3 (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults

With ``--release`` nothing may be open, so ECO 3's one pending item, a tool
item, fails the run. Its ``frozen`` items::

   pass ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes each
   fail layer/M1: 104 changes: _001607_ (VIA12 new at 288.711 34.443), _007603_ (VIA12 new at
        478.737 16.011), _008984_ (VIA12 new at 368.685 19.629), _011153_ (VIA12 new at 365.121
        19.827), _011260_ (VIA12 new at 496.341 19.629) and 99 more
   pass listed: 0 frozen.except names that match no change
   note: clock_tree: frozen.except allows 8 changes

The mask comparison that stands in for that item (``make mask-check-eco3``,
the exclusive-or of ECO 2's and ECO 3's GDS on every layer)::

   mask: changed layers: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   mask: PASS: every layer at or below M1 is unchanged

Their ``rebuilt`` and ``lock`` items, and the equivalence of each netlist
with its synthesis::

   rxbf       rebuilt  handoff/base/rxbf.lef and rxbf_pins.txt: equal to build/flow/handoff's
   rxbf_eco   rebuilt  handoff/eco/rxbf.lef and rxbf_pins.txt: equal to build/flow/eco/handoff's
   rxbf_eco2  rebuilt  handoff/eco/rxbf.lef and rxbf_pins.txt: equal to build/flow/eco2/handoff's
   rxbf_eco3  rebuilt  handoff/eco/rxbf.lef and rxbf_pins.txt: equal to build/flow/eco3/handoff's
   each       lock     files: 0 of 1 locked files are missing or changed
   rxbf_eco2  equiv    registers: 11454 of 11454 registers' next states proved equal to the synthesised netlist
   rxbf_eco3  equiv    registers: 11462 of 11462 registers' next states proved equal to the synthesised netlist

The own checks' verdict lines of ECO 2 and ECO 3::

   eco_check: PASS cells added 2484 (594 spare cells, 1890 others), at most 2500
   eco_check: PASS clock arrival shift +4.40 ps at u_tree_null_b.line_sum\[6\]$_DFF_P_/CLK (292.18 to 296.59 ps), at most 5 ps
   equivalence: PASS, the ECO 2 netlist equals the patched RTL
   scan_check: balance PASS longest chain 6 holds 716 flops, the mean is 715.62, at most 716.62
   gate_check: PASS
   frame_reading_proof: PASS: bit 1 of CYCLE_LAST_WEIGHT changes no output of rxbf_frame_tables
   cascade_abutment: PASS (slow setup 464.4, slow hold 153.2, clock to cas_out 224.0, cas_in to register 262.8, fast setup 654.9, fast hold 68.1 ps; 65 s)

   eco_check: PASS cells added 0, none allowed
   eco_check: PASS used spare flops on ungated leaf nets of their clock 8 of 8
   eco_check: PASS clock arrival shift +2.53 ps at u_regs.tbl_stage\[436\]$_DFFE_PP_/CLK (303.82 to 306.35 ps), at most 5 ps
   eco_check: PASS SRAM clock lead at SS 33.06 to 39.87 ps over 24 pins, 30 to 40 ps
   equivalence: PASS, the ECO 3 netlist equals release 1.2's patched RTL
   scan_check: balance PASS longest chain 7 holds 717 flops, the mean is 716.12, at most 717.12
   xcheck: netlist: PASS in 0 s
   gate_check: PASS
   frame_reading_proof: PASS: bit 1 of CYCLE_LAST_WEIGHT changes no output of rxbf_frame_tables
   mask: PASS: every layer at or below M1 is unchanged
   cascade_abutment: PASS (slow setup 464.4, slow hold 154.4, clock to cas_out 224.0, cas_in to register 263.1, fast setup 654.9, fast hold 68.7 ps; 80 s)
   final_check: PASS

``signoff/pending`` held one row, ``rxbf_eco3:frozen:layer/M1``.

Figures against the README
--------------------------

The ECO 2 and ECO 3 DEF files of this run are the same, byte for byte
(``cmp``), as those that the same commit's scripts built in the development
build folder on the same machine, and each ECO 2 and ECO 3 figure that
``runs/eco2_spares_01.rst`` and ``runs/eco3_01.rst`` give came out the same
here. The base
and ECO 1 figures equal release 1.1's (``runs/release_1_1.rst``), as they
must.

=============================================  =============  =============  =============  =============
Figure (source)                                Base           ECO 1          ECO 2          ECO 3
=============================================  =============  =============  =============  =============
Setup slack at SS (sign-off)                   +33.3 ps       +34.7 ps       +34.5 ps       +34.3 ps
Hold slack at FF (sign-off)                    +8.5 ps        +6.4 ps        +6.0 ps        +6.0 ps
Worst data transition, SS (sign-off)           119.6 ps       102.0 ps       101.7 ps       101.7 ps
Clock transition at clock pins, TT (sign-off)  30.2 ps        30.2 ps        31.1 ps        31.1 ps
Clock transition, every clock-net input, SS    53.43 /        54.81 /        55.84 /        55.86 /
/ FF (final check)                             46.43 ps       46.43 ps       46.43 ps       46.43 ps
SRAM clock lead at SS (final check)            32.07-38.85    32.45-39.23    33.03-39.84    33.06-39.87
                                               ps             ps             ps             ps
Port register skew, core_clk, SS (final        16.60 ps       18.22 ps       17.80 ps       17.78 ps
check)
Hold buffer area (final check)                 2.87%          3.15%          3.11%          3.11%
SLVT share (final check)                       6.59%          6.77%          7.11%          7.11%
Utilisation (final check)                      45.78%         45.86%         46.17%         46.17%
Cells added / resized or moved (ECO checks,    --             627 / 551      2,484 (594     0 / 0
against the database before)                                                 spares) / 43
Kept clock pins, largest shift at SS (ECO      --             --             +4.40 ps       +2.53 ps
checks)
Spare cells, in use (final check)              --             --             594, 0         594, 62
Abutment, clock to cas_out / cas_in to         224.6 /        224.5 /        224.0 /        224.0 /
register, SS                                   263.9 ps       263.1 ps       262.8 ps       263.1 ps
Abutment joins, setup SS / hold FF             +463.8 /       +462.8 /       +464.4 /       +464.4 /
                                               +52.2 ps       +67.8 ps       +68.1 ps       +68.7 ps
Static IR drop (sign-off, estimate)            0.72%          0.72%          0.72%          0.72%
Power at the workload (sign-off, estimate)     138.7 mW       138.7 mW       138.8 mW       138.8 mW
DRC violations (sign-off)                      0              0              0              0
Cells after synthesis                          53,192         53,192         53,673         54,049
Coverage, lines and branches                   100%, 100%     100%, 100%     100%, 100%     100%, 100%
Mutants caught, all / control                  28 of 30 /     28 of 30 /     28 of 30 /     28 of 30 /
                                               20 of 20       20 of 20       20 of 20       20 of 20
Registers (sign-off)                           11,328         11,328         11,454         11,462
Longest scan chain (scan check)                708            708            716            717
=============================================  =============  =============  =============  =============

What this run does not cover
----------------------------

- ECO 3 is not signed off: its whole sign-off run fails ``frozen``'s
  ``layer/M1`` with the release bars. The item is a tool item in
  ``signoff/pending``: sign-off counts each new VIA12 as a change of M1,
  while the exclusive-or of the two GDS files shows M1 and every layer below
  it unchanged. Every other check of ECO 3 passed, as did its own checks.
- ``make test-eco2-equiv-fails`` and ``make test-eco3-equiv-fails`` are not
  part of the release run; each still ends its second case with no answer
  from the equivalence checker (README, open items).
- The corner check of the timing models (``scripts/handoff_corners.py``)
  came after this run. It was run afterwards on this run's views of all four
  databases, and each passed (700 delay tables of 175 output pins, the fast
  delays at most 0.615 of the slow ones); ``make handoff`` runs it from
  commit d6c4fdb on.
- Figures through the SRAMs (their timing arcs, power and the static drop)
  rest on typical-only views and the specification's macro powers, and are
  estimates.
