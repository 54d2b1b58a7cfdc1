eco2_01: first ECO 2 layouts on ECO 1
======================================

``make eco2`` applies the gate-level patch (``runs/eco2_patch.rst``) to the
routed ECO 1 database in two stages, on 8 threads. The patch stage
(``flow/eco2.tcl``) places the new cells, hangs the new flops on the clock and
the scan chains, removes the logic that nothing reads any more, repairs the
new logic on placement estimates and routes. The repair stage then runs the
production-stepping repair of ``flow/eco.tcl`` on the routed result, on its
own extraction. This record covers the first eight runs, up to the first
complete database. The scripts changed between runs and were committed as
d9d44c0. The eighth layout:

.. image:: img/eco2_01.png
   :width: 100%

What failed and why
-------------------

The first runs placed each new cell at the mean of the pins it connects, put
each new flop on the chain whose nearest link cost the least detour, up to the
mean length plus one, and hung it on the scan enable net of the next flop on
its chain. Before repair the repair stage read −1,413.9 ps of setup slack and
2,430 transition violations::

   u_envelope.null_b_high[13]$_DFF_P_/QN   59.2 fF   925.7 ps slew
   g_lane[1].u_lane.product_b[7]$_DFF_P_/SI         1779.7 ps slew (limit 110)
   u_envelope.null_b_magnitude[10]$_DFF_P_/SE       1362.9 ps slew

The chains run in vertical stripes, and 16 chains of 715 or 716 flops left
room for about eight new flops in each. Most of the new flops sit in the
envelope at the east end, so flops went onto chains up to 430 um away, and a
lane flop's functional output then drove a scan link across the die. The
scan enable nets of far flops made the same mistake. The patch stage now
hangs each new flop's scan enable on the net of the nearest old flop. Each
new flop joins the chain of its own stripe, and each chain hands its excess
across the stripe boundary to the next chain, always the flops nearest that
stripe, so that every new link is short. With far links the new links had
added 5.5 mm of scan wire; with 662 flops handed, the chains came out 37.3 mm
long in sum against ECO 1's 37.9 mm.

Two further faults stopped runs. Setup repair in the patch stage moved old
cells next to new ones (an INVx1 by two sites), and the router then left two
envelope clock leaves open, which the extraction refused
(``RCX-0577 2 faults of the layout``). Old cells now stay locked through the
repair, and a guard stops the stage on any old cell that changed. The repair
stage then failed on ``eco: clock net clknet_leaf_5__013185_ was changed``,
because it resized a flop, whose clock net it must not touch. The patch
stage now marks every register and latch as not to be touched before it
writes its database. Held clock wires also crossed pins of new cells (2 M2
shorts), so the nets of such violations are released and routed again.

The eighth run
--------------

The eighth run reached a complete database. Its transitions and hold met the
stepping's limits, but setup missed by 6.8 ps, the SRAM clock lead reached
40.8 ps against 30 to 40, 3 edges of the global route overflowed, and the
patch stage's repair added 726 cells to the 1,462 of the patch:

===============================  ============  ============
Figure (flow)                    ECO 1         eco2_01
===============================  ============  ============
Setup WNS / TNS                  +21.3 / 0 ps  −6.8 / −6.8 ps
Hold WNS (10 ps)                 +6.8 ps       +6.8 ps
Transition violations (110 ps)   0             10
Cells                            74,241        75,587
Cell area                        10,520 um2    10,685 um2
Setup before repair              —             −830.2 ps
Cells added by the repair        —             726
SRAM clock lead, SS              32.5–39.3 ps  34.0–40.8 ps
Global route overflow            0             3 edges
===============================  ============  ============

Repair added so many cells because placement at the pins' mean heaps the new
cells, and the legalizer strings them out. The full adders of the products
and the subtract (FAx1, the kit's only size) then drove wires of 20 to 50 um,
and 230 of the 372 nets over the transition limit before repair came from
them::

   eco2_cell_1124/CON (FAx1_ASAP7_75t_R)   10.9 fF   348.1 ps slew
   u_envelope.env_data[14]$_DFFE_PP_/D     slack −830.2 ps

These databases also carried the first patch, whose reuse of HILBERT's byte
enables the equivalence proof found later (``runs/eco2_patch.rst``). The next
layouts (``runs/eco2_02.rst``) place the new cells by global placement and
rework the clock leaves. Sign-off did not run on this database.
