release_1_0: release run of both databases from a clean clone
=============================================================

The release run rebuilds both databases from the committed files and judges
them with the release bars, in which nothing may be open. It was made at
commit 3fb3540 in a fresh clone with no build folder, placed where sign-off's
lock check finds the locked files, on this machine's 15 cores (the flow on 8
threads)::

   git clone REPOSITORY release && cd release && git checkout 3fb3540
   make signoff SIGNOFF_FLAGS=--release

``make signoff`` built the base through GDS, wrote its hand-off views, ran
``signoff run signoff/rxbf.toml --release``, the four-state reset check, the
scan shift check and the abutment check; then built the ECO database and its
hand-off views, ran ``signoff run signoff/rxbf_eco.toml --release``, the ECO
check, the ECO equivalence proof and the ECO's abutment check; and last the
final check of both databases. Each whole sign-off run was made once.

.. image:: img/release_1_0_base.png
   :width: 100%

The base (above) and the ECO database (``img/release_1_0_eco.png``), as the
flow drew them in this run.

Verdicts
--------

``make signoff`` ended with exit code 0 after 58.6 minutes (3,513 s, from
22:28:16 to 23:26:49 UTC on 2026-12-21). The times of the steps below come
from the times at which their outputs were written.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
Base layout, synthesis to GDS, and its views       done in 5.2 minutes
``signoff run signoff/rxbf.toml --release``        SIGNOFF PASS, 30 checks, in 22.5 minutes
Four-state reset check (RTL and routed netlist)    PASS
Scan shift through all 16 chains                   PASS
Abutment check of the base                         PASS
ECO layout and its views                           done in 1.2 minutes
``signoff run signoff/rxbf_eco.toml --release``    SIGNOFF PASS, 31 checks, in 23.2 minutes
ECO check                                          PASS
ECO equivalence proof                              PASS (equivalent)
Abutment check of the ECO database                 PASS
Final check of the base and of the ECO database    PASS, PASS
=================================================  ==========================================

The sign-off runs' last lines::

   SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rxbf_eco: 31 passed; not applicable: antenna, levels, faults

Their ``rebuilt``, ``lock`` and ``frozen`` items::

   rxbf      rebuilt  handoff/base/rxbf.lef: equals build/flow/handoff/rxbf.lef
   rxbf      rebuilt  handoff/base/rxbf_pins.txt: equals build/flow/handoff/rxbf_pins.txt
   rxbf_eco  rebuilt  handoff/eco/rxbf.lef: equals build/flow/eco/handoff/rxbf.lef
   rxbf_eco  rebuilt  handoff/eco/rxbf_pins.txt: equals build/flow/eco/handoff/rxbf_pins.txt
   rxbf      lock     files: 0 of 1 locked files are missing or changed
   rxbf_eco  frozen   ports, pins, pin_order, outline, clock_tree, logic: 0 changes each

The own checks' verdict lines::

   scan_check: PASS
   cascade_abutment: PASS (slow setup 463.8, slow hold 117.8, clock to cas_out 224.6, cas_in to register 263.9, fast setup 654.7, fast hold 52.2 ps; 103 s)
   eco_check: PASS instances resized or moved 551, 0.67% of 82738, at most 3%
   eco_check: PASS hold buffer area 3.15% of cell area, at most 10%
   eco_check: PASS macros changed 0 of 23
   eco_check: PASS power grid shapes removed 0, added 0, of 162273
   eco_check: PASS clock tree cells changed 0 of 630
   equivalence: PASS, the placed netlist equals the RTL
   cascade_abutment: PASS (slow setup 462.8, slow hold 152.6, clock to cas_out 224.5, cas_in to register 263.1, fast setup 654.1, fast hold 67.8 ps; 147 s)
   final_check: PASS
   final_check: PASS

Both compared the project's copy of the locked limits (``lock`` passed) and
found the committed abstract and pin order equal to those just built
(``rebuilt``: 2 of 2 in each). The ECO run's ``frozen`` check found ports,
pins, pin order, outline, clock tree and logic unchanged, and the ECO check
found macros and power grid unchanged as well. ``signoff/pending`` was
empty. The ECO layout step took about a minute; its routing reworked the
2,008 signal nets that the ECO touched (ECO check).

Figures against the README
--------------------------

The release run's figures equal those that the README gave from route_06 and
eco_02, since both layouts came out the same, byte for byte: the base DEF
equals route_06's and the ECO DEF eco_02's (``cmp``). Sign-off's figures of
the base equal route_06's in all 97 but the simulator's run time.

=============================================  ===========================  ===========================
Figure (source)                                README before this run       release_1_0
=============================================  ===========================  ===========================
Setup slack at SS, base / ECO (sign-off)       +33.3 / +34.7 ps             +33.3 / +34.7 ps
Hold slack at FF, base / ECO (sign-off)        +8.5 / +6.4 ps               +8.5 / +6.4 ps
Worst data transition, base / ECO (sign-off)   119.6 / 102.0 ps             119.6 / 102.0 ps
Clock transition at clock pins, TT (sign-off)  30.2 ps                      30.2 ps
Clock transition, every clock-net input, SS    53.4 ps                      53.4 ps (54.8 ps ECO)
and FF (final check)                           and 46.4 ps                  and 46.4 ps
SRAM clock lead at SS, base / ECO              32.1-38.9 / 32.5-39.2 ps     32.1-38.9 / 32.5-39.2 ps
Port register skew, core_clk, SS (final        16.6 ps                      16.6 ps (18.2 ps ECO)
check)
Hold buffer area, base / ECO                   2.87% / 3.15%                2.87% / 3.15%
ECO: added, resized, moved                     627, 551, 1 (0.67%)          627, 551, 1 (0.67%)
SLVT share (final check)                       6.59%                        6.59% (6.77% ECO)
Abutment, clock to cas_out / cas_in to         224.6 / 263.9 ps             224.6 / 263.9 ps (224.5 /
register, SS                                                                263.1 ps ECO)
Abutment joins, setup SS / hold FF             +463.8 / +52.2 ps            +463.8 / +52.2 ps (+462.8 /
                                                                            +67.8 ps ECO)
Utilisation (sign-off)                         45.8%                        45.8% (45.9% ECO)
Static IR drop (sign-off, estimate)            0.72%                        0.72% in both
Power at the workload (sign-off, estimate)     138.7 mW                     138.7 mW in both
DRC violations (sign-off)                      0                            0 in both
Cells after synthesis                          53,192                       53,192
Coverage, lines and branches                   100%, 100%                   100%, 100%
Mutants caught, all / control                  28 of 30 / 20 of 20          28 of 30 / 20 of 20
Cascade latency, frame cycles, read cycles,    4, 21, 16, 24                4, 21, 16, 24
sums per frame (bench)
=============================================  ===========================  ===========================

Runs before this one
--------------------

* A trial ``signoff run signoff/rxbf.toml --release`` on route_06's layout,
  at commit 03a3303 (whose configuration listed no ``[[rebuilt]]`` view yet),
  failed the record check: setup slack 0.033339 ns against
  0.068267 recorded (allowed 0.0189). The base's rows of
  ``runs/signoff.csv`` were still route_05's, because the file committed
  after the two ``--record`` runs of route_06 and eco_02 carried only the
  ECO's new rows. Commit 9d18b8c restored the rows that route_06's
  ``--record`` run wrote; every other check of that trial passed.
* A first release run at commit 9d18b8c, in a clone placed where sign-off
  found no locked files, passed both configurations (29 and 30 checks) in 65
  minutes, but its ``lock`` check had nothing to compare (N/A), and
  its abutment check read the flow's extraction where route_06's record had
  read sign-off's (clock to ``cas_out`` 227.9 ps against 224.6 ps). Commit
  3fb3540 made ``make signoff`` read sign-off's parasitics in the abutment
  check and added the check for the ECO database, and this run was made in
  a clone where ``lock`` compares.
