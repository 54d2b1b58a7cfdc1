eco3_01: ECO 3, the STATUS clip bits in metal only
==================================================

``make eco3`` on 8 threads takes the routed ECO 2 database with spares
(``runs/eco2_spares_01.rst``) and the patch of ``runs/eco3_patch.rst``, and
makes the change in metal only (``flow/eco3.tcl``). The layout of this record
was built from an empty build folder at commit d196eda; the stage takes about
four minutes. Every figure below comes from that build: the stage's own log,
``make eco3-check``, ``make scan-check-eco3``, ``make final-check-eco3``,
``make mask-check-eco3`` and ``make eco3-equiv``, and the whole sign-off run
named under Sign-off.

.. image:: img/eco3_01.png
   :width: 100%

Mapping and substitution
------------------------

The patch holds 8 registers and 28 gates of five kinds (11 inverters, 7 NOR2,
4 NAND2, 4 AOI21, 2 OAI21). A gate may take a spare of its own kind or a
larger one with inputs tied, so that the clusters' kinds serve each other:

=========  =======================================================
Function   Hosts (tied inputs)
=========  =======================================================
inv        INV; NAND2 with B tied high, NOR2 with B tied low; AOI21,
           OAI21, AOI22 and OAI22 with the other inputs tied
nand2      NAND2; OAI21 with A2 tied low; AOI22 and OAI22 tied
nor2       NOR2; AOI21 with A2 tied high; AOI22 and OAI22 tied
aoi21      AOI21; AOI22 with B2 tied high
oai21      OAI21; OAI22 with B2 tied low
buffer     BUFx4 (preferred), BUFx2; AND2 and OR2 with one input tied
=========  =======================================================

The ties come from the host's own cluster: a spare input tied low already
sits on the cluster's TIELO, and an input tied high moves to its TIEHI. The
28 gates took these hosts:

========  ======================================================
Function  Hosts taken
========  ======================================================
inv       5 INV, 2 NAND2, 2 NOR2, 1 OAI21, 1 OAI22
nor2      3 NOR2, 2 AOI21, 1 AOI22, 1 OAI22
nand2     2 NAND2, 2 OAI21
aoi21     2 AOI21, 2 AOI22
oai21     1 OAI21, 1 OAI22
========  ======================================================

Assignment and wire length
--------------------------

Each gate and register is first given the free spare of a host kind nearest
the mean of its connections (greedy), then the assignment is annealed with
moves and swaps between spares. The cost of a net is its half perimeter,
with every micron over 25 um counted three more times, since a spare drives at
x1; an existing net, and a new net that reaches a register's D, counts four
times, since it ends a path from the existing logic. The figures below are the
plain sum of half perimeters. Where the patch reads a net that an existing buffer
tree fans out, the stage reads it from the branch nearest the new load::

   eco3: greedy_wire_um 1639.4
   eco3: branches_moved_greedy 5
   eco3: annealed_wire_um 1220.7
   eco3: branches_moved_annealed 1
   eco3: assigned_wire_um 1016.3

The registers took spare flops in the clusters nearest their logic:

==========================================  ====================  =========================
Register                                    Spare                 Clock leaf
==========================================  ====================  =========================
``u_envelope.clip_high``                    spare_band19_flop_1   clknet_leaf_416_core_clk
``u_envelope.clip_low``                     spare_band19_flop_0   clknet_leaf_415_core_clk
``u_regs.status_clear[3]``                  spare_regs_flop_2     clknet_leaf_17_cfg_clk
``u_regs.status_clear[4]``                  spare_status_flop_2   clknet_leaf_29_cfg_clk
``u_status.status[3]``                      spare_cascade_flop_1  clknet_leaf_347_core_clk
``u_status.status[4]``                      spare_band15_flop_0   clknet_leaf_391_core_clk
``u_status.status_clear_seen[3]``           spare_band13_flop_0   clknet_leaf_351_core_clk
``u_status.status_clear_seen[4]``           spare_band13_flop_1   clknet_leaf_345_core_clk
==========================================  ====================  =========================

Each used flop's clock pin joins the ungated leaf net of its own clock with
the nearest sink (0.5 to 8.1 um away). No clock cell changes, and no new
clock net is made.

Buffering with spares
---------------------

A spare gate drives at x1. Every net of the patch, and every existing net
that the new loads lengthen, that is longer than 20 um (``ECO3_BUFFER_UM``)
gets spare buffers from its driver towards its loads, one for each 50 um
(``ECO3_SEGMENT_UM``). 13 nets took 18 spare buffers: 8 BUFx4, 4 BUFx2, and
3 AND2 and 3 OR2 as buffers. The longest were the clip registers' outputs to
the status bits (88.5 and 131.2 um) and the clear request of bit 3
(95.1 um).

Scan stitching
--------------

The used spare flops join the chains in metal. A link qualifies only between
two flops on ungated leaves of the new flop's own clock, and only where the
wire from the link's driver can start at the new flop (within 20 um), at a
free spare buffer near the driver and on the way, or directly within 25 um
(``ECO3_SCAN_REACH_UM``). The eight flops are assigned to chains together by
branch and bound on the total detour, with no chain over the new mean plus
one flop (717)::

   eco3: u_envelope.clip_high$_DFF_P_ may take 2 chains, best 15 at 13.6 um, 14 at 49.5 um
   eco3: u_envelope.clip_low$_DFF_P_ may take 2 chains, best 15 at 16.0 um, 14 at 59.0 um
   eco3: spare_band19_flop_0 stitched into chain 15 before u_cascade.cas_out_ref\[31\]$_DFF_P_, 16.0 um of detour
   eco3: spare_band19_flop_1 stitched into chain 14 before u_cascade.cas_out_null_a\[2\]$_DFF_P_, 49.5 um of detour
   eco3: scan_buffers 0
   eco3: scan_detour_um 105.9

The shift through all 16 chains of the ECO 3 netlist (``make
scan-check-eco3``)::

   scan_check: balance PASS longest chain 7 holds 717 flops, the mean is 716.12, at most 717.12
   scan_check: off_chain PASS no scan flop outside the chains but 79 unused spares

=======  ============  ===========  ==============
Chain    ECO 2 flops   ECO 3 flops  ``scan_out``
=======  ============  ===========  ==============
0 to 5   715           715          inverted
6        716           716          as shifted in
7 to 12  716           717          inverted
13       716           716          as shifted in
14, 15   716           717          inverted
=======  ============  ===========  ==============

Chains 7 to 12, 14 and 15 each take one spare flop, which has only an
inverted output, so each of them is one flop longer than in ECO 2 and its
output is now inverted.

Routing
-------

110 nets changed pins. Their wires are destroyed and routed again globally
and in detail, with every other signal and clock net held as it is; the
router left 0 violations in its first pass, so no held net was released.

Results
-------

``make eco3-check`` against ECO 2::

   eco_check: PASS cells added 0, none allowed
   eco_check: PASS cells removed 0, none allowed
   eco_check: PASS cells resized 0, none allowed
   eco_check: PASS cells moved 0, none allowed
   eco_check: PASS fill cells added, removed or moved 0 of 181757, none allowed
   eco_check: PASS cells other than spares with changed connections 0, none allowed but the patch's pins
              and the scan inputs after used spare flops
   eco_check: PASS used spare flops on ungated leaf nets of their clock 8 of 8
   eco_check: PASS new clock nets 0, none allowed
   eco_check: PASS clock arrival shift +2.53 ps at u_regs.tbl_stage\[436\]$_DFFE_PP_/CLK (303.82 to 306.35 ps),
              at most 5 ps
   eco_check: PASS clock transition at the slow corner 55.86 ps at clkbuf_leaf_306_core_clk/A of 12204 pins
   eco_check: PASS clock transition at the fast corner 46.43 ps at clkbuf_leaf_443_core_clk/A of 12204 pins
   eco_check: PASS SRAM clock lead at SS 33.06 to 39.87 ps over 24 pins, 30 to 40 ps
   eco_check: PASS setup slack +21.0 ps in the flow, at least 0
   eco_check: PASS hold slack +6.2 ps with the ECO's uncertainty in the flow, at least 0
   eco_check: PASS transition violations 0 against the ECO's limits in the flow, none allowed

The flow's worst data transition is 105.9 ps (4.1 ps inside 110 ps).
``make final-check-eco3``::

   final_check: PASS utilisation 46.17%, 40 to 52%
   final_check: PASS slvt_share 7.11% (5379 of 75681 cells), at most 25%
   final_check: PASS hold_buffer_area 3.11% (334.1 of 10726.6 um2), at most 10%
   final_check: spare cells in use 62, free 532
   final_check: free spare buffers reach every logic cell within 49.9 um, the farthest input237 at (301.3, 1.2) um
   final_check: free spare flops reach every logic cell within 93.0 um, the farthest load_slew18718 at (234.9, 121.9) um

The 62 spares in use are the 8 flops, the 28 gates, the 18 buffers and 8
TIEHI cells that now tie inputs high. ``make eco3-equiv`` proves the ECO 3
netlist equal to release 1.2's patched RTL, the spare flops taking their
registers' names::

   equivalence: PASS, the ECO 3 netlist equals release 1.2's patched RTL

``make xcheck-eco3``, the four-state reset check on the ECO 3 netlist,
passes: no control output is unknown after reset.

Masks
-----

``make mask-check-eco3`` compares the GDS of ECO 2 and ECO 3 layer by layer::

   mask: M1 19/0 unchanged
   mask: M2 20/0 changed: 2729 polygons of difference, 3.4421 um2
   mask: V1 21/0 changed: 549 polygons of difference, 0.1779 um2
   mask: changed layers: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   mask: PASS: every layer at or below M1 is unchanged

ECO 3 thus needs 12 new masks: V1 to V6 and M2 to M7. Every layer at or
below M1, the FEOL layers, V0 and M1 among them, is unchanged, as are M8,
M9 and the pin and label layers.

Iterations
----------

Earlier layouts of this stage, on the same patch, gave:

* The first runs assigned each gate to the nearest spare of its own kind,
  with no buffering: setup −142 ps and data transitions of 200 to 480 ps, as
  spare gates at x1 drove nets of 50 to 130 um. The substitution hosts, the
  annealing, the branch choice and the buffering above came from reading
  those paths.
* One run took a scan link between flops on the envelope's gated leaves,
  whose clock comes up to 20 ps after the ungated ones; the kept clock pins
  then held their 5 ps by only 0.2 ps in one place. Links now qualify only
  between flops on ungated leaves of the new flop's own clock.
* The layout before this one stitched the flops one at a time, shortest
  link first, which left ``clip_low`` a link of 59 um from
  ``u_cascade.cas_out_null_a[0]``, and started that link at the spare buffer
  nearest the driver, 25 um behind it. The driver's wire (29.8 um between
  centres) and its own load gave 116 ps at three pins, over the 110 ps
  limit, and its whole sign-off failed on them. This layout assigns the
  flops together and starts each long link at the flop or at a buffer on the
  way; its links need no buffer.

Sign-off
--------

ECO 3's whole sign-off run, ``signoff run signoff/rxbf_eco3.toml --record``
(build folder ``signoff_eco3_03``, 32 minutes), on this layout::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  frozen       8 of 9 items passed
           fail layer/M1: 104 changes: _001607_ (VIA12 new at 288.711 34.443), ... and 99 more
           [open: tool: frozen counts every new VIA12 via of ECO 3 as a change of M1 ...]
           note: clock_tree: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  rebuilt      2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rxbf_eco3 (not signed off): 29 passed; open: frozen; not applicable: antenna, levels,
   faults, record

Its figures: setup slack +34.3 ps at SS and hold slack +6.0 ps at FF in the
func mode, worst data transition 101.7 ps (``_095310_/A2`` at SS), port skew
18.0 ps, power 138.8 mW at the workload, static drop 0.72%, 0 DRC markers,
and 28 of 30 mutants caught (20 of 20 in control logic) on release 1.2's
patched RTL, with line and branch coverage at 100%. The survivors are
release 1.0's two: a constant bit of ``CYCLE_LAST_WEIGHT`` in the frame
controller and the envelope's clock-gate enable (``runs/mutants_01.rst``).
``frozen`` counts 8 cells added, the eight used spare flops as new sinks of
the clock tree, which ``except`` names; its placement and base layers show
no change.

``frozen``'s ``layer/M1`` counts every new VIA12 via as a change of M1. The
via's M1 rectangle (18 x 22 nm) lands on a cell's M1 pin, and
``make mask-check-eco3`` found M1 unchanged in the GDS, so the item stands
in ``signoff/pending`` with a reason that starts with ``tool:``. The run
before this one (``signoff_eco3_02``, without ``--record``) gave the same
checks and figures, and failed ``record`` for want of the rows.

A first whole run on the layout before this one failed bench, coverage,
mutants and gate simulation, because its copy of the patched testbench was
older than the bench patch; ``electrical`` on three pins at 113 ps, from the
scan link above; ``frozen``'s clock tree, whose ``except`` named the spare
flops of an earlier assignment; ``layer/M1`` as here; and ``record``.

ECO 2 with spares is signed off as ``rxbf_eco2`` in ``signoff_eco2_04``:
SIGNOFF PASS (``runs/eco2_spares_01.rst``).
