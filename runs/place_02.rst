place_02: pipelined capture, multipliers, trees and cascade
===========================================================

The RTL was changed at the causes found in place_01, and each step was
judged at placement. The table compares the original and the final RTL on the
same flow settings (two-corner flow, current pin script).

.. image:: img/place_02.png
   :width: 100%

Changes
-------

* Capture is decided in each quad of four lanes from its own registers of
  ``fe_valid`` and ``fe_first``, instead of one select decoded in the capture
  unit and sent across the strip in the same cycle.
* The 16 x 8 weight multipliers take two stages. The 14-bit sample and its
  triple are registered once and shared by the three radix-8 multipliers.
* The tree halves meet at the centre as sum and carry words, and the root add
  has its own register before the group accumulation.
* The cascade registers its due flags and line number itself, so the frame tag
  no longer drives the cascade adder.
* Frame reads start at frame cycle 3 instead of 6, which absorbs the new
  stages. The cascade keeps exactly four registers and its port timing.

Results
-------

=================================================  ==================  ==================
Figure                                             Original RTL        Final RTL
=================================================  ==================  ==================
Synthesized cells and registers                    52,093 and 10,440   53,451 and 11,328
Cell area without the macros                       7,229 um2           7,657 um2
Utilisation after placement                        50.7%               51.6%
SLVT share after placement                         9.5%                5.5%
Global placement, before repair (WNS, TNS, count)  -120.1, -431, 23    -158.4, -1,646, 42
Same, with scan inputs disconnected                -112.8, -147, 5     -49.8, -184, 16
After placement repair (WNS, TNS, count)           -53.7, -169, 19     -18.3, -100, 13
=================================================  ==================  ==================

From the detailed placement report of the final RTL::

   tns max -100.44
   wns max -18.31

Diagnosis
---------

The final RTL is within 1.9% of the period after placement repair. Before
repair, the worst paths are scan connections: the chains are stitched by
location after a first global placement, and the final global placement then
moves the flops apart, so a flop can drive a scan input 200 um away with no
buffer (``u_tree_ref.line_sum[2]`` to a scan input of
``u_tree_null_b.west_half[19]``, 41 fF and 312 ps on that net). Counting
functional nets only, the worst slack before repair is -49.8 ps. The worst
paths after repair are the product adder in ``g_lane[4].product_r``
(893 ps of logic with no long wire) and the slope multiply after the delay
field's transport (about 160 ps of wire).

Fix that followed
-----------------

Scan stitching is to move after the final global placement, so that chain
links follow the final cell positions. The remaining arithmetic paths are left
to the clock-tree stage's repair.

Not checked
-----------

The equivalence of the new netlist, the clock tree, routing and sign-off
timing were not run on this RTL at this point.
