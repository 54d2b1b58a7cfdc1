route_03: cascade ports held to the neighbour's budgets
=======================================================

The two-slice check on route_02 found the joins between abutted slices safe
(+222.9 ps setup and +309.9 ps hold at SS), but the single-slice figures over
the neighbour's budgets at SS: clock to ``cas_out`` took 358.9 ps against the
330 ps that the east slice assumes, and ``cas_in`` to its register 416.2 ps
against the 375 ps that the west slice leaves. The constraints only asked
for 540 and 585 ps, because an input delay of 330 ps and an output delay of
375 ps bound the outside, not this slice's own side of the join.

The cascade ports now carry the neighbour's budget as their own: an input
delay of 943 - 28 - 375 = 540 ps on ``cas_in_*`` and an output delay of
943 - 28 - 330 = 585 ps on ``cas_out_*``. Both are tighter than the
specification's 330 and 375 ps, as the limits allow. The layout was rebuilt
from synthesis with this change alone (5.5 minutes on 6 threads).

.. image:: img/route_03.png
   :width: 100%

Results
-------

=========================================  ==============  ==============
Figure                                     route_02        route_03
=========================================  ==============  ==============
Setup WNS, flow, both corners              +41.5 ps        +26.5 ps
Hold WNS, flow, both corners               +4.8 ps         +7.8 ps
Router violations, overflow                0, 0            0, 0
Cell area, utilisation                     10,872, 52.6%   10,838, 52.5%
Hold buffers                               6,673 (5.08%)   6,895 (5.29%)
Clock to cas_out at SS (limit 330 ps)      358.9 ps        221.8 ps
cas_in to register at SS (limit 375 ps)    416.2 ps        282.2 ps
Join setup, hold at SS                     +222.9, +309.9  +460.0, +166.8
Join hold at FF                            +158.3          +88.3
Period left for skew between slices, SS    139.9 ps        411.0 ps
Predicted ECO cells, instances touched     55, 0.23%       66, 0.25%
=========================================  ==============  ==============

From the check::

   cascade_abutment: PASS (slow setup 460.0, slow hold 166.8, clock to cas_out 221.8,
   cas_in to register 282.2, fast setup 649.7, fast hold 88.3 ps; 138 s)

Not checked
-----------

Sign-off has not run on this layout yet. The SRAM clock leads spread wider
than in route_02: 9.9 ps at the history register file and up to 44.6 ps at
``u_table_r``, against 30 to 40 ps. The wire between two slices carries no
parasitics in the check, and skew between the slices' clock ports is left to
the chip.
