Shannon-RXBF slice integration notes
====================================

These notes are for the chip that places eight slices in a row. The ports,
registers and their behaviour are specified in ``interface.rst``; the
floorplan, pins and clocking in ``plan.rst``. Unless a line names another
run, every figure below comes from the release run ``release_1_0``
(``runs/release_1_0.rst``): ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone with an empty build folder, which rebuilt both databases and
judged them.

Release 1.0 delivers two databases of the same RTL, pins, macros, power grid
and clock tree:

* the **base** database, for the engineering samples, which closes on the
  base rules (5 ps hold uncertainty, 160 ps data transition);
* the **ECO** database, for the production stepping, which closes on the
  stepping's rules (10 ps hold uncertainty, 110 ps data transition).

Views
-----

``make handoff`` writes the views of the base under
``build/flow/handoff/``, and ``make handoff-eco`` the same views of the ECO
database under ``build/flow/eco/handoff/``, each group of views from a
session of its own:

==================  ==========================================================
File                Contents
==================  ==========================================================
rxbf.gds, rxbf.def  the routed slice, 551.23 x 124.20 um
rxbf.lef            abstract: outline, signal pins, the VDD and VSS pins on
                    M7, and every used layer blocked
rxbf.v              netlist of the routed slice, scan included
rxbf.spef           parasitics of the routed slice (one set of extraction
                    rules serves every corner)
rxbf_pins.txt       slice pin order: edge, position, port and layer
rxbf_func.sdc,      the constraints of each mode as the timer reads them
rxbf_shift.sdc      (the ECO's carry its hold uncertainty and transition
                    limit)
rxbf_slow.lib,      timing models at SS and FF in the func mode (cell
rxbf_fast.lib       ``rxbf``), written without port drivers, so the top's
                    own drivers apply. Each library is named after its
                    database and corner (``rxbf_base_slow``,
                    ``rxbf_eco_fast``), so a top can load both databases.
==================  ==========================================================

The abstract and the pin order of the release are committed:
``handoff/base/`` and ``handoff/eco/`` hold ``rxbf.lef`` and
``rxbf_pins.txt``, each opening with the name of its generator. Both
sign-off configurations list them under ``[[rebuilt]]``, and the release run
found each equal to the view that it rebuilt. ``make handoff-commit`` copies
newly built views over them. The two databases' abstracts and pin orders
are the same, since their headers name no database. GDS, DEF, netlists, SPEF,
constraints and models are build outputs.

Each model is written in a session that loads one corner only, since with
both corners loaded the fast model would take the slow corner's
clock-to-output and hide hold misses at the top. The models leave out path
exceptions given with ``-to`` or ``-through`` (among them the hold exception
on the table write data), so they can be tighter than the slice.

**The SRAM arcs are estimates.** The kit's views of ``fakeram_256x64``,
``fakeram_256x128`` and ``fakeregfile_128x64`` are typical only. The
constraints derate their cell delays to 0.85 (early) and 1.15 (late), and
every arc of the models that passes through an SRAM rests on those derated
typical views. Each model says so in its library ``comment`` and in its
opening lines. The static drop and power figures also rest on the macro
powers of the specification, and are estimates too.

The models hold the slice's own clock insertion. In the base the mean clock
arrival over the ``core_clk`` registers, from which the port budgets count,
is 270.3 ps at SS and 164.4 ps at FF (sign-off), and the port registers
themselves see 274.9 to 306.7 ps at SS (final check). A top that balances
its tree to the models must also judge hold on flat timing.

Base and ECO database
---------------------

The ECO changed only cells and their wires. Ports, pins, pin order,
outline, clock tree and logic stayed as they were (sign-off's ``frozen``
check), and so did macros and power grid (``make eco-check``); the ECO
netlist is equivalent to the RTL (sign-off's ``equiv`` check, and
``make eco-equiv``).

============================  ======================  ======================
Figure                        Base                    ECO
============================  ======================  ======================
Hold uncertainty              5 ps (20 ps between     10 ps (25 ps between
                              the clocks)             the clocks)
Data transition limit         160 ps                  110 ps
Worst data transition         119.6 ps                102.0 ps
Setup slack at SS             +33.3 ps                +34.7 ps
Hold slack (worst corner)     +8.5 ps at FF           +6.4 ps at FF
Hold buffers, share of area   2.87%                   3.15%
SRAM clock lead at SS         32.1 to 38.9 ps         32.5 to 39.2 ps
Cells added, resized, moved   --                      627, 551, 1 (0.67% of
                                                      instances touched)
============================  ======================  ======================

Both databases have the same abstract, pin order, clock ports, scan chains
and supply pins, so a chip can take either without a change of floorplan. A
top that judges the ECO database must read the ECO's constraints and
models.

Placing the slices
------------------

* Slices abut east to west in one row, with the long edges north and south.
  The die is 551.23 x 124.20 um.
* The pin order (``rxbf_pins.txt``) has 386 pins on the north edge (the
  front end, ``fe_*``), 166 on the south (sequencer, AXI4-Lite, clocks,
  resets and scan), 100 on the west (``cas_in_*``) and 120 on the east
  (``cas_out_*`` and ``env_*``). Pins lie on M5 and M7 on the north and south
  edges and on M4 and M6 on the west and east edges.
* ``cas_out_*`` on the east edge stands at the same heights and in the same
  order as ``cas_in_*`` on the west edge, so abutted neighbours join with
  straight wires.
* Routing inside the slice uses M1 to M7; the chip may not cross the slice
  below M8.

Cascade budgets and skew between slices
---------------------------------------

The specification gives the cascade 330 ps of input delay at ``cas_in`` and
375 ps of output delay at ``cas_out``, counted from the mean clock arrival at
the registers. Between two slices the neighbour's side of a budget is another
slice, so each slice is held to the neighbour's figure as well: clock to
``cas_out`` within 330 ps (the next slice's input budget) and ``cas_in`` to
register within 375 ps (the previous slice's output budget). The constraints
set 585 ps of output delay and 540 ps of input delay on the cascade ports for
that (943 - 28 - 330 and 943 - 28 - 375).

``make abutment-check`` times two abutted slices flat, with sign-off's
parasitics, for each database:

=========================================  ============  ============  ============  ============
Figure                                     Base, SS      Base, FF      ECO, SS       ECO, FF
=========================================  ============  ============  ============  ============
Clock to ``cas_out`` (budget 330 ps)       224.6 ps      123.1 ps      224.5 ps      122.9 ps
``cas_in`` to register (budget 375 ps)     263.9 ps      154.6 ps      263.1 ps      154.1 ps
Setup slack of the joins                   +463.8 ps     +654.7 ps     +462.8 ps     +654.1 ps
Hold slack of the joins                    +117.8 ps     +52.2 ps      +152.6 ps     +67.8 ps
Period left for skew between the slices    426.5 ps      --            427.4 ps      --
=========================================  ============  ============  ============  ============

The budgets bind at SS; the FF figures are reported only. The skew between
neighbours' clock ports is the chip's. At SS the period, less the setup
uncertainty, clock to ``cas_out`` and ``cas_in`` to register, leaves 426.5 ps
(base) for the receiving slice's clock to come earlier than the sending
slice's. Where it comes later, the joins' hold slack bounds it: with both
slices' clocks at their own insertion the joins keep +52.2 ps at FF in the
base (+67.8 ps in the ECO), so the chip may let the east slice's clock lag
by no more than that. The wire between two slices is not in that check,
since abutted pins join without one.

Supply pins and static drop
---------------------------

The supply pins are M7 straps across the full height of the slice, 0.288 um
wide, a VDD and a VSS strap side by side every 10.8 um along it, as the
abstract shows. The chip's grid joins them from M8 and above. The specification allows a static drop of 3% per
rail. The slice keeps half of it for itself and leaves the other half to the
chip's grid: sign-off read 0.72% (5.06 mV) from ideal M7 pins at the
workload's power (138.7 mW, of which the SRAMs take 116.3 mW at the
specification's macro powers).

Clocks and resets
-----------------

* ``core_clk`` runs at 0.943 ns and ``cfg_clk`` at 1.886 ns, divided from
  ``core_clk`` with rising edges aligned. Both enter on the south edge. The
  two clock ports of one slice must arrive within 15 ps of each other; the
  constraints add that to the uncertainty of every path between the clocks
  (43 ps setup, 20 ps hold in the base, 25 ps hold in the ECO).
* The skew at the port registers is 16.6 ps at SS in the base (final check;
  sign-off reads 16.7 ps) and 18.2 ps in the ECO, against 5% of
  the period (47.15 ps).
* Each reset is asynchronous at its port and synchronised inside, assertion
  and release. Clocks must run while a reset is asserted, and a reset must
  last at least 8 core cycles (``interface.rst``, Resets).
* ``core_rst_n`` and ``cfg_rst_n`` need no timing at the top beyond the
  one-period bound that the constraints set (943 ps and 1886 ps).

Settings per slice
------------------

* Slice 0 sets ``CTRL.first_slice``, which makes it add zero in place of its
  ``cas_in`` words; the chip may tie its ``cas_in_*`` inputs low.
* The line sequencer starts slice n's frames 4n cycles after slice 0's, so
  that slice n - 1's words reach slice n when due (``interface.rst``,
  Cascade).
* The last slice sets ``CTRL.envelope_enable``; in the others the envelope
  unit's clock is gated off and ``env_valid`` stays 0.
* Each slice starts with ``CTRL.imaging_enable`` at 0 and drops every
  ``seq_start`` until the host has loaded its tables and set the bit
  (``interface.rst``, Register interface).

Scan
----

* Each slice has 16 chains between ``scan_in[i]`` and ``scan_out[i]`` on the
  south edge, 11,324 scan flops in all: chains 0, 4, 8 and 12 hold 707 flops
  and the others 708.
* The chains are stitched by position after the final global placement. Their
  links add up to 37,880 um, the longest link between two flops is 334.6 um,
  and the links take 919 buffers, 348 of them for hold (1,087 and 466 in the
  ECO database), as the flow's stage report traced them.
* Chains 5 to 9 pass between the two clocks and have one lockup latch each
  (5 in all), clocked by the last flop before the crossing.
* The scan flop has only an inverted output, and the buffers on every
  chain's links hold an even number of inverters, so a chain with an odd
  number of flops inverts: chains 0, 4, 8 and 12 give ``scan_out`` the
  inverse of the bit that entered ``scan_in``, the others give it unchanged
  (``make scan-check`` traces every chain of the routed netlist and shifts
  through it).
* In the ``shift`` mode both clock ports take the 100 MHz scan clock in
  phase, ``scan_en`` is high and both resets are held inactive. The scan
  ports have 4 ns of input and output delay in that mode.
