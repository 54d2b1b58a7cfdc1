eco_01: production-stepping ECO on route_05
============================================

The production stepping signs off with 10 ps of hold uncertainty (25 ps between
``core_clk`` and ``cfg_clk``) and a 110 ps transition limit on data nets. This
run applies them to the routed base of route_05 as an ECO, with the frozen RTL,
constraints and flow left as they are. ``make eco`` starts from
``6_final.odb`` of the base, which it never writes, and leaves the ECO database,
DEF, GDS and netlist in ``build/flow/eco/`` (``rxbf.odb``, ``rxbf.def``,
``rxbf.gds``, ``rxbf.v``). The constraints of the stepping are
``constraints/eco/rxbf_func.sdc`` and ``rxbf_shift.sdc``, which source the base
files and raise only the hold uncertainty and the data transition limit. The
ECO ran on 8 threads and took about 2 minutes to GDS.

.. image:: img/eco_01.png
   :width: 100%

Cause
-----

Under the stepping's rules the base misses only the transition limit. Its
hold slack stays positive, but with little to spare. The ECO step reports the
base read with the ECO constraints and extracted parasitics::

   eco: before_setup_wns_ps 49.6
   eco: before_hold_wns_ps 0.7
   eco: before_slew_violations 29

The 29 transition misses sit on long transport nets and hold buffer chains,
for example::

   rebuffer22795/Y                       110.00  135.85  -25.85 (VIOLATED)
   rebuffer15994/A                       110.00  134.72  -24.72 (VIOLATED)
   hold25574/Y                           110.00  119.67   -9.67 (VIOLATED)

Fix
---

``flow/eco.tcl`` follows the usual ECO round. It reads the base, extracts it
once for each corner, removes the fillers and opens an incremental global
route. ``repair_design`` then works to 5% under the transition limit and
``repair_timing -hold`` to 2 ps of hold slack, with no cell moves. Setup
repair was not needed, since setup slack stayed at +49.6 ps. Every unchanged
cell is locked while the new and resized cells are legalized. The wires of
each net whose pins changed, or whose cells are new or resized, are destroyed
(940 nets), and the global and detailed routes are redone. Fill and the supply
connections follow, and the flow's own final report and GDS merge write the
outputs.

Every cell and net of the clock network is marked dont_touch for the repair.
In a first run the detailed router moved the wires of three clock leaf nets to
make way for the new ones, so the clock nets without a non-default rule
(574 of 590) are now marked special while it runs, which holds their wires.
Marking the trunk nets special too held them as well, but the router then lost
their wider spacing in 4 places, and half of the registers were clocked up to
3.3 ps later. Holding the leaves alone, the registers' mean clock arrival at SS
moved by 0.2 ps (299.1 to 299.3 ps).

Results
-------

The figures before the ECO are those of the base read with the ECO
constraints. The sign-off figures are worst over SS, TT and FF in both modes.

===============================  ======================  ======================  ===============
Figure                           Base, ECO rules         ECO                     Limit
===============================  ======================  ======================  ===============
Setup slack                      +49.6 ps (flow)         +50.8 ps (flow),        at least 0
                                                         +69.4 ps (sign-off)
Hold slack, 10 ps uncertainty    +0.7 ps (flow)          +6.0 ps (flow),         at least 0
                                                         +6.4 ps (sign-off, FF)
Data transition                  29 nets over, worst     0 over, worst 103.3 ps  110 ps
                                 135.9 ps                (sign-off, SS)
Cells added                      --                      286 (259 hold buffers,  2,500
                                                         27 transition buffers)
Instances resized or moved       --                      199 resized, 0 moved    3% (2,531)
                                                         (0.24% of 84,396)
Hold buffer area                 346.4 um2, 3.26%        368.5 um2, 3.46% of     10%
                                                         10,637.8 um2
Cells removed                    --                      0                       --
Nets rerouted                    --                      914 (sign-off)          --
Router violations                0                       0                       0
SRAM clock lead at SS            31.0 to 40.2 ps         31.2 to 40.4 ps         30 to 40 ps
===============================  ======================  ======================  ===============

The worst sign-off paths are these::

   setup/func/SS 0.069394 ns (at least 0), u_regs.zone_value[15][1]$_DFFE_PP_/QN to u_frame.zone_base[5]$_DFFE_PP_/D
   hold/func/FF 0.006365 ns (at least 0), u_cascade.cas_out_ref[31]$_DFF_P_/QN to u_frame.word_shift[0]$_DFFE_PP_/SI
   slew/func/SS 0 pins over; worst rebuffer3865/A 0.1033 ns (at most 0.11)

``make eco-check`` compares the base and ECO databases and holds the change
counts, the hold buffer area and the frozen parts to their limits::

   eco_check: cells added 286, removed 0, resized 199, moved 0 (0 of them resized too)
   eco_check: PASS instances resized or moved 199, 0.24% of 84396, at most 3%
   eco_check: PASS hold buffer area 3.46% of cell area, at most 10%
   eco_check: PASS macros changed 0 of 23
   eco_check: PASS pins changed 0 of 774
   eco_check: PASS power grid shapes removed 0, added 0, of 162273
   eco_check: PASS clock tree cells changed 0 of 588
   eco_check: PASS clock nets with changed pins 0 of 590
   eco_check: PASS clock nets with changed wires 0 of 590
   eco_check: PASS

``make test-eco-check-fails`` shows that the check fails on a copy of the ECO
database with one clock buffer resized (``clkbuf_4_1_0_core_clk``, BUFx4 to
BUFx6f), on a copy with 2,626 hold buffers moved by one site (3.27% of the
instances with the resized ones), and on a listing cut short.

Sign-off
--------

``signoff run signoff/rxbf_eco.toml`` judges the ECO layout on its own
configuration, with the locked limits, the ECO constraints as its modes, the
base's synthesized netlist and a [frozen] table that starts from the base DEF
and keeps ports, pins, pin order, outline, clock tree and logic. Its clock
entries were meant to raise the least hold uncertainty to 10 ps, but they did
not: for each key the first matching entry binds, and the locked limits, then
setting ``uncertainty_ns = [0.005, 0.028]``, came first through the include.
Sign-off therefore held this run's constraints to a least hold uncertainty of
5 ps; the ECO constraints themselves set 10 ps (and 25 ps between the clocks),
so the slack figures below are at 10 ps all the same. The locked limits have
since left the uncertainties to each configuration, and eco_02 is judged with
10 ps as the least. The first whole run, on 8
threads, passed every check but the record, because ``runs/signoff.csv`` had
no rows for ``rxbf_eco`` yet::

   PASS  frozen       6 of 6 items passed, 462 s
   PASS  slack        36 of 36 items passed, 420 s
   PASS  electrical   13 of 13 items passed, 413 s
   PASS  equiv        6 of 6 items passed, 642 s
   PASS  drc          3 of 3 items passed, 2578 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rxbf_eco: run once with --record, and commit it
   SIGNOFF FAIL rxbf_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The figures of that run were: power 138.8 mW (116.3 mW in the SRAMs, an
estimate), static IR drop 0.77%, clock skew 36.5 ps, clock pin transition
28.4 ps at TT, DRC 0 violations with 44,079 markers in the rules that stock
blocks break too, and ``frozen`` 286 cells added, 199 resized, 0 moved and
0 removed.

As ``signoff help project`` asks, the whole run was then repeated with
``--record``, which wrote the 17 figures of ``rxbf_eco`` to
``runs/signoff.csv`` beside those of ``rxbf``. It took 46 minutes on 8 threads::

   PASS  frozen       6 of 6 items passed, 425 s
   PASS  rtl          7 of 7 items passed, 1797 s
   PASS  drc          3 of 3 items passed, 2664 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxbf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make eco-equiv`` proved the ECO netlist equal to the RTL, as ``make equiv``
does for the placed netlist::

   Verdict: EQUIVALENT (exit 0)
   equivalence: PASS, the placed netlist equals the RTL

Open points
-----------

The ECO is larger than the trial repair of the base under the same rules
predicted (36 cells added, 101 resized). Hold repair, aimed at 2 ps of slack,
added 259 buffers and left +6.0 ps in the flow, and transition repair worked
to 104.5 ps. A run with smaller margins was not tried. Both counts stay far
inside their limits.

The configuration cannot tighten ``[timing] max_slew_ns`` to 0.110 ns, since
the locked limits set 0.160 ns and an included value cannot be changed. The
110 ps limit therefore rests on the ECO constraints, which the electrical
check reads, and on ``make eco-check``, which fails on any transition miss
in the flow. The row ``eco_max_slew`` in ``signoff/pending`` said so; the
locked limits now leave ``max_slew_ns`` to each configuration, the ECO's sets
0.110 ns, and the row is gone.

The SRAM clock lead, already 0.2 ps over the 30 to 40 ps window in the base, is
0.4 ps over at the register file after the ECO (``sram_clock_lead`` in
``signoff/pending``). Figures that touch the SRAMs are estimates, because
their timing views are typical only.

Reproduction
------------

After the merge of the ECO scripts, ``make eco`` in a second build folder,
from the same base, gave the same ECO DEF (header aside) in 87 seconds, and
``make eco-check``, ``make test-eco-check-fails`` and ``make handoff-eco`` ran
on it (the check passed, each bad case failed as expected, and the ten
hand-off views were written).
