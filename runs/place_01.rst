place_01: first placement at 0.943 ns
======================================

The first full-size netlist (16 lanes) was synthesized and placed at
0.943 ns with scan flops, lockup latches, clock-gate cells, 5% derates and
the 28 ps setup uncertainty in. No setup repair had run yet, so the slack
shows the RTL's own structure.

.. image:: img/place_01.png
   :width: 100%

Results
-------

=====================================  ======================================
Figure                                 Value
=====================================  ======================================
Cells after synthesis                  52,094 (10,440 registers)
Standard-cell area after synthesis     7,244 um2, with 19,944 um2 of SRAMs
SLVT share of placed cells             11.6% (8,001 of 68,720)
Scan                                   16 chains of 652 to 653 flops, 8 lockup latches
Die and core                           515.6 x 116.4 um and 513.4 x 114.2 um
Macro row                              483.84 um
Utilisation after placement            50.8% (cells, taps and macros)
WNS and TNS at SS                      -126.7 ps and -8051 ps, 137 endpoints
=====================================  ======================================

From the detailed placement report::

   tns max -8051.02
   wns max -126.72

Diagnosis
---------

Most failing endpoints were the lanes' sample registers. One capture select
was decoded in the capture unit and drove the capture enables of all 16 lanes
across the 500 um strip in the same cycle, which took about 700 ps of wire and
buffers (-105.5 ps, 106 endpoints, and -126.7 ps at ``u_capture.pending``).
The 16 x 8 weight multipliers in one stage missed by up to 89 ps, and the
frame tag drove the cascade adder directly (-86.8 ps). The tree root with the
group accumulation missed by 19 ps.

The placed utilisation is 50.8% against the 46% target, because the core was
sized from the planned 7,000 um2 of cells, while placement alone already holds
9,574 um2. The outline is to be set from the measured area at RTL freeze.

Fix
---

The decoded capture controls get their own register stage and a transport
register under the banks, the multipliers take two stages, and the frame tag
is registered before the cascade adder. These land in the RTL and are judged
at the next placement.

Not checked
-----------

Hold, the clock tree, routing and the shift mode's timing were not run.
