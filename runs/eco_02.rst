eco_02: production-stepping ECO on route_06
============================================

The production stepping signs off with 10 ps of hold uncertainty (25 ps between
``core_clk`` and ``cfg_clk``) and a 110 ps transition limit on data nets. This
run applies them as an ECO to the routed base of route_06 with ``make eco``, on
8 threads, with the scripts of commit f895d75. The ECO database is the one
of the production stepping.

.. image:: img/eco_02.png
   :width: 100%

The base's hold as the ECO reads it
-----------------------------------

In eco_01 the ECO step read the route_05 base under the stepping's rules with
+0.7 ps of hold slack, while the trial repair of the base
(``6_final_eco_rules``) gave +3.7 ps on the same database under the same
rules. The ECO's hold repair aims at the first. The two sessions read the same
libraries at both corners, extract with the same rules, read the extraction
once for each corner with ``read_spef -corner``, propagate the clocks and set
the same uncertainties, case analysis and transition limits. The constraints
that each session writes back with ``write_sdc`` differ in one thing only, the
reference registers of the port budgets.

The port budgets in ``constraints/rxbf_common.sdc`` name as reference the
register whose clock arrival lies nearest the mean at the moment the
constraints are read. The ECO step read its constraints straight after the
database, before the extraction, when the timer sees no wires, and took
``g_lane[13].u_lane.sample_new[14]``, which the clock reaches 7.2 ps ahead of
the registers' mean at FF (154.9 ps). The trial read ``6_final.sdc``, in which
``write_sdc`` had fixed the register chosen after the clock tree on placement
estimates, ``g_quad[3].u_quad.sum_r[20]``, 4.3 ps ahead. Sign-off extracts
first and reads the constraints after. In both sessions the worst hold path
came from a front-end input, and its capture side was the same to the
picosecond::

   ECO step
      1.10  147.69 ^ g_lane[13].u_lane.sample_new[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      4.41  152.10 v fe_data[354] (in)
      0.05  191.00 v g_lane[14].u_lane.sample_port[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
               0.74   slack (MET)

   trial repair
      0.43  150.63 ^ g_quad[3].u_quad.sum_r[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      4.41  155.05 v fe_data[354] (in)
      0.05  193.95 v g_lane[14].u_lane.sample_port[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
               3.69   slack (MET)

Each reading below is one short session on a copy of the route_05 base, and
only the constraints and the moment they are read change:

==========  =================================  ==================  =====================================  ========  =========
Session     Constraints                        Read                Reference register                     Arrival   Hold WNS
==========  =================================  ==================  =====================================  ========  =========
ECO step    ``flow/eco_layout.sdc``            before extraction   ``g_lane[13].u_lane.sample_new[14]``   147.7 ps  +0.7 ps
ECO step    ``6_final.sdc`` and the rules      before extraction   ``g_quad[3].u_quad.sum_r[20]``         150.6 ps  +3.7 ps
Trial       ``6_final.sdc`` and the rules      before extraction   ``g_quad[3].u_quad.sum_r[20]``         150.6 ps  +3.7 ps
ECO step    ``flow/eco_layout.sdc``            after extraction    ``g_lane[3].u_lane.index_carry[1]``    154.9 ps  +6.0 ps
Trial       ``flow/layout.sdc`` and the rules  after extraction    ``g_lane[3].u_lane.index_carry[1]``    154.9 ps  +6.0 ps
==========  =================================  ==================  =====================================  ========  =========

Read after the extraction, the budgets count from a register at the mean. The
worst hold is then +6.0 ps at a scan link that no budget touches, and the
sign-off slack check of that base under the ECO constraints finds the same
endpoint worst at +5.4 ps at FF. ``flow/eco.tcl`` therefore reads the ECO
constraints after the extraction of each corner, and
``flow/eco_rules_report.tcl`` reads the database, extracts, then reads
``flow/layout.sdc`` and adds the stepping's rules. The router option
``-output_maze``, which the router ignored with a warning, is gone.

On the route_05 base the fixed scripts made a smaller ECO with the same
sign-off slack (both runs on 4 threads, from one copy of the base):

================================  =========================  =========================
Figure                            eco_01 scripts             Fixed scripts
================================  =========================  =========================
Base hold, ECO step               +0.7 ps                    +6.0 ps
Base hold, trial repair           +3.7 ps                    +6.0 ps
Cells added                       286                        209
Instances resized or moved        199 and 0 (0.24%)          155 and 0 (0.18%)
Nets rerouted                     940                        701
Hold after the ECO, sign-off      +6.4 ps at FF              +6.4 ps at FF
Setup after the ECO, sign-off     +69.4 ps                   +68.7 ps
Worst data transition, sign-off   103.3 ps                   103.3 ps
================================  =========================  =========================

On route_06 the two readings agree: the ECO step reads -0.5 ps, and so does
``6_final_eco_rules``.

Results
-------

The ECO repairs transitions to 15% under the limit and hold to 2 ps of slack,
with every unchanged cell locked, routes the touched nets again and holds the
clock leaf nets as special nets while the router runs.

A first ECO on this base repaired transitions to 5% under the limit, as
eco_01 did. It added 372 cells and resized 260, and passed ``make eco-check``
with no transition over 110 ps in the flow, but its whole sign-off run failed
the electrical check on one inverter's net::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst rebuffer23048/A 0.1127 ns (at most 0.11), rebuffer23047/Y 0.1124 ns (at most 0.11)

The ECO session, with the flow's extraction read at each corner, put that pin
at 100.8 ps, 12% under sign-off's figure. Repair now works to 15% under the
limit, which the run below used.

::

   eco: before_setup_wns_ps 19.8
   eco: before_hold_wns_ps -0.5
   eco: before_slew_violations 24
   eco: repaired_hold_wns_ps 6.8
   eco: repaired_slew_violations 0
   eco: 1178 cells new or resized
   eco: nets_rerouted 2269

The figures before the ECO are those of the base read with the ECO
constraints in the ECO session. The sign-off figures are worst over SS, TT
and FF in both modes.

===============================  ======================  ==========================  ===============
Figure                           Base, ECO rules         ECO                         Limit
===============================  ======================  ==========================  ===============
Setup slack                      +19.8 ps (flow)         +21.3 ps (flow),            at least 0
                                                         +34.7 ps (sign-off)
Hold slack, 10 ps uncertainty    -0.5 ps (flow)          +6.8 ps (flow),             at least 0
                                                         +6.4 ps at FF (sign-off)
Data transition                  24 nets over            0 over, worst 102.0 ps      110 ps
                                                         (sign-off, SS)
Cells added                      --                      627                         2,500
Instances resized or moved       --                      551 (0.67% of 82,738)       3%
Hold buffer area                 300.6 um2, 2.87%        331.5 um2, 3.15%            10%
Nets rerouted                    --                      2,269                       --
Router violations                0                       0                           0
SRAM clock lead at SS            32.1 to 38.9 ps         32.5 to 39.2 ps             30 to 40 ps
===============================  ======================  ==========================  ===============

``make eco-check`` compares the base and ECO databases::

   eco_check: cells added 627, removed 0, resized 551, moved 1 (1 of them resized too)
   eco_check: PASS instances resized or moved 551, 0.67% of 82738, at most 3%
   eco_check: PASS hold buffer area 3.15% of cell area, at most 10%
   eco_check: PASS macros changed 0 of 23
   eco_check: PASS pins changed 0 of 774
   eco_check: PASS power grid shapes removed 0, added 0, of 162273
   eco_check: PASS clock tree cells changed 0 of 630
   eco_check: PASS clock nets with changed pins 0 of 632
   eco_check: PASS clock nets with changed wires 0 of 632
   eco_check: PASS transition violations 0 against the ECO's limits in the flow, none allowed
   eco_check: PASS

``make eco-equiv`` proved the ECO netlist equal to the RTL (EQUIVALENT, exit
0), and ``make final-check-eco`` passed (SRAM clock lead 32.5 to 39.2 ps, worst
clock transition 54.8 ps at SS, hold buffers 3.15%, SLVT 6.77%). The one cell
that moved is a resized one that legalization shifted.

Whole sign-off run
------------------

``signoff run signoff/rxbf_eco.toml --record`` on this layout, with the files
of commit 0bac7ee, took 29 minutes. The configuration holds the stepping's
targets itself: 110 ps of data transition and at least 10 ps of hold
uncertainty (25 ps between the clocks in the constraints)::

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rxbf_eco: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

The worst paths and the frozen parts::

   setup/func/SS 0.034665 ns (at least 0), u_regs.zone_value[4][2]$_DFFE_PP_/QN to u_frame.zone_base[5]$_DFFE_PP_/D
   hold/func/FF 0.006429 ns (at least 0), u_cascade.cas_out_ref[28]$_DFF_P_/QN to u_cascade.sum_null_a[1]$_DFF_P_/SI
   slew/func/SS 0 pins over; worst _099771_/C 0.102 ns (at most 0.11)
   frozen ports, pins, pin_order, outline, clock_tree, logic: 0 changes each

Power is 138.7 mW (estimate: SRAM power from the specification), the static
IR drop 0.72% on VDD, and the DRC deck left 45,580 markers in the 12 rules
that stock blocks break too, with no violation.

Reproduction
------------

``make final eco`` at commit 7f66df1, in an empty build folder on 8 threads,
gave the same base DEF and the same ECO DEF, byte for byte.

Not checked
-----------

Figures that touch the SRAMs are estimates, because their timing views are
typical only.
