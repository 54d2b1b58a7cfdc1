fast_01: the 1.12 GHz speed grade, first layout
===============================================

``make fast`` on 8 threads builds the speed grade from release 1.2's patched
RTL with the grade's patch (``eco/release_1_3``), at 0.892 ns and 1.784 ns,
with the base's floorplan and settings (``flow/config_fast.mk`` changes only
the constraints). The flow runs to the final database in about two minutes,
and the grade's stage then repairs the routed database under the grade's
constraints and adds the spares, in about one more. The layout of this record
was built at commit 2f1aaa2; of its inputs, later commits changed only a
comment in ``constraints/fast/rxbf_func.sdc``, and the grade rebuilt after
that change has the same DEF (SHA-256 ``d09b6cc3...``), as does the release
run ``release_1_3``. The figures come from the stage logs, ``make fast-paths``, the
grade's own checks and the whole sign-off runs named below.

.. image:: img/fast_01.png
   :width: 100%

The zone start copy
-------------------

The grade's RTL patch copies the 16 zone starts (224 bits) into core_clk
registers in the frame controller at every core edge, and the zone lookup
reads the copy (``doc/plan.rst``, Release 1.3). ``make fast-paths`` reports
the worst endpoints of each clock pair and the paths into
``u_frame.zone_base``, on a layout of release 1.2's RTL at the grade's periods
and settings (``PATHS_BEFORE=1``) and on the grade itself, at placement with
ideal clocks and on the flow's routed database with the tree propagated:

==============================  ==================  ==================  ==================  ==================
Worst setup slack, ps           Placed, before      Placed, after       Routed, before      Routed, after
==============================  ==================  ==================  ==================  ==================
cfg_clk to core_clk             +30.1 (tbl_rdata)   +31.7 (tbl_rdata)   +17.0 (zone_base)   +56.2 (tbl_rdata)
Zone lookup (into zone_base)    +51.4 (cfg_clk)     +41.0 (core_clk)    +17.0 (cfg_clk)     +36.6 (core_clk)
core_clk to core_clk            -18.0               -131.6              +24.5               +24.9
==============================  ==================  ==================  ==================  ==================

At placement the paths are estimated before any timing repair, so the
core_clk figures there are only a starting point. The -131.6 ps after the copy
is the core reset's release to ``g_quad[2].u_quad.write``, 20 buffers of
placement estimate, which the repair after the clock tree closed (+25.7 ps at
the tree). On the routed database the zone lookup moved from the worst
cfg_clk to core_clk path at +17.0 ps, with 43 ps of uncertainty, to a core_clk
path at +36.6 ps, and the worst crossing is now the table read-back select at
+56.2 ps. Without the copy, release 1.2's RTL also closed at the grade's
period in this flow, by 17.0 ps, so the copy is margin here rather than the
only way to close. It is kept for that margin and
because it defines the edge at which a zone start write takes effect.

Stages
------

========================  ==========  ===========  =========  ===========  ==============
Stage                     Setup, ps   Hold, ps     Cells      Cell area    Hold buffers
========================  ==========  ===========  =========  ===========  ==============
Clock tree and repair     +25.7       +10.0        91,027     11,779 um2   2.56% of area
Global route              +19.6       +10.1        91,684     11,876 um2   3.39%
Routed (flow)             +24.9       +7.9         91,684     11,876 um2   3.39%
Repaired and spares       +24.9       +9.3         92,312     11,955 um2   3.38%
========================  ==========  ===========  =========  ===========  ==============

The floorplan is the base's: the grade's DEF holds the base's pins, special
nets (the power grid) and macro placements line for line, so nothing inside
the outline had to change. Synthesis gave 56,044 cells, 9.2% of them SLVT, with 11,686 registers. The
repair stage found no setup, hold, transition or capacitance miss at the
grade's constraints, resized or added 42 cells and routed 83 nets again. The
spare stage placed 600 spares in 42 clusters by ECO 2's recipe and routed them
without a violation::

   spares: spare_cells 600
   spares: spare_kind flop 87
   spares: spare_buffer_distance_um 44.9 g_lane\[0\].u_lane.sample_new\[1\]$_DFFE_PP_
   spares: route_violations 0

Own checks
----------

=======================================  ========================================  ==========
Check                                    Result                                    Target
=======================================  ========================================  ==========
Utilization (final check)                48.00%                                    40 to 52%
SLVT share                               6.62% (6,108 of 92,312 cells)             at most 25%
Clock transition, SS and FF              53.04 and 44.79 ps                        at most 60
Skew at port registers, core_clk SS      12.90 ps                                  44.6 ps
Skew at port registers, cfg_clk SS       12.17 ps                                  89.2 ps
Hold buffer area                         3.38%                                     at most 10%
SRAM clock lead at SS                    33.23 to 38.49 ps over 24 pins            30 to 40
Spares, reach to a buffer and a flop     600; 44.90 um and 93.10 um                50, 100 um
Scan chains                              16 of 730 to 731 flops, 5 lockups         mean + 1
Four-state check after reset             RTL and routed netlist pass
Equivalence (routed netlist to RTL)      EQUIVALENT
Copy point                               320 cases, RTL and routed netlist pass
Abutment of two grade slices (SS)        setup +408.0, hold +151.8 ps; 330.0 ps    positive
                                         of the period left for skew
=======================================  ========================================  ==========

Chains 7 and 15 hold 731 flops and shift out inverted; the other 14 hold 730
and do not. The 87 unused spare flops stay outside the chains. The abutment
check took sign-off's parasitics of the first whole run below; at FF its hold
slack is +83.4 ps.

Sign-off
--------

The first whole run (``signoff run signoff/rxbf_fast.toml``) passed 29 checks
and failed only ``record``, since ``runs/signoff.csv`` had no row for the
grade yet. The run with ``--record`` wrote the rows and ended as follows::

   PASS  bench        15 of 15 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  gatesim      22 of 22 items passed, 291 s
   PASS  ir           2 of 2 items passed, 620 s
   PASS  drc          3 of 3 items passed, 660 s
   PASS  rtl          7 of 7 items passed, 703 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxbf_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures give setup +29.4 ps at SS and hold +8.9 ps at FF, 0 DRC
violations, a static drop of 0.94% (6.60 mV), coverage of 100% of lines and
branches and 28 of 30 mutants caught, as in release 1.2.

Power at the workload, sign-off's estimate with the specification's macro
powers (scaled by 1.121 / 1.06 for the grade):

==========================  =================  =================
Figure                      Base (943 ps)      Grade (892 ps)
==========================  =================  =================
Total                       138.7 mW           147.6 mW
SRAMs                       116.3 mW           122.9 mW
Rest                        22.4 mW            24.7 mW
==========================  =================  =================

The base's figures are those of the release run release_1_2 (ECO 3, with the
grade's function at 943 ps, read 138.8 mW there); the grade's come from the
runs above. The grade runs the workload in 12.48 us against the base's
13.19 us, so its energy for the workload (1,842 nJ) is within 1% of the
base's. Nothing here was left unchecked among the
grade's targets; the routed timing of release 1.2's RTL at the grade's period
was read from the flow's report only, and no sign-off run was made of it.
