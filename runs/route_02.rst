route_02: routed slice with the SRAM clock branch tuned to a 30 ps lead
========================================================================

This run is the layout that the committed flow rebuilds (``make final``). It
repeats route_01 with the SRAM clock lead aimed at 30 ps on placement
estimates instead of 32, because route_01's routed leads came out at 34.8 to
41.8 ps against the 30 to 40 ps window. The RTL is that of place_02.

.. image:: img/route_02.png
   :width: 100%

Results by stage
----------------

==============  ========  =====  ==========  ========  ===========  ==========================  ============
Stage           WNS (ps)  TNS    Hold (ps)   Overflow  Router DRC   Cell area and utilisation   Hold buffers
==============  ========  =====  ==========  ========  ===========  ==========================  ============
Clock tree      +14.2     0      +10.0       --        --           10,697 um2, 52.3%           5,312
Global route    +33.5     0      +10.1       0         --           10,872 um2, 52.6%           6,673
Routed          +41.5     0      +4.8        0         0            10,872 um2, 52.6%           6,673
==============  ========  =====  ==========  ========  ===========  ==========================  ============

The flow's figures are the worst over the slow and fast corners with the
extracted parasitics of each. Sign-off's timing groups (slack, electrical and
clocks) were then run on this layout:

=====================================  =========================================
Sign-off figure                        Value
=====================================  =========================================
Setup slack, func, SS                  +48.3 ps
Hold slack, func, FF                   +8.2 ps
Hold slack, shift, FF                  +10.9 ps
Clock latency (mean)                   291.9 ps core_clk, 294.7 ps cfg_clk
Clock skew                             41.0 ps
Skew at port registers                 15.2 ps against a 47.15 ps limit
Clock pin transition at TT             29.0 ps, none over 60 ps
Data transition                        worst 133 ps against 160 ps
Verdict of those groups                all items pass
=====================================  =========================================

Clock structure (review finding R9)
-----------------------------------

The 24 SRAM clock pins are detached before the tree is built and given their
own branch from the port, with two leaf drivers at the top of each pin
channel, one beside each clock pin. Sized delay cells set the lead, and
buffers after the cfg_clk port balance the two trees at both corners
(cfg_clk minus core_clk: +8.6 ps at SS, -0.5 ps at FF).

* Transition at the SRAM clock pins is 23 to 26 ps on the 22 RAMs and 47 ps on
  the history register file, worst corner for each pin. Register clock pins
  are at most 41 ps.
* The RAMs lead the core_clk register mean by 32.7 to 40.4 ps at SS (one pin,
  ``u_table_r``, is 0.4 ps over 40) and by 11.6 to 19.4 ps at FF, since a delay
  offset shrinks with the corner.
* The history register file leads by only 21.7 ps. Its clock comes out of the
  envelope's clock gate, so its branch can start no higher than the gate.

Hold buffers (review finding R8)
--------------------------------

Of the 6,673 hold buffers (552.6 um2, 5.08% of cell area), 3,862 sit in chains
ending at SRAM inputs, so the plan's "about one each" does not hold for data
pins:

===============================================  =====  ============  =======
SRAM inputs                                      Pins   Hold buffers  Per pin
===============================================  =====  ============  =======
Table write data (from the cfg_clk staging)      768    2,138         2.8
Bank write data                                  1,024  1,648         1.6
Bank addresses                                   128    55            0.4
===============================================  =====  ============  =======

The table write data come from the staging register on cfg_clk and carry the
20 ps cross-clock hold uncertainty. Reaching one buffer a pin would need a lead
of 30 to 40 ps at FF (about 65 to 80 ps at SS), or the staging register on
core_clk.

Base reported under the ECO's rules
-----------------------------------

With the hold uncertainty raised to 10 ps and data transition held to 110 ps,
the routed base has a hold WNS of -0.2 ps and 21 nets over 110 ps. A trial
repair predicts what the ECO will spend::

   trial_hold_wns_ps 5.0
   trial_slew_violations 3
   predicted_cells_added 55
   predicted_instances_resized 197
   predicted_instances_moved 7
   predicted_instances_touched_pct 0.23
   predicted_hold_buffer_area_pct 5.00

That is 55 of the 2,500 cells allowed, 0.23% of instances against 3%, and
hold buffers at 5.00% of cell area against 10%.

History of the settings
-----------------------

* The stock tree put the SRAMs inside the register tree (216 ps against up to
  403 ps of insertion) and needed 2,316 hold buffers at no margin.
* A branch built by hand from the port had long wires and came out 35 ps
  early at SS but 15 ps late at FF, so it was dropped.
* Taps at mid-level tree buffers moved between rounds, and loading the
  envelope's gate made the gated registers about 100 ps late.
* A 50 ps leaf transition aim left 70 ps at clock pins after repair, so the aim
  is 40 ps. A 30 ps skew bound let repair move register arrivals, so the tree
  builder gets no skew on purpose.
* At the platform's quarter routing margin on every layer, 165 gcell edges
  overflowed, all in the band below the D0/D1 pin channel, each with free
  tracks left. Keeping a tenth of M2 and M3 and none above gave no overflow,
  but the tightest gcell is at 116% of what detailed routing can fill.
* The first routed pass missed setup by 1.7 ps, so repair keeps a 10 ps setup
  margin.

The project's own checks on the final netlist
----------------------------------------------

``make xcheck scan-check CHECK_STAGE=6_final`` on this layout passed: no
control output is unknown after reset, with the envelope off and on, and all
16 chains shift a 512-bit pattern through after 707 or 708 cycles, three of
them inverted. Rebuilding the layout from synthesis at 4 threads instead of 8
took 9 minutes and gave the same DEF, apart from its header line.

Whole sign-off run
------------------

After the timing groups, the whole sign-off ran on this layout with
``--record``, which wrote ``runs/signoff.csv``. It took 42 minutes on 8 jobs::

   SIGNOFF PASS rxbf: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Its main figures: setup +48.3 ps, hold +8.2 ps, 133.7 mW, 0.71% static IR
drop, utilisation 53.0% (sign-off's count, taps included), 38,810 DRC markers
all in the 13 rules that stock blocks break too, mutants 28 of 30 and 20 of 20
in control logic, 18 of 18 gate-level runs.

Not checked
-----------

Figures that touch the SRAMs are estimates, because their timing views are
typical only. The outline gives 52.6% utilisation against the 46% target.
