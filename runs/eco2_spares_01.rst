eco2_spares_01: spare cells in ECO 2
====================================

This run adds the spare cells to ECO 2 as the last base-layer stage of its
flow (``flow/eco2_spares.tcl``, after the repair), with ``make eco2`` on 8
threads. ECO 2 keeps its patch, function and clock tree. The recipe and the
cluster plan are derived in ``doc/plan.rst`` (Release 1.2). The layout was
rebuilt from an empty build folder at commit d196eda, and every figure below
comes from that build's own checks: ``make final-check-eco2``,
``make eco2-check`` and ``make scan-check-eco2``. The sign-off figures come
from the whole run named under Sign-off below.

.. image:: img/eco2_spares_01.png
   :width: 100%

Spares
------

594 spare cells in 41 clusters: 29 full clusters of 18 cells and 12 groups of
6. Counted by kind (final check)::

   final_check: PASS spare_cells 594 spare cells, 1 to 600
   final_check: PASS spare_kinds flop 87 on SDFHx1_ASAP7_75t_R
   final_check: PASS spare_kinds inv 82 on INVx1_ASAP7_75t_R
   final_check: PASS spare_kinds buf2 41 on BUFx2_ASAP7_75t_R
   final_check: PASS spare_kinds buf4 41 on BUFx4_ASAP7_75t_R
   final_check: PASS spare_kinds nand2 29, nor2 29, and2 29, or2 29, aoi21 29, oai21 29,
                aoi22 29, oai22 29, xor2 29 (one line each in the report)
   final_check: PASS spare_kinds tiehi 41 on TIEHIx1_ASAP7_75t_R
   final_check: PASS spare_kinds tielo 41 on TIELOx1_ASAP7_75t_R
   final_check: PASS spare_kinds 594 spare cells in 15 kinds, 594 counted

Cluster centres, from the final check (um, from the die's lower left
corner):

===================  =====  ============================================
Clusters             Cells  Centres
===================  =====  ============================================
band00 to band09     18     x = 20.0, 55.4, 98.7, 142.4, 186.1 at y = 20
                            and 62 (two rows under the banks)
band10 to band12     18     (230.2, 33.0), (275.7, 33.1), (320.9, 33.1)
                            (one row under the tables)
band13 to band22     18     x = 365.3, 408.9, 452.1, 495.9, 533.2 at
                            y = 20 and 62
regs                 18     (286.7, 37.6)
status               18     (317.3, 21.9)
frame                18     (317.5, 17.7)
table_ctrl           18     (273.5, 33.9)
cascade              18     (365.2, 17.5)
envelope             18     (492.7, 38.9)
channel0 to 3        6      x = 55.6, 98.9, 142.2, 185.9 at y = 117.1
channel4 to 6        6      x = 230.2, 275.6, 321.0 at y = 108.1
channel7 to 10       6      x = 365.5, 409.0, 452.5, 495.9 at y = 117.1
gap0                 6      (252.3, 2.4), at the cell farthest from a
                            planned buffer
===================  =====  ============================================

The largest distances, as Manhattan distance between cell centres (final
check)::

   final_check: PASS spare_buffer_distance 45.20 um from g_lane\[14\].u_lane.sample_old\[20\]$_DFFE_PP_
                at (519.9, 96.0) um, at most 50 um
   final_check: PASS spare_flop_distance 93.00 um from load_slew18718 at (234.9, 121.9) um, at most 100 um

Every spare input is tied to its cluster's tie-low cell, the flops' clock,
scan enable and scan input among them, and every output is open. The scan
check counts the spare flops off the chains::

   scan_check: balance PASS longest chain 6 holds 716 flops, the mean is 715.62, at most 716.62
   scan_check: spare flops outside the chains: 87 (SDFHx1_ASAP7_75t_R 87), 87 of them unused

A first layout abutted spares, and left a used output pin next to a tied
input that the router could not reach from M2 in a metal-only change; the
stage now gives each spare one free site on each side (commit b92a71e).

The ECO 2 check against ECO 1
-----------------------------

::

   eco_check: PASS cells added 2484 (594 spare cells, 1890 others), at most 2500
   eco_check: PASS instances resized or moved 43, 0.05% of 83365, at most 3%
   eco_check: PASS clock tree cells changed 0 of 630
   eco_check: PASS clock arrival shift +4.40 ps at u_tree_null_b.line_sum\[6\]$_DFF_P_/CLK
              (292.18 to 296.59 ps), at most 5 ps
   eco_check: PASS setup slack +21.3 ps in the flow, at least 0
   eco_check: PASS hold slack +6.2 ps with the ECO's uncertainty in the flow, at least 0

ECO 2 before and after the spares
---------------------------------

"Before" is release 1.1's ECO 2 (``runs/release_1_1.rst`` and
``runs/eco2_02.rst``), "after" this run.

=================================  ==================  ==================
Figure                             Before              After
=================================  ==================  ==================
Cells                              75,087              75,681
Cell area                          10,650 um2          10,727 um2
Utilisation (final check)          46.05%              46.17%
SLVT share (final check)           7.16%               7.11%
Hold buffer area (final check)     3.14%               3.11%
Clock transition SS / FF           55.84 / 46.43 ps    55.84 / 46.43 ps
SRAM clock lead at SS              33.03–39.84 ps      33.03–39.84 ps
Largest kept clock pin shift       +4.39 ps            +4.40 ps
Cells added against ECO 1          1,890               2,484 (594 spares)
Setup WNS (flow, SS)               +21.3 ps            +21.3 ps
Hold WNS (flow, FF, 10 ps)         +6.2 ps             +6.2 ps
Scan chains                        715 / 716           715 / 716
=================================  ==================  ==================

Sign-off
--------

ECO 2 is signed off again as ``rxbf_eco2``; the frozen clock tree lists the
87 spare flops under ``except`` (``spare_*_flop_*``), since sign-off counts a
spare flop as a new sink although its clock is tied low. The whole run on
this layout is ``signoff_eco2_03``:

``signoff run signoff/rxbf_eco2.toml`` (build folder ``signoff_eco2_04``,
29 minutes, after ``make handoff-eco2``)::

   PASS  rebuilt      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 267 changes
   PASS  equiv        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS rxbf_eco2: 31 passed; not applicable: antenna, levels, faults

Setup slack +34.5 ps at SS (+34.6 ps before the spares), hold slack +6.0 ps
at FF (+6.0 ps), worst data transition 101.7 ps (``_095310_/A2``), port skew
18.0 ps, power 138.8 mW. Sign-off's ``frozen`` figures against ECO 1 count
2,443 cells added, 1,044 removed and 43 resized. The run before it
(``signoff_eco2_03``) gave the same checks and figures but failed
``rebuilt``, since the ECO 2 hand-off views had not been written in the new
build folder.
