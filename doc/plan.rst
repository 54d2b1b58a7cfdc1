Shannon-RXBF slice plan
=======================

Shannon-RXBF is one slice of a 256-channel receive beamformer. Eight identical
slices sit in a row on the chip and each takes 32 channels. A slice delays,
interpolates, weights and sums its own channels for eight receive lines at
once, adds the partial sums arriving from its west neighbour and passes the
result east. The last slice in the row also forms the envelope and the
null-subtracted output. The slice is hardened flat as one level named
``rxbf`` (top module ``rxbf``) in ASAP7 at 1.06 GHz at the SS corner (0.63 V,
100 C).

The delay has two levels, as in the dissertation "Algorithm and Hardware
Design for High Volume Rate 3-D Medical Ultrasound Imaging" (section 4.3, the
data selection and transform units). The SRAM address picks the coarse delay
in whole samples, and one of four linearly interpolated phases (its equation
4.4) picks the fine delay in quarter samples.

This document is the design. The ports, registers and every rule that you
need to verify the slice are specified in ``doc/interface.rst``, which this
plan does not repeat. Where the two differ, the interface wins.

Sizes
-----

The sizing parameter is ``LANES``, planned at 16 and accepted from 8 to 16.
Receive lines per frame are ``LINES = LANES / 2`` and channel groups are
``GROUPS = 32 / LANES``, with one sample bank for each lane. A frame therefore
always takes ``LINES x GROUPS = 16`` read cycles, and every table holds
``LINES x GROUPS x 16`` zones, which is 256 entries. The figures below are for
16 lanes. ``LANES`` is fixed after the first synthesis as the value that comes
nearest 48,000 cells, and the size estimate is corrected rather than padded if
16 lanes stays far from it.

=================  ======================================  =====  ==========================  ================================================
Memory             Macro                                   Count  Address                     Word
=================  ======================================  =====  ==========================  ================================================
Sample bank        fakeram_256x64 (16.72 x 42.0 um)        16     {group, sample mod 128}     four 16-bit phases of one channel
Delay table        fakeram_256x128 (16.72 x 84.0 um)       3      {line, group, zone}         one byte of each lane's 24-bit delay field
Apodization table  fakeram_256x128                         3      {line, group, zone}         one signed 8-bit weight for each lane
History            fakeregfile_128x64 (8.36 x 33.6 um)     1      {line, depth mod 16}        the three line sums, 21 bits each
=================  ======================================  =====  ==========================  ================================================

The sizes follow from the data flow.

* A bank holds 128 sample times of two channels, so 2 x 128 = 256 words. A
  frame may read back 127 words from the newest sample, which is 2.5 us of
  echo (3.9 mm of path difference across the slice's aperture).
* A lane's delay field is a 10-bit start delay and a 14-bit slope. It spans
  all three delay tables, so an entry holds 16 lanes x 24 bits = 384 bits
  over three 128-bit words.
* Each apodization table holds one weight per lane, 16 x 8 = 128 bits.
* The history holds 16 depths for each of the 8 lines, 128 words. A word is
  3 x 21 = 63 bits, which fits the 64-bit word.
* A phase is at most 4 x 2048 = 8192 in magnitude, so it fits 14 bits and is
  carried as 16. A product is 24 bits, 32 of them make a 29-bit line sum,
  and eight slices make 32 bits, the width of the cascade.

The macros take 16 x 702.2 + 6 x 1404.5 + 280.9 = 19,944 um2. At 8 lanes each
bank becomes a fakeram_256x128 (wrapper ``rxbf_pair_bank``) whose word holds
the four phases of two channels at address {channel pair, sample mod 128}, with
the lower channel of the pair in bits 63..0. The lane interpolates both
channels of a pair for each write, so the bank still holds 128 sample times, a
sample still needs two writes per bank, and the macro area is unchanged. A
frame then has four lines of four groups, the west word of line L is due in
frame cycle 20 + 4L, and the envelope unit computes one line per frame. Every
SRAM sits behind a wrapper module with its own behavioural model, because the
kit has no usable model for the register file and its RAM models OR the write
data. The macros' Liberty files are typical only. Figures that rest on them are
estimates, and sign-off derates those instances by a further 10%.

Data flow
---------

Capture and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~

On ``fe_valid`` the capture register takes all 32 samples. ``fe_first``
restarts the 14-bit sample number at 0, so every slice numbers samples alike.
The interpolator has one datapath for each bank, used for group 0 and then for
group 1. When sample m + 1 arrives it forms the four phases of word m from
samples m and m + 1 and writes them at bank address {group, m mod 128}. The
phases are the values at m, m + 1/4, m + 1/2 and m + 3/4, so a delay of D
quarter samples reads word ``d + floor(D / 4)`` at phase ``D mod 4``, and
delays D and D + 1 always read values a quarter sample apart.

Frames and tables
~~~~~~~~~~~~~~~~~

The sequencer starts a frame with ``seq_start`` and gives its reference sample
number on ``seq_depth``. The frame controller looks up the zone and the step
within it, samples the settings for the whole frame and issues 16 read cycles.
Read cycle k serves line ``k / 2`` and group ``k mod 2``. In each one all six
tables are read at {line, group, zone}. Their outputs are registered beside
the macros and carried to the lanes through one transport stage, so every lane
sees them with the same latency.

Table writes are staged in the register domain for one entry of all six tables
(768 bits). A lane's start delay spans two tables and the null pair must change
together, so a commit of part of an entry would show a frame a delay or weight
pair that was never written. A commit writes the three delay tables in a cycle
free of delay reads and the three apodization tables five cycles later. That
cycle is free of apodization reads, because each frame's apodization read of an
entry follows its delay read by the same five cycles, so every frame reads both
halves of an entry before the commit or both after it. The apodization write
runs on through a reset once the delay write is made.

Lanes
~~~~~

Lane i serves bank i and, in group g, channel 2i + g. From its start delay S
and slope Q it forms ``S + Q x step`` in quarter samples, rounded to the
nearest quarter. The whole part plus ``seq_depth`` gives the bank address and
the two fractional bits select the phase. The bank read (218 ps) and the 4:1
phase select end in the sample register, which is duplicated for each of the
three 16 x 8 signed multipliers.

Trees
~~~~~

Three pipelined 16-input adder trees sum the lane products of one line and
group, one tree for each apodization. The trees are split at the centre of the
strip. Each half sums its eight lanes in pairs near the banks, the half sums
travel to the centre through a transport register, and there the final add and
the accumulation over the two groups give the local line sum. The reference
tree has its own table, so its taper can differ from the sum of the two nulls.

Cascade
~~~~~~~

``cas_in`` is registered at the west edge, carried to the centre, added to the
local line sum, carried east and registered at the east edge. Those four
registers give the fixed latency of four cycles. Outside the due cycles of an
accepted frame the local sum is taken as zero and ``cas_in`` passes through
with the same latency, so a frame accepted before imaging is disabled or a
register reset begins still adds its own sums. In the first slice ``CTRL.first_slice`` replaces
``cas_in`` with zero.

Envelope and null subtraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The envelope unit works only in the slice whose envelope bit is set, and its
clock is gated off in the others. The gate is held open while the core domain
is in reset, so the unit's synchronous resets act, and it closes only after the
unit has drained. The history register file takes the free clock: its own read
and write enables already gate its accesses, and behind the gate its clock pins
could not join the SRAMs' early branch (route_03 measured a lead of 9.9 ps
there against 30 to 40 ps). ``env_valid`` is also qualified by the envelope bit in an
ungated register. Each ``cas_out`` word is shifted, saturated to 21 bits and
written to the history. Two lines compute in each frame. For each of the three
sums a 15-tap Hilbert filter with four odd taps forms Q about the centre sample
I from nine history words, with one multiplier per sum, and the magnitude
estimate ``max + 3/8 min`` follows. The output is the reference magnitude less
a programmed fraction of the two null magnitudes, clipped at zero and
saturated to 16 bits.

Register interface
~~~~~~~~~~~~~~~~~~

An AXI4-Lite slave on ``cfg_clk`` holds the control and status registers, the
staging register and the windows onto the tables. It hands requests to the core
domain with a level handshake timed as a synchronous path. Table reads and
commits wait for a free cycle of their own tables, and a commit is answered
once the delay tables are written.

Memory port schedules
---------------------

Samples arrive at least 21 cycles apart and accepted frames start at least 21
cycles apart. A frame's 16 bank reads and 16 table reads each fall in 16
consecutive cycles, so any 21 consecutive cycles hold at least five free
cycles on every bank and table.

=================  ======  ===================================  =========================================
Memory             Ports   Use in 21 cycles                     Free cycles take
=================  ======  ===================================  =========================================
Bank               1 RW    16 frame reads, 2 sample writes      the writes, at most 18 cycles after capture
Delay table        1 RW    16 reads, frame cycles 3 to 18       a commit's delay write, bus reads of a
                                                                delay word, one cycle each
Apodization table  1 RW    16 reads, frame cycles 8 to 23       that commit's write five cycles later, bus
                                                                reads of a weight word, one cycle each
History            1R 1W   18 reads (two lines x 9 words)       8 writes on the write port
=================  ======  ===================================  =========================================

Frame cycles here are those in which a table's address register is loaded,
as in the F2 row of the pipeline table below. At a start every 21 cycles the
free cycles are frame cycles 19 to 23 on the delay tables and 24 to 28 on the
apodization tables. A commit holds until every
frame accepted before it or with it has made its last delay read, so it is
written at frame cycle 19 at the latest and acknowledged within 20 core cycles
of reaching the table controller, and a table read within 21.

A sample's two writes find their cycles within 18 cycles of capture even when a
frame's reads begin just as the interpolator is ready, so every word is written
before the next sample arrives. A frame reads up to word N - 2 of the newest
sample N because the write of word N - 1 may wait behind that frame's reads.
It reads no further back than N - 127 because word N, written when sample
N + 1 arrives during the frame, replaces word N - 128 at the same address.

The history write port takes one word per line per frame. The read port takes
18 reads per frame, in order from a queue, so a frame whose reads begin before
the previous frame's have ended waits a few cycles. Reads and writes never meet
on one word because a line's own word is written before its reads start.

Throughput and cascade alignment
--------------------------------

At 50 MS/s and 1.06 GHz a sample period is 20 ns / 0.943 ns = 21.2 cycles, so
samples arrive 21 or 22 cycles apart and one frame fits each. A frame produces
3 sums for each of 8 lines, 24 sums, in 16 read cycles, leaving 5 or 6 free
cycles per sample period for the writes above.

The table below follows read cycle k through the pipeline. Each entry is the
frame cycle at whose end the stage's register is loaded, or, for an SRAM read,
the edge at which the macro takes its address.

=====  =====================================================  =============
Stage  Work                                                   Frame cycle
=====  =====================================================  =============
F0     settings, with ``imaging_enable``                      0
F0     zone and depth                                         1
F1     step and sample window                                 2
F2     frame values into the quads                            3
F2     delay table address of read cycle k                    3 + k
T0     delay table read (218 ps)                              4 + k
T1     table output register beside the tables                5 + k
T2     transport to the lanes                                 6 + k
L1     slope products, start delay added to the depth         7 + k
L1     read position, bank word and phase                     8 + k
L1     transport to the bank, window check                    9 + k
L2     bank read (218 ps)                                     10 + k
L2     phase select, 14-bit sample register                   11 + k
L3     sample and three times the sample                      12 + k
L3     three radix-8 multipliers                              13 + k
W      weight table address of read cycle k                   8 + k
W      weight table read, output register, transport          9 to 11 + k
W      weights recoded beside the multipliers                 12 + k
R1     four products of each quad                             14 + k
R2     two quads of each half                                 15 + k
R2     transport to the centre as a sum and a carry word      16 + k
R3     root add                                               17 + k
R4     group accumulation, line sum                           18 + k
C1     west register, ``cas_in`` sampled                      18 + 2L
C2     transport to the centre                                19 + 2L
C3     cascade add                                            20 + 2L
C4     east register, on ``cas_out`` in the next cycle        21 + 2L
=====  =====================================================  =============

Line L is complete after read cycle 2L + 1, at the end of frame cycle 19 + 2L,
and the cascade adder takes it in the next cycle. The line sum register holds
zero outside that cycle, so the adder needs no select. The due cycle 18 + 2L is
fixed by the interface, and the reads start at frame cycle 3 so that the last
stage meets it. One cycle is still free: the reads could start at frame cycle
2, because the lanes first use the frame values four cycles after the first
table address.

The sequencer starts slice n's frames 4n cycles after slice 0's. The word of
line L leaves slice n - 1 in its frame cycle 22 + 2L, which is slice n's frame
cycle 18 + 2L, exactly when it is due. Across the row the last slice's line 7
word leaves in its frame cycle 36, and its envelope outputs follow well before
the specified bound of frame cycle 96.

Pipeline and timing budget
--------------------------

The clock is 943 ps. The budget of an ordinary register-to-register stage at the
SS corner is derived below. Cell and net delays carry a late derate of 1.05 and
an early derate of 0.95, and the clock paths outside their common part are
taken as about 120 ps.

=========================================================  ======
Item                                                       ps
=========================================================  ======
Clock period                                               943
Setup uncertainty                                          -28
Clock to output of the launching flop (90 ps, derated)     -95
Setup of the capturing flop                                -20
Clock path derate (10% of 120 ps)                          -12
Logic and wire, derated                                    788
Logic and wire at library delay (788 / 1.05)               750
=========================================================  ======

Plan about 745 ps of logic and wire per stage. Paths between ``core_clk`` and
``cfg_clk`` carry 15 ps more uncertainty for the skew between the clock ports,
which leaves about 735 ps. The stages above are a starting point, and the
designers move registers until placed timing is within 5% of the period. Every
long wire (table outputs, tree half sums, cascade) has a stage of its own.

The SRAM paths differ, because the macros' delays take a further 10% and their
clock branch is early (see the clock structure).

==============================  =========================================================  ===========
Path                            Derivation                                                 Left, ps
==============================  =========================================================  ===========
Bank read to sample register    943 - 28 - 218 x 1.15 - 20 - 12 + 35 (early clock)         667
Register to SRAM input          943 - 28 - 95 - 50 (SRAM setup) - 35 (early clock) - 12    723
Hold at an SRAM input           50 (SRAM hold) + 5 - 35 (early clock)                      20 needed
==============================  =========================================================  ===========

The bank read leaves 635 ps at library delay for the wire and the 4:1 select.
Every SRAM input comes from a register placed beside it, so its setup slack is
ample and the 20 ps of hold needs about one buffer per input. After the ECO the
hold need rises to 25 ps.

The port budgets count from the mean clock arrival at the registers. Every
port has its own register next to its pin. At the cascade, slice n's east
register must drive its pin within 330 ps, the input delay of slice n + 1, and
slice n + 1's west register must take its pin within 943 - 28 - 375 = 540 ps,
which respects slice n's output delay. The two together use 705 ps of the
915 ps, so abutted slices meet with 210 ps to spare.

Clocks, resets and modes
------------------------

================  ============  ==========  ========================================================
Clock             Port          Period, ns  Notes
================  ============  ==========  ========================================================
core_clk          core_clk      0.943       everything but the AXI4-Lite slave
cfg_clk           cfg_clk       1.886       divided by two from core_clk by the chip's clock unit
================  ============  ==========  ========================================================

The clocks are related, with rising edges aligned. Transfers between them are
timed as synchronous paths with a level handshake and no synchroniser. The
two ports must arrive within 15 ps of each other, and the constraints add that
skew to the uncertainty of every path between the clocks.

Each domain has its own active-low reset, ``core_rst_n`` and ``cfg_rst_n``.
Both assertion and release pass through a synchroniser wrapper in the domain's
own clock, and every register behind it has a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. The other domain reads the
synchronised reset state as a timed synchronous path. The clocks must run while
a reset is asserted, and a reset must last at least 8 core cycles. Pipeline
data registers carry no reset, while every valid and state register does.

There are two modes. ``func`` runs ``core_clk`` at 0.943 ns and ``cfg_clk`` at
1.886 ns. ``shift`` drives both clock ports with the 100 MHz scan clock in
phase, with ``scan_en`` high and both resets held inactive. Clock gates are ICG
cells behind the wrapper ``rxbf_clock_gate``, whose test enable is
``scan_en``.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at RTL freeze from the measured cell area. The routed
slice of ``route_02`` held 10,872 um2 of standard cells after scan, clock tree
and repair (the first estimate was 7,000 um2), and the macros take 19,944 um2.
At 46% utilization of the core by cells and macros, the core needs
66,987 um2. The specification's 4.5:1 is the die's aspect, and the die adds a
margin of 1.08 um (four rows) on every side of the core:

.. code-block:: text

   core area    (10,870 + 19,944) / 0.46 = 66,987 um2
   die height   (4.5 h - 2.16) (h - 2.16) = 66,987, h = 123.33 um
   core height  123.33 - 2.16 = 121.17 um, down to the 0.54 um grid
                (whole rows on the M2 tracks): 120.96 um, 448 rows
   die          4.5 x 123.12 = 554.04 um (on the 0.108 um grid of sites and
                M1 tracks) x 123.12 um = 68,213 um2, 4.500:1
   core         551.88 x 120.96 um = 66,755 um2

Rounding the core height up to 121.50 um would give a die of 68,813 um2,
outside the specification's area band of 67,780 to 68,463 um2, so the core is rounded
down and its utilization comes out a little above 46%. The long edges are
north and south. ``flow/outline.tcl`` computes the outline from ``CELL_AREA_UM2`` in
``flow/config.mk`` and stops if the die is more than 1% off 4.5:1 or outside
the band; the floorplan check holds the placed and final layouts to the same.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The 22 banks and tables stand in one row against the north edge, in R0 or MY
only, because their pins lie along one side edge on M4. In R0 the read-data
pins are at the macro's south end, next to the logic band, and the clock,
address and enable pins at its north end. From west to east the row holds
banks 0 to 7, the six tables and banks 8 to 15. The macros are placed in
mirrored pairs whose pin edges face a shared channel, and neighbouring pairs
abut back to back.

A channel carries its pair's signal pins south to the band. M3 and M5 give
48.6 vertical tracks per um in the channel. About 60% of them remain after
vias, the cells' own wiring and the M5 straps, which is 29 signals per um.

==========  =========================  ============  =======================================  ======
Pair        Signals                    Routing, um   Cells in the channel                     Width
==========  =========================  ============  =======================================  ======
Bank pair   2 x 139 = 278              278 / 29=9.6  hold buffers only                        10 um
Table pair  2 x 267 = 534              278 / 29=9.6  256 output registers at 40% density      12 um
==========  =========================  ============  =======================================  ======

Over the tables M5 is free apart from the macro straps, because no front-end
pins lie above them, so a table pair's 256 write-data signals turn onto M5
over their own macros and the channel carries the remaining 278. The table
output registers sit in the table channels, which adds about 2 um.

The row length is then

.. code-block:: text

   22 x 16.72 + 8 x 10 + 3 x 12 = 367.8 + 116 = 483.8 um

which leaves 32.6 um at each end of the 549 um core. That is at least the
14 um needed for the rows beside a macro to get taps. The floorplan script
measures the row against the core width and fails if it does not fit. The
stock tap insertion leaves the short rows inside a channel untapped, so the
floorplan script must tap them itself. Placement density in the channels is
capped at 40% from the first floorplan, because the hold buffers of the SRAM
inputs must fit beside the setup-critical transport paths that run there.

The history register file sits in the logic band at the east end, under bank
15, with its pins facing west to the envelope unit.

Logic band
~~~~~~~~~~

The logic band runs along the south edge under the macros, about 114 - 42 = 72
um tall under the banks and 114 - 84 = 30 um under the tables. Each lane and
its share of capture and interpolation sit under its bank. The table output
and transport registers, the tree roots, the frame controller and the cascade
adder sit in the centre, with the AXI slave south of them near its pins. The
envelope unit sits at the east end, beside the register file and the east
pins. Long transport nets (table outputs, tree half sums, cascade) are
buffered at a spacing that keeps their transition near 110 ps from the first
placement, which their delay needs anyway and which the ECO's transition limit
will ask for.

Pins
~~~~

==============  ======  ======================================================  ==========
Edge            Pins    Group and placement                                     Layers
==============  ======  ======================================================  ==========
North           386     ``fe_data``, 24 bits above each bank for its two        M5, M7
                        channels, and ``fe_valid``, ``fe_first`` above the
                        tables
South           166     ``seq_*``, ``axi_*``, clocks, resets and scan, near     M5, M7
                        the centre
West            100     ``cas_in_*``                                            M4, M6
East            120     ``cas_out_*`` at the same heights and order as          M4, M6
                        ``cas_in_*``, and ``env_*`` above them
==============  ======  ======================================================  ==========

The front-end pins reach the band over the macros on M5 and M7. The cascade
pins take the same order and the same heights on the west and east edges, so
abutted slices join with straight wires, and that order is the slice pin order
delivered to chip integration. Routing uses M1 to M7 only.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has rails on M1 and M2 at the row pitch, M5 straps (0.12 um) and M6
straps (0.288 um) every 5.4 um, and M7 straps (0.288 um) every 10.8 um, which
are the block's supply pins that the chip's grid joins from above. The macros'
M4 supply straps are joined from M5 straps every 2.7 um over each macro and
from the M6 straps.

The specification allows a static drop of 3% per rail, 18.9 mV at 0.63 V. The
drop of the chip's grid above the pins adds to the slice's own, so the slice
keeps half, 9.5 mV, from its M7 pins, and leaves the other half to chip
integration. With the M7 pins taken as ideal and a local current density J,
the drop is the sum of three segments, each ``J x pitch x R x (span / 2)^2 / 2``.

=====================  ==============  =========  ==========  =================
Segment                Collects from   R, ohm/um  Span, um    Drop per J
=====================  ==============  =========  ==========  =================
M6 between M7 straps   5.4 um          1.32       10.8        104 ohm um2
M5 between M6 straps   5.4 um          3.86       5.4         76 ohm um2
M1 and M2 rails        0.54 um         27.9       5.4         55 ohm um2
=====================  ==============  =========  ==========  =================

The total is 235 ohm um2, so 9.5 mV allows 40 uA/um2, or 25 uW/um2 at
0.63 V. The macros draw far less per area (a bank 1.8 mW over 702 um2, which
is 2.6 uW/um2, a table 2.6 mW over 1404 um2 and the register file 0.4 mW over
281 um2). Cells at 100 mW spread over 13,000 um2 of placed band would draw
7.7 uW/um2, a third of the allowance. These figures are estimates, and the
sign-off analysis with the workload's activity decides.

Clock structure
~~~~~~~~~~~~~~~

``core_clk`` serves about 7,000 flops and 24 macro clock pins (the register
file has two), and ``cfg_clk`` about 1,000 flops. Both clock pins enter at the
south edge near the centre. Each macro clock pin is 25 fF at the north end of
its macro, 40 to 84 um from the band. Hung on a register leaf it would see
about 155 ps of transition against the 60 ps limit, and with an extra stage
every SRAM input would need 3 to 4 hold buffers.

The macros therefore get their own branch, tapped high in the tree, with one
driver at the top of each channel beside the two clock pins of its pair and one
for the register file. That branch is clocked 30 to 40 ps early on purpose.
It is tuned on placement estimates when the tree is built, but routing moves
single pins by up to 13 ps against the registers, so after detailed routing
each buffer of the branch is set to LVT, RVT or SLVT from the extracted wires,
which brings every pin near 35 ps without moving a wire. The register file,
the one macro in the logic band, has two buffers of its own, which give that
trim fine enough steps.
Every SRAM input comes from a nearby register with ample setup slack, and every
SRAM output starts a read path that gains the time (see the timing budget),
while the early capture cuts the hold buffers at the SRAM inputs to about one
each. The tables' write data need none: they come straight from the staging
register, which stands still for at least a core cycle around every table
write, so the constraints drop their hold check, and ``make stage-hold-check``
asserts that steadiness in every testbench run. Clock nets have a 60 ps transition limit at every corner. The two trees
are balanced against each other, because every path between ``cfg_clk`` and
``core_clk`` is timed as synchronous.

Scan
----

The 11,324 flops outside the reset synchronisers go into 16 chains of 707 or
708 flops, one for each vertical stripe of the die. Within a chain the flops of
one clock come first, and a lockup latch sits where the chain passes from one
clock to the other. At 100 MHz a chain loads in about 7 us. The flops are
replaced by scan flops after the floorplan and stitched by location after the
final global placement, so the chains follow the placement that legalization
and repair start from. ``scan_en``, ``scan_in`` and ``scan_out`` lie on the
south edge, and ``scan_en`` gets a buffer tree. The reset synchronisers and the
SRAMs are not on the chains. A shift simulation through every chain checks the
stitching.

Verification and sign-off
-------------------------

The reference model ``model/rxbf_model.py`` follows the interface
specification at the level of samples and frames, and ``tests/test_model.py``
checks it against values computed directly from the samples. The model writes
the workload vectors in ``tests/cases/workload/`` (see the README there) with
``model/gen_workload.py``. The self-checking testbench is written from the
specification, and its workload run measures the throughput and gives the
activity for power.

There is one level, ``rxbf``, configured in ``signoff/rxbf.toml``, which
includes the locked ``signoff/rxbf.limits.toml``. Its modes are ``func`` and
``shift``. The workload run is named ``test=workload`` and prints the figures
below, which sign-off records with the prefix ``bench_`` and holds to the
goals of the limits.

===================================  ==============================================================  ========
Figure line                          Meaning                                                         Goal
===================================  ==============================================================  ========
``FIGURE sums_per_frame N``          partial sums leaving ``cas_out`` for each frame                 >= 24
``FIGURE frame_cycles N``            shortest spacing of accepted frame starts in the workload       <= 21
``FIGURE read_cycles N``             table-read cycles of one frame, seen at ``cas_out`` as the      <= 16
                                     span of its eight line words plus GROUPS
``FIGURE cascade_latency_cycles N``  cycles from a ``cas_in`` word to its ``cas_out`` word           <= 4
===================================  ==============================================================  ========

The project's own scripts measure what sign-off does not: utilization, the
SLVT share (at most 25% of cells), clock skew and insertion delay, the scan
shift through all 16 chains, the four-state check after reset, the two-slice
abutment timing of the cascade, and after the ECO the hold-buffer area and the
change counts. ``doc/design_review.rst`` lists the review findings with the
test or run that covers each.

ECO
---

The production stepping signs off with a hold uncertainty of 10 ps instead of
5 ps and a data transition limit of 110 ps instead of 160 ps. The ECO is a
timing-only change on the routed base database, and both databases are
delivered, because engineering samples ship on the base rules.

=========================================  =============================
ECO rule                                   Limit
=========================================  =============================
Cells added                                at most 2,500
Instances resized or moved                 at most 3% (about 1,440)
Hold-buffer area                           at most 10% of cell area
Frozen                                     macros, pins, power grid and
                                           clock tree
Function                                   equivalent to the frozen RTL
Setup                                      closed as in the base
=========================================  =============================

The base is built so that the ECO has little left to do. Long transport nets
are buffered for about 110 ps from the first placement, channel density is
capped, and the early macro clock leaves the SRAM inputs with hold margin.
Every routed base is also reported under the ECO's rules, and the predicted
cells added, instances touched and hold-buffer area are compared with the
limits before the base is frozen.

The ECO script runs on the frozen base database, which ``make`` rebuilds from
the unchanged RTL and scripts. It reads the base with the ECO's constraints,
repairs the data transitions and then hold, placing buffers in the free rows
next to the failing pins, routes the touched nets incrementally and reports
timing at every corner. It then proves the netlist equivalent to the frozen
RTL and counts the changes against the table above. Any RTL or test change
would be a patch in ``eco/`` applied to a copy. The ECO has its own sign-off
configuration with the same limits, a ``[frozen]`` table and its own targets.

Release 1.1: separate null fractions (ECO 2)
--------------------------------------------

The production stepping takes one functional change after release 1.0.
ENV_FRACTION gains ``fraction_b`` (bits 15..8) and ``separate`` (bit 16), and
with ``separate`` set the envelope subtracts ``(F_a * M_a + F_b * M_b) >> 8``
(``interface.rst``, Envelope). The base database of the engineering samples
stays as released. The change is an ECO on the routed ECO 1 database, called
ECO 2, and the frozen RTL, testbench and model stay as they are:
``eco/rtl.patch``, ``eco/bench.patch``, ``eco/model.patch`` and
``eco/design.patch`` are applied to a copy by ``make eco2-source``.

In the RTL, the frame controller takes the whole register at the frame's
start, with ``F_b`` already chosen, and carries both fractions to the
envelope. The scale stage registers the two null magnitudes apart and forms
four products of a magnitude and a nibble, and the subtract stage takes all
five terms. The pipeline depth and output cycles stay. ``null_total`` goes,
``null_a_magnitude``, ``null_b_magnitude``, ``null_b_low`` and
``null_b_high`` come, and the fraction registers widen: 151 registers in,
25 out.

=========================================  =============================
ECO 2 rule                                 Limit
=========================================  =============================
Cells added (against ECO 1)                at most 2,500
Instances resized or moved                 at most 3%
Frozen                                     macros, pins, pin order,
                                           outline, power grid, and the
                                           clock tree but for the new
                                           flops and their leaf buffers
Existing clock pins                        within 5 ps of ECO 1 at SS
Clock transition                           at most 60 ps at every corner
Scan chains                                no chain longer than the mean
                                           plus one flop
Function                                   equivalent to the patched RTL
Timing and area                            the stepping's rules, as ECO 1
=========================================  =============================

``make eco2`` derives a gate-level patch from the synthesized patched RTL and
the ECO 1 netlist (``scripts/eco2_patch.py``). It simulates both netlists from
the same random values on the registers, ports and macros, finds the compare
points whose function changed, copies their cones from the patched synthesis,
and reuses ECO 1 nets that a SAT proof finds equal. A removed register's flop
is renamed to a new register on the same clock, so that it keeps its place,
leaf and scan link. The patch stage (``flow/eco2.tcl``) then:

* places the new cells by global placement around the locked old cells and
  legalizes them;
* gives the new flops on the envelope's gated tree leaf buffers of their own,
  one on each of the tree's four parent nets beside a leaf buffer of that
  parent, because the tree's leaves already drive 26 to 42 flops; new flops
  on a port's tree join the leaf with the nearest pin, one to a leaf;
* puts each new flop on the chain of its own stripe, and lets each chain hand
  its excess across the stripe boundary to the next, so every new link is
  short;
* removes the logic that nothing reads any more, repairs the new logic on
  placement estimates with the old cells held, and routes the touched nets;

and the repair stage runs ``flow/eco.tcl``, the stepping's repair of ECO 1,
on the routed result. ECO 2 has its own sign-off configuration,
``signoff/rxbf_eco2.toml``, with the patched RTL's synthesis as the reference
of its equivalence check.

Release 1.2: spare cells in ECO 2, and STATUS clip bits (ECO 3)
---------------------------------------------------------------

Release 1.2 adds spare cells to ECO 2, the production stepping's tapeout
database, and then makes one small functional change in metal only, called
ECO 3. The base and ECO 1 stay as released, and release 1.1's ECO 2 can be
rebuilt at its release commit.

Spare cells in ECO 2
~~~~~~~~~~~~~~~~~~~~

The spares are the last base-layer stage of ECO 2 (``flow/eco2_spares.tcl``),
run on the repaired database. ECO 2 keeps its patch, function and clock tree,
and the spares count with the patch against ECO 1, so there are at most 600 of
them and ECO 2 adds at most 2,500 cells.

The recipe of a full cluster comes from what a later change needs. A sticky
status bit with a clear is a flop for the bit and one for its clear edge, and
three or four gates, and a bit that crosses to the other domain takes one more
flop. A read-mux bit is an AND-OR, built from an AOI22 or from AND2 and OR2. A
metal-only timing repair takes buffers in two drives, for hold and for long
wires. A full cluster therefore holds:

=====================  ======  =========================================
Kind                   Count   Master
=====================  ======  =========================================
Scan flop              3       SDFHx1_ASAP7_75t_R, the chains' own flop
Inverter               2       INVx1_ASAP7_75t_R
Buffer                 1 + 1   BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R
NAND2, NOR2            1 each  NAND2x1, NOR2x1
AND2, OR2              1 each  AND2x2, OR2x2
AOI21, OAI21           1 each  AOI21x1, OAI21x1
AOI22, OAI22           1 each  AOI22x1, OAI22x1
XOR2                   1       XOR2x1
Tie-low, tie-high      1 each  TIELOx1, TIEHIx1
=====================  ======  =========================================

That is 18 cells, all RVT. A channel group holds two inverters, a BUFx2, a
BUFx4 and a tie pair, 6 cells.

The clusters stand on a grid along the logic band. A column stands under each
pin channel and at both ends of the core, about 44 um apart. Under the banks
the band is 80 um tall and takes clusters 19 and 61 um above the core's
bottom; under the tables it is 38 um tall and takes one cluster 6 um below its
top, so that a spare flop lies within 100 um of the table channels' north
ends. Six more full clusters sit at the register centroids of the register
slave, status, frame controller, table controller, cascade adder and
envelope. Each pin channel gets a channel group, at the north end of a bank
channel (6 um below the core's top) and 15 um below the top of a table
channel, which the band's clusters cannot reach within 50 um. Where a cell is
still over 46 um from a planned buffer, a channel group is added at that cell.
The stage then legalizes the spares with every other cell locked.

Every input of a spare is tied to its cluster's tie-low cell, flop clocks
included, so the clock tree does not change and unused flops take no clock
power. The scan enable and scan input of a spare flop are tied too, and its
output is left open, so an unused spare flop stays outside the chains.
Instances are named ``spare_<cluster>_<kind>_<n>``. Every standard cell must
lie within 50 um of a spare buffer and within 100 um of a spare flop, counted
as Manhattan distance between cell centres. The stage and the final check
measure both.

ECO 3: STATUS clip bits in metal only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS gains ``clip_low`` and ``clip_high`` (``interface.rst``, Clip status).
The frozen RTL, testbench and model stay as they are. ``eco/release_1_2``
holds release 1.2's patches, applied after release 1.1's to a copy by
``make eco3-source``, and ``make eco3-synth`` synthesizes that copy as ECO 3's
reference.

In the RTL, two clip registers beside the envelope's subtract take the clip
conditions in the cycle in which ``null_scale_valid`` is high, so each is high
in the cycle in which ``env_valid`` presents the result. They run on the free
core clock, like the envelope's valid bits, because a flag on the gated clock
would hold its last value while the gate is closed, and could then never be
cleared. STATUS takes them like its other events, one core cycle later, and
the clear request (register domain) and clear edge (core domain) widen by two
bits. That is eight flops: two clip registers, two status bits, two clear
requests and two clear edges.

The gate-level patch is derived from the patched synthesis and the ECO 2
netlist, as for ECO 2, with the spares left out of the comparison
(``scripts/eco2_patch.py``). ``scripts/eco3_patch.py`` then replaces each
copied cone of more than two cells by a smaller form over the nets that ECO 2
already has, where one exists: a net, an AND or OR of two or three nets, or
the old net ORed with an AND of up to five nets. Forms are found by simulation
on weighted random patterns, in which sparse and dense blocks reach wide
decodes, and each is proved by SAT. A refused form gives a counterexample that
joins the patterns. What is left is mapped onto the spare gates by synthesis,
with a library that holds only the spare masters.

The layout stage (``flow/eco3.tcl``) then works on the routed ECO 2:

* Assignment. A gate may take a spare of its own kind or a larger inverting
  gate with inputs tied (an inverter on a NAND2, NOR2 or any AOI or OAI; a
  NAND2 on an OAI21 or either 22-input gate; a NOR2 on an AOI21 or either
  22-input gate; an AOI21 on an AOI22; an OAI21 on an OAI22), and a buffer
  takes a BUFx4, a BUFx2, or an AND2 or OR2 with one input tied. Ties come
  from the host's own cluster. Each object starts on the nearest free host,
  and the assignment is annealed on the nets' half perimeters, each micron
  over 25 um counted four times, and an existing net, or a new net into a
  register's D, four times again, since those end paths from the existing
  logic. A net of ECO 2 that a buffer tree fans out is read from the branch
  nearest its new loads.
* Buffering. A spare drives at x1, so every net of the patch, and every
  existing net that the new loads lengthen, longer than 20 um gets spare
  buffers from its driver towards its loads, one for each 50 um.
* Clocks. Each used spare flop's clock pin joins the ungated leaf net of its
  own clock with the nearest sink; no clock cell changes.
* Scan. The used flops are stitched into links between two flops on
  ungated leaves of their own clock, assigned to chains together by branch
  and bound on the total detour, with no chain over the new mean plus one
  flop. A link's wire from its driver starts at the new flop within 20 um, at
  a free spare buffer near the driver on the way, or directly within 25 um.
* Routing. The wires of every net whose pins changed are destroyed and
  routed again, globally and in detail, with every other net marked to hold
  its wires; nets that take part in a violation are released and routed
  again, at most twice.

The ECO 3 check holds the stage to the targets against ECO 2: no cell added,
removed, resized or moved, fill included, new logic on spares only, used
spare flops on ungated leaves, kept clock pins within 5 ps, clock
transition, SRAM lead, setup, hold and transition. ``make mask-check-eco3``
compares the masks and lists the changed ones.

Release 1.3: a 1.12 GHz speed grade
-----------------------------------

The speed grade serves front ends that sample at up to 53.3 MS/s, 21 core
cycles a sample. It has release 1.2's function and the base's outline, pins,
pin order and cascade pin positions, so that the chip can take either grade in
the same slot. It is a full layout of its own, from synthesis to GDS, in the
build's ``fast`` folder (``make fast``). The base, ECO 1, ECO 2 and ECO 3 stay
as released.

========  ===========  ========================================================
Clock     Period, ns   Notes
========  ===========  ========================================================
core_clk  0.892        1/1.12 GHz (0.8929 ns) rounded down, never looser
cfg_clk   1.784        divided by two from core_clk, rising edges aligned
scan      10           as the base, on both clock ports
========  ===========  ========================================================

The grade ships on the production stepping's rules from its first database:
hold uncertainty 10 ps (25 ps between the clocks), data transition 110 ps,
hold buffers at most 10% of cell area, clock transition 60 ps at every
corner, and SLVT at most 25% of cells.

Source and constraints
~~~~~~~~~~~~~~~~~~~~~~

``make fast-source`` applies ``eco/release_1_3`` after release 1.2's patches
to a copy of the frozen design. The grade's RTL patch is the zone start copy
below, and its design patch sets the periods. The copy, its synthesis and its
design description are the reference for the testbench, coverage, mutants and
equivalence of the grade.

The grade's constraints (``constraints/fast``) set the period once, in
``rxbf_periods.sdc``, and derive the rest from it. The port budgets stay the
base's in picoseconds, because they are the neighbours' delays.

========================================  ===============================  ======
Constraint                                Derivation                       ps
========================================  ===============================  ======
Cascade input delay (375 ps to register)  892 - 28 - 375                   489
Cascade output delay (330 ps to pin)      892 - 28 - 330                   534
Core reset bound                          one core period                  892
Register reset bound, scan port bound     one cfg_clk period               1784
========================================  ===============================  ======

Budget
~~~~~~

The stage budget of the base, taken again at 892 ps, leaves about 700 ps of
logic and wire at library delay (892 - 28 - 95 - 20 - 12 = 737 ps derated), and
about 688 ps where the path crosses between the clocks. Every endpoint that
had less than 51 ps of setup slack in the base therefore needs a faster path.

The base's worst path ran from ``u_regs.zone_value`` (cfg_clk) to
``u_frame.zone_base`` (core_clk): the zone lookup compares all 16 zone starts
with the frame's depth and selects the highest one reached. It carries the
15 ps of port skew, which no balance inside the slice removes, and at 892 ps
it has no room left. The grade copies the zone starts (224 bits) into core_clk
registers in the frame controller at every core edge, and the lookup reads the
copy, so it becomes a core_clk path. A frame looks its zone up in frame cycle
1, in the copy taken at the edge that ends frame cycle 0. A zone start write
accepted at the edge that ends frame cycle -1 or earlier applies to the frame,
and one accepted at the edge that ends frame cycle 0 or later does not. This
lies inside what the interface allows (a write before frame cycle 0 minus 8
applies, and one after frame cycle 0 does not). The copy changes at one edge,
so no frame sees a mix of old and new bits. A multicycle path on the old
lookup could not give that, since a write just before the capturing edge
could load a mix. The other settings (``CTRL``, ``ENV_SHIFT``,
``ENV_FRACTION``, ``HILBERT``) go straight into the frame's settings
registers and had ample slack, so they are not copied.

The SRAM paths at 892 ps keep the 30 to 40 ps clock lead of the base, because
none of their budgets becomes binding:

==============================  =========================================================  ===========
Path                            Derivation                                                 Left, ps
==============================  =========================================================  ===========
Bank read to sample register    892 - 28 - 218 x 1.15 - 20 - 12 + 35 (early clock)         616
Register to SRAM input          892 - 28 - 95 - 50 (SRAM setup) - 35 (early clock) - 12    672
Hold at an SRAM input           50 (SRAM hold) + 10 - 35 (early clock)                     25 needed
==============================  =========================================================  ===========

At the cascade, two abutted slices use 330 + 375 + 28 = 733 ps of the 892 ps
period, which leaves 159 ps for the skew between them.

Closure order
~~~~~~~~~~~~~

With the copy in, the grade is closed cheapest first, each step judged at
placement or global route with the worst paths read:

1. synthesis and repair at the new period, with SLVT where the paths need it,
   within 25% of cells,
2. balance of the two trees, within the skew target at the port registers,
3. floorplan changes where the worst wires show the cause,
4. a further RTL change only where a placed report shows a path that the
   layout cannot close.

The first step closed the grade with the base's floorplan and settings
(``runs/fast_01.rst``), so steps 2 to 4 were not needed. The routed database
is repaired under the grade's constraints (``flow/eco.tcl``), and then takes
600 spare cells by ECO 2's recipe (``flow/eco2_spares.tcl``), so that it can
take a metal-only change too.

Power and drop
~~~~~~~~~~~~~~

Dynamic power scales with the clock. The static drop analysis takes the SRAM
power of the specification scaled by 1.121 / 1.06 and rounded up: 1.91 mW per
256x64 bank, 2.75 mW per 256x128 table and 0.43 mW for the 128x64 history.
The limit stays 3% per rail.

Release 1.4: a 3:1 outline of the production stepping
-----------------------------------------------------

A second die places the eight slices in a row 3.6 mm long instead of 4.4 mm,
so each slice gets a die 450.00 um wide, with the long edges still north and
south. The derivative ``rxbf_tall`` has release 1.2's function (separate null
fractions and the STATUS clip bits) at 1.06 GHz under the production rules,
with the base's ports, port budgets, macros and cells, in a floorplan of its
own. It is a full layout from synthesis to GDS in the build's ``tall`` folder
(``make tall``). The five released databases stay as released. The chip never
abuts this slice to the base, only to another slice of this outline.

========  ===========  ========================================================
Clock     Period, ns   Notes
========  ===========  ========================================================
core_clk  0.943        as the base
cfg_clk   1.886        divided by two from core_clk, rising edges aligned
scan      10           as the base, on both clock ports
========  ===========  ========================================================

The derivative goes to production directly, so it holds the production
stepping's rules: hold uncertainty 10 ps (25 ps between the clocks), data
transition 110 ps, hold buffers at most 10% of cell area, clock transition
60 ps at every corner, SLVT at most 25% of cells, SRAM lead 30 to 40 ps at SS
and skew at the port registers at most 5% of the period. It carries spare
cells by ECO 2's recipe, at most 600, every cell within 50 um of a spare buffer
and 100 um of a spare flop.

Source and constraints
~~~~~~~~~~~~~~~~~~~~~~

``make tall-source`` builds release 1.2's patched copy (``eco/*.patch`` and
``eco/release_1_2``) in the derivative's folder, with any patch in
``eco/release_1_4`` after them. No placed report asked for an RTL change, so
that folder is empty, and the copy is ECO 3's source unchanged; its synthesis
in the derivative's folder is the reference of the equivalence proof. Its
function sign-off, clock-gate check and frame-reading proof are therefore
ECO 3's.

The constraints (``constraints/tall``) are the grade's structure with the
production stepping's periods in ``rxbf_periods.sdc``: the cascade budgets
derive from the period (943 - 28 - 375 = 540 ps of input delay, 943 - 28 - 330
= 585 ps of output delay), the reset bounds are one period of each clock, the
scan port bounds one cfg_clk period, and the port budgets stay the base's in
picoseconds. No constraint depends on the floorplan; what does is set again
in ``flow/config_tall.mk``: the outline, the macro arrangement, the pin
script, the height budget and the spare cells' band rows.

Outline
~~~~~~~

The die is sized first. Its width is 450.00 um; its height follows from the
cell area at 46% utilization beside the macros. The cell area is release 1.2's
function as routed with its spares, ECO 2's 10,727 um2
(``runs/eco2_spares_01.rst``). The core, on whole sites inside the base's
1.08 um margins, is 447.822 um wide (8,293 sites), and needs

.. code-block:: text

   (10,727 + 19,944) / 0.46 = 66,676 um2
   height = 66,676 / 447.822 = 148.89 um, on whole rows 149.04 um (552 rows)
   die    = 450.00 x (149.04 + 2 x 1.08) = 450.00 x 151.20 um = 68,040 um2
   aspect = 450.00 / 151.20 = 2.976:1, 0.79% off 3:1

The die holds 3:1 within 1% and lies inside the specification's area band of
67,780 to 68,463 um2; ``flow/outline_tall.tcl`` computes it from its
parameters and stops if either fails. The core is 447.822 x 149.04 um. The
base's cell area of 10,870 um2 would have given 555 rows, a die 152.01 um tall
and 2.960:1, 1.3% off, which is why the derivative's own cell area is used.

Height budget of the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's single row of 22 banks and tables (483.8 um with its channels) no
longer fits the 447.8 um core. The 16 banks in mirrored pairs take
16 x 16.72 + 8 x 10 = 347.5 um, which leaves about 100 um. A table (84 um
tall) under a bank leaves 149.04 - 42 - 84 - 2 = 21 um of rows for the lane
above it, against the base's 79 um band, so no table may stand under more than
two lanes, and each lane must find its rows nearby.

Each lane's logic stands below its bank. In the base's placement the 16
columns under the banks (a bank and half of its pin channel, 21.7 um wide)
held 467 um2 of cells each on average, at a density of 0.269 over their rows
(``scripts/lane_budget.py --measure`` on the base's ``3_place.def``). A lane
therefore needs 467 / 0.269 = 1,736 um2 of free rows, the base's provision. A
lane reaches the free rows below its bank across its column and 25 um either
side of it, about one neighbouring column. Because reaches overlap, the
figure of a lane is the worst, over every run of neighbouring lanes that holds
it, of the free rows the run reaches against what the run needs; with every
figure at 1 or more, every lane can have its share at once. The floorplan
script (``flow/macros_tall.tcl``) computes the figures on the placed macros
(``scripts/lane_budget.py``) and stops if one is below 1.00; the floorplan
check repeats it on the placed and final layouts. ``make
test-tall-budget-fails`` runs the floorplan on the first plan's arrangement,
with the three table pairs at the south centre under banks 5 to 10, and must
see it stop.

========================  =============================  ==============  ============  =============
Arrangement               Lanes                          Rows within     Needed,       Figure
                                                         reach, um2      um2
========================  =============================  ==============  ============  =============
Tiers (kept)              0, 1 (second tier, west)       3,963           3,472         1.14
Tiers                     2 (row end above the tier)     6,025           5,208         1.16
Tiers                     3 to 7                         33,174          27,777        1.19
Tiers                     8 to 11                        16,425          13,888        1.18
Tiers                     12, 13                         7,990, 5,700    6,944, 5,208  1.15, 1.09
Tiers                     14, 15 (second tier, east,     3,613           3,472         1.04
                          with the history file)
Ends                      every lane                     35,407          27,777        1.27
First plan                lanes 5 to 10 over the tables  --              --            below 1.00
========================  =============================  ==============  ============  =============

The figures are those that the floorplan script printed in ``runs/tall_01.rst``
(the first plan's in ``make test-tall-budget-fails``).

Table words
~~~~~~~~~~~

Each table word (128 bits) carries 8 bits to every one of the 16 lanes, so the
farthest lane sets the transport. The stage from the table output registers to
a lane register has the base's 750 ps of logic and wire at library delay
(Pipeline and timing budget); buffered wire on M4 and M5 costs about 1.05 ps
an um at SS, so one stage carries a word about 700 um. The script measures
the distance from each table's read-data pins (the south end of its pin edge)
to the farthest lane's:

==========================  ================================  =============
Arrangement                 Worst table to lane, pin to pin   Share of the
                                                              stage
==========================  ================================  =============
Base (one row)              318.6 um (D0 to lane 15)          about 0.45
Tiers                       275.2 um (D0 to lane 13)          about 0.39
Ends                        471.2 um (D0 to lane 15)          about 0.67
==========================  ================================  =============

No arrangement needs a second transport register, so frame reads keep their
cycles.

Arrangements
~~~~~~~~~~~~

Both arrangements of the plan meet the rules and were judged at placement
(``runs/tall_01.rst``):

- *Tiers*: the north row holds banks 2 to 7, the six tables and banks 8 to 13
  (396.96 um, 25.4 um at each end), and the outer pairs (banks 0 and 1, 14 and
  15) stand in a second tier below the row's ends, flush with the core's west
  and east edges, 4 um of rows below the row's halos. The tables keep the
  base's place in the north centre, with their read data at their south ends
  facing the band.
- *Ends*: the 16 banks stand in one north row (347.52 um), a table pair in each
  south corner and one at the south centre under banks 7 and 8, whose lanes
  use the band under banks 6 and 9. The cascade and envelope pins rise above
  the corner pairs, and the south pins split round the centre pair.

The tiers arrangement is kept: at placement its tightest routing place asks
for 90% of what detailed routing fills with ease against 120% for the ends
(2% of the die over 100%), its congestion map has 0.31% of the tiles outside
the macros at 80% or more against 0.73%, its worst table word to a lane has
538.8 ps of slack against 454.4 ps, and its tables face the band as in the
base, while the ends arrangement turns the corner tables' read data to the
core's south edge.

The macro rules are the base's: R0 or MY only, mirrored pairs whose pin edges
face a channel of 10 um (bank pair) or 12 um (table pair), backs abutting or at
least 14 um apart and a group's ends flush with the core or 14 um from it,
soft caps of 40% density in the channels and 30% under the table channels'
mouths. The history register file stands under bank 15 in the second tier,
pins facing west, 10 um from the east edge so that the east pins keep it.

Pins
~~~~

Every port keeps the base's edge and order along it. ``flow/pins_tall.tcl``
places the front-end pins above their banks; where a second-tier pair and the
row's pair above it overlap in x (banks 0 to 2), their 72 pins share the union
of their spans in lane order. ``fe_valid`` and ``fe_first`` stand at the
middle of the north edge, above the tables. The cascade pins take the same
heights on the west and east edges (6.00 to 44.02 um, below the second tier),
and the envelope pins stand above them on the east, so two slices of this
outline abut with straight wires. The south pins keep the base's 0.4 um pitch
around the middle, in the band below the tables, off any table group.

Power grid, clock and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is the base's plan (``flow/pdn.tcl``) over the taller die: M7
supply straps across the full height at the base's pitch, M5 and M6 straps,
macro grids from M5 and M6. The clock plan is the base's: the SRAM branch
leads the registers by 30 to 40 ps at SS, and the two trees are balanced. The
lead trim on the routed layout, which sets each SRAM branch buffer's threshold
voltage, guards the branch's transition at 45 ps rather than the base's 55 ps:
at 55 ps it moved the history file's clock driver to LVT, whose output then
read 60.79 ps against the 60 ps clock limit (``runs/tall_02.rst``).

ECO 2's spare recipe (full clusters of 18 cells, buffer groups of 6) places its
band rows at 19 and 61 um above the core's bottom for the base's 80 um band. The
derivative's band is 107 um tall below the row and 59 um below the second tier,
so its columns carry a buffer group a sixth of the band's height from each end
and a full cluster at its middle, the band's top counts the second tier, and a
full cluster goes wherever a cell would lie over 92 um from a spare flop
(``SPARES_BAND_SPREAD``). The recipe's kinds, counts and limits are
unchanged.

Release 1.5: repairs of the function, laid out again
----------------------------------------------------

Release 1.5 repairs five faults of release 1.2's function, which the frozen
release 1.0 RTL shared where it held the same logic, and two targets that were
met more weakly than the specification asks. Every database carries the
changed logic, so the design is laid out again once: the RTL holds release
1.2's function (release 1.1's and 1.2's patches folded in) with the repairs,
and the base, ECO 1, the speed grade and the 3:1 outline are rebuilt from it.
ECO 2 and ECO 3, which carried releases 1.1 and 1.2 onto the production
stepping as a functional and a metal-only ECO, are no longer needed, because
ECO 1 on the new base carries that function. Their scripts and patches stay in
the tree outside the build (the README names the commit at which they run).

==========================================  ==================================================
Fault                                       Repair
==========================================  ==================================================
Table reads and commits never answered      a commit writes the delay tables in a cycle free of
while starts come every 21 cycles           delay reads and the apodization tables five cycles
                                            later; a read waits only for its own tables
                                            (Memory port schedules)
A CTRL write at the edge that ends frame    every setting, ``imaging_enable`` included, is
cycle 0 taken in part                       taken at that edge (pipeline stage F0)
At LANES = 8 an envelope result sent        each history tap carries its line, coefficient and
under the next frame's line and settings    fraction with its address
A write or read that met no handshake       the slave acts only at an edge with VALID and
acting when a register reset begins         READY high
STATUS, DROPS and table accesses accepted   the core registers are reset two core cycles after
after the core reset began                  the slave sees the core reset (two more flops
                                            behind the synchroniser), so the slave's
                                            registered ready is low from the edge that resets
                                            them
The die 4.438:1, the core 4.5:1             the die is sized at 4.5:1 (Outline)
``scan_en`` timed in no signed-off mode     the shift mode times it from its port against the
                                            scan clock, 0 to 4 ns at the port
==========================================  ==================================================

The repairs keep every stated figure: 24 sums and 16 read cycles a frame, a
frame every 21 cycles, four cycles from ``cas_in`` to ``cas_out``, the due
cycles and the envelope's output cycles. They add about 70 registers (the
apodization write's five stages and entry, the taps' tags, two reset flops).

The repair of the core reset changes the reset count of the core domain from
the third to the fifth edge after the port falls. A ready raised at a
``cfg_clk`` edge is used at the next one, so to refuse an access at the edge
after the core registers are reset the slave must know of the reset one
``cfg_clk`` cycle earlier. With two flops the synchroniser's output comes one
core cycle too late in one phase of ``cfg_clk``, and the only earlier signal is
its first stage, which may feed nothing but the second. Two more flops delay
the core registers' reset behind the synchroniser's output, which the slave
reads.

The shift mode no longer holds ``scan_en`` by case analysis. The layout holds
its tree to 4 ns from the port, so 4 ns at the port leaves 2 ns of the 10 ns
period for setup, uncertainty and skew, and the chip must not change it before
the scan clock edge reaches the slice's registers, as for ``scan_in``
(``integration.rst``, Modes and scan).
