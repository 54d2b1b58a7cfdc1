eco2_02: ECO 2 with placed new cells and its own clock leaves
=============================================================

These four layouts follow ``runs/eco2_01.rst`` with ``make eco2`` on 8
threads. They spread the new cells by global placement and rework the leaf
buffers of the new flops until every clock target held. The last, at commit
b7ed0b3, is the ECO 2 database of the production stepping.

.. image:: img/eco2_02.png
   :width: 100%

Global placement of the new cells
---------------------------------

The patch stage now starts each new cell at the mean of its pins, locks every
old cell, and runs global placement at a target density of 0.65 on the new
cells alone, then legalizes them. The full adders of the products and the
subtract stay close together, and the repair has far less to do:

=================================  ============  ============
Patch stage                        eco2_01       eco2_02
=================================  ============  ============
Setup before repair (placement)    −830.2 ps     −159.9 ps
Setup after repair (placement)     +14.8 ps      +14.8 ps
Cells added by the repair          726           214
=================================  ============  ============

Clock leaves of the new flops
-----------------------------

The envelope's gated clock tree has 26 leaves of 26 to 42 flops each, so the
101 new flops on it get leaf buffers of their own. The ECO check compares the
arrival of every kept register and SRAM clock pin with ECO 1 at SS, and three
layouts missed its 5 ps or another clock target:

* Five BUFx12f buffers, each at its group of flops, three of them on the
  parent net ``clknet_2_1__f__013185_``. Leaves 3 to 7 of that parent came
  10.5 to 12.3 ps late (187 pins over 5 ps), and the SRAM lead reached
  40.03 ps in the final check, because the core_clk registers' mean arrival
  rose.
* Four BUFx6f buffers, one on each of the four parent nets, each at its group
  of flops. The parent ``clknet_2_0__f__013185_`` grew from 137.5 to 158.2 um
  to reach its new buffer, and its leaf ``clknet_leaf_1__013185_`` came
  5.3 ps late. Two new frame flops on ``clknet_leaf_311_core_clk`` took its
  wire from 20.9 to 32.8 um and its flops 5.1 ps later (22 pins over 5 ps).
* The BUFx6f buffers beside a leaf buffer of their parent, and port-tree
  flops one to a leaf. The new leaves now ran from the parent's taps to their
  flops, and the weak buffer's clock transition reached 60.1 ps.

The final layout places BUFx10 buffers (half the input of the tree's BUFx12f
leaves) beside a leaf buffer of their parent, one on each of the four parent
nets, each for 25 or 26 flops grouped by halving their box. The 16 new
``core_clk`` and 9 new ``cfg_clk`` flops join the leaf with the nearest pin,
one to a leaf. This layout also carries the corrected patch with every reused
net proved (``runs/eco2_patch.rst``).

Results
-------

``make eco2-check`` (against ECO 1), ``make final-check-eco2`` and
``make scan-check-eco2`` pass on it, and ``make eco2-equiv`` proves it equal to
the patched RTL::

   eco_check: PASS cells added 1890, at most 2500
   eco_check: PASS instances resized or moved 43, 0.05% of 83365, at most 3%
   eco_check: clock arrival shifts at SS of 11332 kept register and SRAM clock pins: 6937 within 0.5 ps,
              3050 from 0.5 to 1 ps, 674 from 1 to 2 ps, 671 from 2 to 5 ps, 0 over 5 ps
   eco_check: PASS clock arrival shift +4.39 ps at u_tree_null_b.line_sum\[6\]$_DFF_P_/CLK (292.18 to 296.57 ps), at most 5 ps
   final_check: PASS clock_slew_slow 55.84 ps at clkbuf_leaf_306_core_clk/A of 12117 pins, at most 60 ps
   final_check: PASS sram_clock_lead 39.84 ps at g_lane[15].u_bank.u_ram/clk, 30 to 40 ps
   scan_check: balance PASS longest chain 6 holds 716 flops, the mean is 715.62, at most 716.62
   equivalence: PASS, the ECO 2 netlist equals the patched RTL

=================================  ==================  ==================
Figure                             ECO 1               ECO 2
=================================  ==================  ==================
Setup WNS / TNS (flow, SS)         +21.3 / 0 ps        +21.3 / 0 ps
Hold WNS (flow, 10 ps)             +6.8 ps             +6.2 ps
Transition violations (110 ps)     0                   0
Cells                              74,241              75,087
Cell area                          10,520 um2          10,650 um2
Utilisation (final check)          45.9%               46.05%
Hold buffer area                   3.15%               3.14%
SLVT share                         6.77%               7.16%
Clock transition SS / FF           —                   55.84 / 46.43 ps
SRAM clock lead, SS                32.5–39.2 ps        33.03–39.84 ps
Scan flops, chains                 11,324, 707/708     11,450, 715/716
Scan wire in the chains            37.9 mm             36.6 mm
Cells added / removed              —                   1,890 / 1,044
Resized or moved                   —                   43 (0.05%)
Largest kept clock pin shift       —                   +4.39 ps
Global route overflow, DRC         0, 0                0, 0
=================================  ==================  ==================

The ECO 1 column's utilisation, SLVT share and lead are those of the release
1.0 run (``runs/release_1_0.rst``); the rest are the flow's figures of the
ECO 1 database. The chains of ECO 2 and their inversions:

======  =====  ===============  ==========  ==============
Chain   Flops  Lockup latches   Inverters   ``scan_out``
======  =====  ===============  ==========  ==============
0       715    0                14          inverted
1       715    0                14          inverted
2       715    0                18          inverted
3       715    0                4           inverted
4       715    0                10          inverted
5       715    1                16          inverted
6       716    1                16          as shifted in
7       716    1                20          as shifted in
8       716    1                14          as shifted in
9       716    1                8           as shifted in
10      716    0                4           as shifted in
11      716    0                2           as shifted in
12      716    0                10          as shifted in
13      716    0                4           as shifted in
14      716    0                10          as shifted in
15      716    0                32          as shifted in
======  =====  ===============  ==========  ==============

Margins and what is left
------------------------

The SRAM lead is 0.16 ps inside its limit, since it counts from the mean
arrival of the core_clk registers, which the 101 new envelope flops on the
late gated branch raise. The largest clock shift is 0.61 ps inside its limit,
from the new leaf buffers' load on the gated tree's parent nets. The flow's
setup and hold figures here come
from the layout's own extraction; the sign-off figures are in
``runs/eco2_signoff_01.rst``.
