release_1_1: release run of the three databases from a clean clone
===================================================================

The release run rebuilds the base, ECO 1 and ECO 2 from the committed files
and judges each with the release bars, in which nothing may be open. It was
made at commit d560df0 in a fresh clone with no build folder, placed where
sign-off's lock check finds the locked files, on this machine's 15 cores (the
flow on 8 threads)::

   git clone REPOSITORY release && cd release && git checkout d560df0
   make signoff SIGNOFF_FLAGS=--release

``make signoff`` built the base through GDS and its hand-off views, and ran
``signoff run signoff/rxbf.toml --release``, the four-state reset check, the
scan shift check and the abutment check. It then built ECO 1 and its views
and ran ``signoff run signoff/rxbf_eco.toml --release``, the ECO check, the
ECO equivalence proof, the scan shift check and the abutment check of ECO 1.
Then it applied release 1.1's patches to a copy of the RTL, synthesized it,
derived the gate-level patch, built ECO 2 and its views, and ran
``signoff run signoff/rxbf_eco2.toml --release``, the ECO 2 check against
ECO 1, the proof of ECO 2 against the patched RTL, the scan shift check and
the abutment check of ECO 2. Last came the final check of all three
databases. Each whole sign-off run was made once.

.. image:: img/release_1_1_eco2.png
   :width: 100%

ECO 2 as the flow drew it in this run. The base and ECO 1 look as in
``img/release_1_0_base.png`` and ``img/release_1_0_eco.png``.

Verdicts
--------

``make signoff`` ended with exit code 0 after 96.4 minutes (5,786 s, from
02:44:02 to 04:20:28 UTC on 2026-12-22). The times of the steps below come
from the times at which their outputs were written.

======================================================  ==========================================
Step                                                    Result
======================================================  ==========================================
Base layout, synthesis to GDS, and its views            done in 4.0 minutes
``signoff run signoff/rxbf.toml --release``             SIGNOFF PASS, 30 checks, in 21.1 minutes
Four-state reset check, scan shift, abutment (base)     PASS, PASS, PASS
ECO 1 layout and its views                              done in 1.8 minutes
``signoff run signoff/rxbf_eco.toml --release``         SIGNOFF PASS, 31 checks, in 25.8 minutes
ECO check, equivalence proof, scan shift, abutment      PASS, PASS (equivalent), PASS, PASS
(ECO 1)
Patched design copy, its synthesis, the patch           done in 1.0 minute
ECO 2 layout and its views                              done in 2.3 minutes
``signoff run signoff/rxbf_eco2.toml --release``        SIGNOFF PASS, 31 checks, in 28.5 minutes
ECO 2 check, equivalence proof, scan shift, abutment    PASS, PASS (equivalent to the patched
(ECO 2)                                                 RTL), PASS, PASS
Final check of the base, ECO 1 and ECO 2                PASS, PASS, PASS
======================================================  ==========================================

The sign-off runs' last lines::

   SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rxbf_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rxbf_eco2: 31 passed; not applicable: antenna, levels, faults

Their ``rebuilt``, ``lock`` and ``frozen`` items, and ECO 2's ``equiv``::

   rxbf       rebuilt  handoff/base/rxbf.lef: equals build/flow/handoff/rxbf.lef
   rxbf_eco   rebuilt  handoff/eco/rxbf.lef: equals build/flow/eco/handoff/rxbf.lef
   rxbf_eco2  rebuilt  handoff/eco/rxbf.lef: equals build/flow/eco2/handoff/rxbf.lef
   rxbf_eco2  rebuilt  handoff/eco/rxbf_pins.txt: equals build/flow/eco2/handoff/rxbf_pins.txt
   rxbf       lock     files: 0 of 1 locked files are missing or changed
   rxbf_eco   frozen   ports, pins, pin_order, outline, clock_tree, logic: 0 changes each
   rxbf_eco2  frozen   ports, pins, pin_order, outline, clock_tree: 0 changes each; listed: 0
                       frozen.except names that match no change
   rxbf_eco2  equiv    registers: 11454 of 11454 registers' next states proved equal to the synthesised netlist

The own checks' verdict lines of ECO 2::

   eco_check: PASS cells added 1890, at most 2500
   eco_check: PASS new registers without scan 0 of 151
   eco_check: PASS instances resized or moved 43, 0.05% of 83365, at most 3%
   eco_check: PASS clock tree cells changed 0 of 630
   eco_check: PASS clock arrival shift +4.39 ps at u_tree_null_b.line_sum\[6\]$_DFF_P_/CLK (292.18 to 296.57 ps), at most 5 ps
   equivalence: PASS, the ECO 2 netlist equals the patched RTL
   scan_check: balance PASS longest chain 6 holds 716 flops, the mean is 715.62, at most 716.62
   scan_check: PASS
   cascade_abutment: PASS (slow setup 464.4, slow hold 153.2, clock to cas_out 224.0, cas_in to register 262.8, fast setup 654.9, fast hold 68.1 ps; 115 s)
   final_check: PASS

``signoff/pending`` was empty.

Figures against the README
--------------------------

All three layouts came out the same as those before, byte for byte: the base
DEF equals route_06's, ECO 1's equals eco_02's and ECO 2's equals eco2_02's
(``cmp``). The GDS files differ only in their header's date. The base and
ECO 1 figures below equal release 1.0's, and ECO 2's those of eco2_02 and
eco2_signoff_01.

=============================================  =============  =============  =============
Figure (source)                                Base           ECO 1          ECO 2
=============================================  =============  =============  =============
Setup slack at SS (sign-off)                   +33.3 ps       +34.7 ps       +34.6 ps
Hold slack at FF (sign-off)                    +8.5 ps        +6.4 ps        +6.0 ps
Worst data transition (sign-off)               119.6 ps       102.0 ps       101.7 ps
Clock transition at clock pins, TT (sign-off)  30.2 ps        30.2 ps        31.1 ps
Clock transition, every clock-net input, SS    53.43 /        54.81 /        55.84 /
/ FF (final check)                             46.43 ps       46.43 ps       46.43 ps
SRAM clock lead at SS (final check)            32.07-38.85    32.45-39.23    33.03-39.84
                                               ps             ps             ps
Port register skew, core_clk, SS (final        16.60 ps       18.22 ps       17.80 ps
check)
Hold buffer area (final check)                 2.87%          3.15%          3.14%
SLVT share (final check)                       6.59%          6.77%          7.16%
Utilisation (final check)                      45.78%         45.86%         46.05%
Cells added, removed, resized, moved           --             627, 0, 551,   1,890, 1,044,
(ECO checks)                                                  1              43, 0
Abutment, clock to cas_out / cas_in to         224.6 /        224.5 /        224.0 /
register, SS                                   263.9 ps       263.1 ps       262.8 ps
Abutment joins, setup SS / hold FF             +463.8 /       +462.8 /       +464.4 /
                                               +52.2 ps       +67.8 ps       +68.1 ps
Static IR drop (sign-off, estimate)            0.72%          0.72%          0.72%
Power at the workload (sign-off, estimate)     138.7 mW       138.7 mW       138.8 mW
DRC violations (sign-off)                      0              0              0
Cells after synthesis                          53,192         53,192         53,673
Coverage, lines and branches                   100%, 100%     100%, 100%     100%, 100%
Mutants caught, all / control                  28 of 30 /     28 of 30 /     28 of 30 /
                                               20 of 20       20 of 20       20 of 20
Scan flops, longest chain                      11,324, 708    11,324, 708    11,450, 716
=============================================  =============  =============  =============

Runs before this one
--------------------

``runs/eco2_signoff_01.rst`` is the first whole sign-off of ECO 2, which
failed only its ``record`` check. A second run with ``--record`` on the same
database wrote ECO 2's rows of ``runs/signoff.csv`` and passed every check
(30 passed, ``record`` written and not compared). A trial of ``make ci`` in
a fresh clone of commit 9c2dc39 with an emptied environment passed its 21
steps.

What this run does not cover
----------------------------

It runs neither CI's steps (the model tests, the stage-hold, clock-gate,
8-lane and frame-reading checks and the failure tests of the own checks) nor
``make test-eco2-equiv-fails``, whose second case ends with no answer
(``runs/eco2_patch.rst``).
