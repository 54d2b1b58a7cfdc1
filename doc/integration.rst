Shannon-RXBF slice integration notes
====================================

These notes are for the chip that places eight slices in a row. The ports,
registers and their behaviour are specified in ``interface.rst``, and the
floorplan, pins and clocking in ``plan.rst``. Release 1.5 repairs five faults
of release 1.2's function, sizes the base die at 4.5:1 and times ``scan_en``
in the shift mode, so every database is laid out again from one repaired RTL
(``plan.rst``, Release 1.5). The figures of the four databases come from the
release run ``release_1_5`` (``runs/release_1_5.rst``), which ran
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 27a6a14 with
an empty build folder, rebuilt the databases and judged them. Sign-off gave
SIGNOFF PASS for the base, ECO 1, the speed grade and the 3:1
outline. The frame-reading proof of the table controller still fails and is
listed in ``signoff/pending``.

Release 1.5 delivers four databases. All have one function, release 1.2's
register map with the repairs of release 1.5. The base, ECO 1 and the speed
grade share the pins, pin order, outline, macros, power grid and abstract.
The 3:1 outline has its own (`The 3:1 outline`_).

=======================  ==========================  =================================
Database                 Product                     Sign-off rules
=======================  ==========================  =================================
base (``rxbf``)          engineering samples         5 ps hold uncertainty, 160 ps
                                                     data transition
ECO 1 (``rxbf_eco``)     production stepping, no     10 ps hold uncertainty, 110 ps
                         spare cells                 data transition
speed grade              1.12 GHz speed grade, a     10 ps hold uncertainty, 110 ps
(``rxbf_fast``)          mask set of its own, with   data transition, at 0.892 and
                         600 spare cells             1.784 ns
3:1 outline              3.6 mm row of eight, a      10 ps hold uncertainty, 110 ps
(``rxbf_tall``)          mask set of its own, with   data transition
                         546 spare cells
=======================  ==========================  =================================

ECO 1 is a timing-only ECO on the routed base. It places no spare cells, so
it cannot take a metal-only change. The speed grade and the 3:1 outline carry
spare cells for one. Software written for release 1.2 runs unchanged on all
four, and ``interface.rst`` (Databases and releases) says what software of
earlier releases sees.

ECO 2 and ECO 3, which carried releases 1.1 and 1.2 onto the production
stepping, are no longer built. Their scripts, patches and sign-off
configurations stay in the tree and run at commit 22b9b87, which builds
release 1.4's six databases. Their figures are in the run records
``runs/release_1_0.rst`` to ``runs/release_1_4.rst``.

Views
-----

``make handoff`` writes the views of the base under
``build/flow/handoff/``, ``make handoff-eco`` those of ECO 1 under
``build/flow/eco/handoff/``, ``make handoff-fast`` those of the speed grade
under ``build/flow/fast/handoff/`` and ``make handoff-tall`` those of the 3:1
outline under ``build/flow/tall/handoff/``, each group of views from a
session of its own:

==================  ==========================================================
File                Contents
==================  ==========================================================
rxbf.gds, rxbf.def  the routed slice, 554.04 x 123.12 um (the 3:1 outline
                    450.00 x 151.20 um)
rxbf.lef            abstract: outline, signal pins, the VDD and VSS pins on
                    M7, and every used layer blocked
rxbf.v              netlist of the routed slice, scan included
rxbf.spef           parasitics of the routed slice (one set of extraction
                    rules serves every corner)
rxbf_pins.txt       slice pin order: edge, position, port and layer
rxbf_func.sdc,      the constraints of each mode as the timer reads them
rxbf_shift.sdc      (those of ECO 1, the speed grade and the 3:1 outline
                    carry the production stepping's hold uncertainty and
                    transition limit, and the grade's its own periods)
rxbf_slow.lib,      timing models at SS and FF in the func mode (cell
rxbf_fast.lib       ``rxbf``), written without port drivers, so the top's
                    own drivers apply. Each library is named after its
                    database and corner (``rxbf_base_slow``,
                    ``rxbf_eco_fast``, ``rxbf_fast_slow``,
                    ``rxbf_tall_fast``), so a top can load the models of
                    several databases.
==================  ==========================================================

The abstract and the pin order of the release are committed.
``handoff/base/`` and ``handoff/eco/`` hold ``rxbf.lef`` and
``rxbf_pins.txt``, each opening with the name of its generator, and
``handoff/tall/`` holds those of the 3:1 outline. The sign-off configurations
list them under ``[[rebuilt]]``, the speed grade's against ``handoff/base/``,
so sign-off compares each rebuilt view with them. ``make handoff-commit``
copies newly built views of the base and ECO 1 over them. The abstracts and
pin orders of the base, ECO 1 and the speed grade are the same, since their
headers name no database. GDS, DEF, netlists, SPEF, constraints and models
are build outputs.

Each model is written in a session that loads one corner only, since with
both corners loaded the fast model would take the slow corner's
clock-to-output and hide hold misses at the top. Each ``make handoff`` target
then checks that (``scripts/handoff_corners.py``): both models hold the same
delay arcs, and each fast table lies below its slow one at both ends. In the
release run the check read 700 delay tables of 175 output pins in each
database, and the fast delays came to at most 0.667 of the slow ones, on the
arc to ``cas_out_valid`` from ``core_clk``. The models leave out path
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
is 263.8 ps at SS and 161.3 ps at FF (sign-off), and the port registers
themselves see 269.69 to 298.97 ps at SS (final check). A top that balances
its tree to the models must also judge hold on flat timing.

How the databases differ
------------------------

ECO 1 changed only cells and their wires. Ports, pins, pin order, outline,
clock tree and logic stayed as in the base (sign-off's ``frozen`` check), and
so did macros and power grid (``make eco-check``). Its netlist is equivalent
to the RTL (sign-off's ``equiv`` check, and ``make eco-equiv``).

============================  ==================  ==================
Figure                        Base                ECO 1
============================  ==================  ==================
Hold uncertainty              5 ps (20 ps         10 ps (25 ps
                              between clocks)     between clocks)
Data transition limit         160 ps              110 ps
Worst data transition         135.6 ps            101.1 ps
Setup slack at SS             +29.432 ps          +29.519 ps
Hold slack, worst (FF)        +3.497 ps           +6.519 ps
Hold buffers, share of area   2.89%               3.20%
SRAM clock lead at SS         32.60 to 38.35 ps   32.65 to 38.40 ps
Cells                         --                  660 added, 563
                                                  resized, 2 moved
                                                  (against the base)
Scan flops                    11,522              11,522
Models (library names)        ``rxbf_base_*``     ``rxbf_eco_*``
============================  ==================  ==================

The base, ECO 1 and the speed grade have the same abstract, pin order, clock
ports and supply pins, so a chip can take any of them without a change of
floorplan. A top that judges ECO 1, the speed grade or the 3:1 outline must
read that database's own constraints and models.

Placing the slices
------------------

* Slices abut east to west in one row, with the long edges north and south.
  The die is 554.04 x 123.12 um (68,213 um2, 4.500:1), and the core
  551.88 x 120.96 um (``plan.rst``, Outline).
* The pin order (``rxbf_pins.txt``) has 386 pins on the north edge (the
  front end, ``fe_*``), 166 on the south (sequencer, AXI4-Lite, clocks,
  resets and scan), 100 on the west (``cas_in_*``) and 120 on the east
  (``cas_out_*`` and ``env_*``). Pins lie on M5 and M7 on the north and south
  edges and on M4 and M6 on the west and east edges.
* ``cas_out_*`` on the east edge stands at the same heights and in the same
  order as ``cas_in_*`` on the west edge, so abutted neighbours join with
  straight wires.
* Routing inside the slice uses M1 to M7. The chip may not cross the slice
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
Figure                                     Base, SS      Base, FF      ECO 1, SS     ECO 1, FF
=========================================  ============  ============  ============  ============
Clock to ``cas_out`` (budget 330 ps)       217.8 ps      119.0 ps      217.7 ps      119.0 ps
``cas_in`` to register (budget 375 ps)     264.8 ps      156.5 ps      264.5 ps      157.0 ps
Setup slack of the joins                   +493.7 ps     +673.0 ps     +494.1 ps     +672.4 ps
Hold slack of the joins                    +121.3 ps     +65.3 ps      +134.9 ps     +77.2 ps
Period left for skew between the slices    432.5 ps      --            432.8 ps      --
=========================================  ============  ============  ============  ============

The budgets bind at SS, and the FF figures are reported only. The skew
between neighbours' clock ports is the chip's. At SS the period, less the
setup uncertainty, clock to ``cas_out`` and ``cas_in`` to register, leaves
432.5 ps (base) for the receiving slice's clock to come earlier than the
sending slice's. Where it comes later, the joins' hold slack bounds it. With
both slices' clocks at their own insertion the joins keep +65.3 ps at FF in
the base (+77.2 ps in ECO 1), so the chip may let the east slice's clock lag
by no more than that. The wire between two slices is not in that check, since
abutted pins join without one.

Supply pins and static drop
---------------------------

The supply pins are M7 straps across the full height of the slice, 0.288 um
wide, a VDD and a VSS strap side by side every 10.8 um along it, as the
abstract shows. The chip's grid joins them from M8 and above. The
specification allows a static drop of 3% per rail. The slice keeps half of it
for itself and leaves the other half to the chip's grid. Sign-off read
0.62% (4.37 mV) from ideal M7 pins at the workload's power in the base
(138.7 mW, of which the SRAMs take 116.3 mW at the specification's macro
powers), and 0.62% at 138.7 mW in ECO 1.

Clocks and resets
-----------------

* ``core_clk`` runs at 0.943 ns and ``cfg_clk`` at 1.886 ns, divided from
  ``core_clk`` with rising edges aligned. Both enter on the south edge. The
  two clock ports of one slice must arrive within 15 ps of each other, and
  the constraints add that to the uncertainty of every path between the
  clocks (43 ps setup, 20 ps hold in the base, 25 ps hold in ECO 1, the
  speed grade and the 3:1 outline).
* The skew at the port registers is 17.29 ps at SS in the base (final check,
  sign-off reads 18.912 ps) and 17.02 ps in ECO 1 (sign-off 18.52 ps), against
  5% of the period (47.15 ps).
* Each reset is asynchronous at its port and synchronised inside, assertion
  and release. Clocks must run while a reset is asserted, and a reset must
  last at least 8 core cycles. The core registers are reset from the fifth
  ``core_clk`` edge after ``core_rst_n`` falls through the fourth after it
  rises, and the register slave accepts no access to STATUS, DROPS or the
  tables at or after the first of those edges (``interface.rst``, Resets).
* ``core_rst_n`` and ``cfg_rst_n`` need no timing at the top beyond the
  one-period bound that the constraints set (943 ps and 1886 ps).

Settings per slice
------------------

* Slice 0 sets ``CTRL.first_slice``, which makes it add zero in place of its
  ``cas_in`` words. The chip may tie its ``cas_in_*`` inputs low.
* The line sequencer starts slice n's frames 4n cycles after slice 0's, so
  that slice n - 1's words reach slice n when due (``interface.rst``,
  Cascade).
* The last slice sets ``CTRL.envelope_enable``. In the others the envelope
  unit's clock is gated off and ``env_valid`` stays 0.
* Each slice starts with ``CTRL.imaging_enable`` at 0 and drops every
  ``seq_start`` until the host has loaded its tables and set the bit
  (``interface.rst``, Register interface).

Modes and scan
--------------

* Each slice has 16 chains between ``scan_in[i]`` and ``scan_out[i]`` on the
  south edge. The base and ECO 1 have the same 11,522 scan flops in the same
  chains.
* The chains are stitched by position after the final global placement, in
  stripes across the die of equal flop count, so no chain is longer than the
  mean plus one flop. A chain that holds flops of both clocks has one lockup
  latch where it passes between them, clocked by the last flop before the
  crossing. In the base and ECO 1 chains 6 to 10 have one each (5 in all).
* The scan flop has only an inverted output, so a chain inverts when its
  flops and the inverters on its links add up to an odd number of
  inversions. Its ``scan_out`` then gives the inverse of the bit that entered
  ``scan_in``. ``make scan-check``, ``make scan-check-eco``,
  ``make scan-check-fast`` and ``make scan-check-tall`` trace every chain of
  each routed netlist and shift through it.

Each entry below gives a chain's flops and its ``scan_out``, inverted or as
shifted in:

=====  ==================  ==================  ==================
Chain  Base and ECO 1      Speed grade         3:1 outline
=====  ==================  ==================  ==================
0      720, as shifted in  734, as shifted in  720, as shifted in
1      720, as shifted in  734, as shifted in  720, as shifted in
2      720, as shifted in  734, as shifted in  720, as shifted in
3      720, as shifted in  734, as shifted in  720, as shifted in
4      720, as shifted in  734, as shifted in  720, as shifted in
5      720, as shifted in  734, as shifted in  720, as shifted in
6      720, as shifted in  734, as shifted in  720, as shifted in
7      721, inverted       735, inverted       721, inverted
8      720, as shifted in  734, as shifted in  720, as shifted in
9      720, as shifted in  734, as shifted in  720, as shifted in
10     720, as shifted in  734, as shifted in  720, as shifted in
11     720, as shifted in  734, as shifted in  720, as shifted in
12     720, as shifted in  734, as shifted in  720, as shifted in
13     720, as shifted in  734, as shifted in  720, as shifted in
14     720, as shifted in  734, as shifted in  720, as shifted in
15     721, inverted       735, inverted       721, inverted
=====  ==================  ==================  ==================

* A test program must shift 721 cycles through the base and ECO 1, 735
  through the speed grade and 721 through the 3:1 outline, and must take each
  database's inversions from this table. Every database was laid out again in
  release 1.5, so a test program must not take them from release 1.4.
* The links of the base's chains add up to 38,680 um and take 1,237 buffers,
  321 of them for hold (1,402 and 437 in ECO 1), as the flow's stage report
  traced them. The longest link between two flops is 320.1 um.
* In the ``shift`` mode both clock ports take the 100 MHz scan clock in
  phase and both resets are held inactive. The scan ports and ``scan_en``
  are timed in that mode against the scan clock, counted from its mean
  arrival at the slice's registers:

  ===========  ==========  ==========
  Port         Min (ns)    Max (ns)
  ===========  ==========  ==========
  scan_in      0           4.0
  scan_out     0           4.0
  scan_en      0           4.0
  ===========  ==========  ==========

  The chip must deliver ``scan_en`` settled within 4 ns of the scan clock
  edge and must not change it before that edge. Inside the slice it reaches
  the scan flops and the envelope clock gate's test enable through a buffer
  tree that the layout holds to 4 ns.

The 1.12 GHz speed grade
------------------------

Release 1.3 added a second grade of the slice for front ends that sample at
up to 53.3 MS/s. It runs ``core_clk`` at 0.892 ns (1.121 GHz) and
``cfg_clk`` at 1.784 ns, has the function of the other databases, and is
signed off on the production stepping's rules (10 ps hold uncertainty,
110 ps data transition). It is a full layout of its own, built by
``make fast`` in ``build/flow/fast/``, with 600 spare cells (at most 600) by
the spare recipe of release 1.2 (``plan.rst``, Spare cells in ECO 2), so that
it can take a metal-only change. Its figures and the base's beside them
come from the release run ``release_1_5``.

The grade takes the base's slot. Its outline (554.04 x 123.12 um), signal and
supply pins, pin order and cascade pin positions equal the base's, and
``make handoff-fast`` writes an abstract and a pin order that sign-off's
``[[rebuilt]]`` check compares with the committed ``handoff/base/`` views.
Its timing models are named ``rxbf_fast_slow`` and ``rxbf_fast_fast``.

Software sees no difference. The zone starts are copied into the core domain
at every core edge, so a zone start write accepted at the edge that ends
frame cycle -1 or earlier applies to a frame, and one accepted at the edge
that ends frame cycle 0 or later does not. The interface allows that
(``interface.rst``, Frames). The base applies a write accepted at frame cycle
0 as well. Software that keeps the interface's rule of frame cycle 0 minus 8
behaves the same on both grades.

=========================================  ==================  ==================
Figure                                     Base                Speed grade
=========================================  ==================  ==================
core_clk, cfg_clk period                   0.943, 1.886 ns     0.892, 1.784 ns
Frame rate at 21 core cycles               50.5 MS/s           53.4 MS/s
Setup, hold slack (sign-off)               +29.432, +3.497 ps  +31.138, +8.517 ps
Utilization (final check)                  46.21%              48.40%
Power at the workload (sign-off)           138.7 mW            147.7 mW
SRAM power in that figure                  116.3 mW            122.9 mW
Static drop (sign-off)                     0.62%               0.66%
Skew at port registers, core_clk, SS       17.29 ps of 47.15   16.99 ps of 44.6
=========================================  ==================  ==================

The SRAM powers of the grade are the specification's scaled by 1.121 / 1.06,
and the totals are sign-off's estimates from the workload run, which takes
12.48 us at the grade's clock against 13.19 us at the base's. A chip's supply
plan should allow about 9 mW more per slice for the grade.

The grade's mean clock arrival over the ``core_clk`` registers is 280.3 ps at SS
and 172.3 ps at FF (sign-off). Two abutted slices of the grade join the cascade
with +402.2 ps of setup and +167.1 ps of hold slack at SS and +80.0 ps of
hold at FF, and leave 351.0 ps of the period for skew between the slices
(``make abutment-check-fast``).

The grade has 16 chains, 11,746 scan flops and 5 lockup latches (`Modes and
scan`_ gives each chain). A test program must shift 735 cycles. The 87 unused
spare flops stay outside the chains.

The 3:1 outline
---------------

Release 1.4 added ``rxbf_tall`` for a chip whose row of eight slices is
3.6 mm long. It has the base's RTL and function at 0.943 ns and 1.886 ns, and
is signed off on the production stepping's rules (10 ps hold uncertainty,
110 ps data transition). It is a full layout of its own, built by
``make tall`` in ``build/flow/tall/``, with 546 spare cells by the spare
recipe of release 1.2, so that it can take a metal-only change. Its figures
come from the release run ``release_1_5``, except the positions of the pins
and supply straps, which are those committed with ``runs/tall_02.rst``.
``plan.rst``, Release 1.4, gives its floorplan and how it was derived.

* The die is 450.00 x 151.20 um (68,040 um2, 2.976:1), the core
  447.822 x 149.04 um. Slices abut east to west in one row, long edges north
  and south, as for the base, but only with slices of this outline, since
  its pins lie elsewhere along the north and south edges.
* The pins keep the base's edges, counts, layers and order along each edge
  (``handoff/tall/rxbf_pins.txt``): 386 on the north edge from 1.6 to
  448.4 um, 166 on the south edge from 211.4 to 277.8 um, around its middle,
  100 on the west and 120 on the east. ``cas_in_*`` on the west and
  ``cas_out_*`` on the east stand at the same heights, 6.01 to 44.05 um, and
  the ``env_*`` pins above them on the east to 53.33 um, the same heights as
  in the base.
* Supply: 43 VDD and 43 VSS straps on M7 across the full height
  (1.07 to 150.13 um), the base's pitch of 10.8 um. Sign-off read a static
  drop of 0.76% (5.34 mV) from ideal M7 pins at the workload's power of
  138.9 mW, of which the SRAMs take 116.3 mW at the specification's macro
  powers (estimates, as for the base).
* Clocks: the mean ``core_clk`` arrival over the registers is 270.5 ps at SS
  (sign-off). The port registers see 270.91 to 301.00 ps at SS, a skew of
  17.06 ps against 47.15 ps (final check). The clock ports stand at the south
  edge's middle, as in the base.
* Cascade: clock to ``cas_out`` 247.1 ps (budget 330 ps) and ``cas_in`` to
  register 268.8 ps (budget 375 ps) at SS. Two abutted slices of this outline
  join with +440.1 ps of setup slack at SS and +68.4 ps of hold at FF
  (``make abutment-check-tall``).
* Views: ``make handoff-tall`` writes the ten views, with timing models named
  ``rxbf_tall_slow`` and ``rxbf_tall_fast``. Its abstract and pin order are
  committed under ``handoff/tall/`` and compared by sign-off's
  ``[[rebuilt]]`` check.
* Scan: 16 chains of 11,522 scan flops with 8 lockup latches (`Modes and
  scan`_ gives each chain). A test program must shift 721 cycles. The 63
  unused spare flops stay outside the chains.
* Spares: 546 in 49 clusters of 15 kinds (63 flops, 98 inverters, 49 BUFx2,
  49 BUFx4, 21 NAND2, 21 NOR2, 21 AND2, 21 OR2, 21 AOI21, 21 OAI21, 21 AOI22,
  21 OAI22 and 21 XOR2, with 49 tie-high and 49 tie-low cells). Every logic
  cell lies within 45.40 um of a spare buffer and 91.30 um of a spare flop
  (final check).
