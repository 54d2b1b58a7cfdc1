route_01: first routed slice and the first whole sign-off run
==============================================================

The pipelined RTL of place_02 was taken through the clock tree, routing, fill
and GDS, and the whole sign-off ran on that layout. The SRAM clock lead was
aimed at 32 ps on placement estimates; otherwise the flow is the one committed
in ca9d30b.

.. image:: img/route_01.png
   :width: 100%

Layout
------

=====================================  ======================================
Figure                                 Value
=====================================  ======================================
Setup WNS (flow, both corners)         +6.9 ps after routing (+20.7 ps at global route)
Hold WNS (flow, both corners)          +8.1 ps
Global-route overflow                  0 edges
Router violations                      0
Cells and cell area                    78,927 placed, 10,848 um2
Utilisation                            52.5%
Hold buffers                           6,761, 560.6 um2 (5.17% of cell area), 3,782 at SRAM inputs
SRAM clock lead at SS                  20.9 to 41.8 ps (the history register file is the low one)
=====================================  ======================================

Whole sign-off run
------------------

The run took 64 minutes, most of it in DRC. Its summary line::

   SIGNOFF FAIL rxbf (not signed off): 25 passed; failed: bench, gatesim,
   structure, record; not applicable: frozen, antenna, rebuilt, levels, faults

=====================  ==========  ===================================================
Check                  Result      Figure or cause
=====================  ==========  ===================================================
slack                  pass        setup +27.7 ps (func, SS), hold +7.3 ps (func, FF)
clocks                 pass        skew 38.2 ps, port skew 17.3 ps, clock slew 29.9 ps
electrical             pass
lvs, drc               pass        40,578 markers in 13 rules that stock blocks break too
routing, placement     pass        708,026 um of wire, 0 router violations
grid, ir, power        pass        133.6 mW, 0.72% static drop (5.0 mV)
equiv, rtl             pass        1,170 of 36,326 points rest on random cycles
crossings, sdc,        pass
constrained,
exceptions, corners,
parasitics, macros
coverage, mutants      pass        28 of 30 caught, 20 of 20 in control logic
structure              fail        scan lockup latches, constant bit 0 of the AXI
                                   responses and the ignored address bits 1..0
bench                  fail        the testbench was being edited during the run
gatesim                fail        the testbench judged the AXI outputs before the
                                   power-up reset had acted (all-ones start)
record                 error       no runs/signoff.csv row yet
=====================  ==========  ===================================================

Fixes that followed
-------------------

* The lockup latches, the constant response bit and the ignored address bits
  are by design, and stand under ``[[allow]]`` with their reasons.
* The testbench no longer judges an AXI response before the power-up reset has
  acted. The bench and gate-level simulation checks then passed (18 of 18) on
  this layout's netlists.
* The next whole run records its figures in ``runs/signoff.csv``.
* The SRAM clock lead aim was lowered to 30 ps for route_02, because the
  routed leads reached 41.8 ps.

Not checked
-----------

The outline is the planned one, so utilisation is 52.5% against 46%. Power and
IR drop are estimates, since the SRAM power comes from the figures of the
specification and their Liberty views are typical only.
