route_06: SRAM lead trimmed on the routed layout, scan stitched on the final placement
======================================================================================

This run rebuilds the frozen RTL with three layout changes, each from a report
of route_05, and is the base database of the engineering samples. The RTL,
constraints and flow of commit 0bac7ee build it from synthesis. The 16-lane
synthesized netlist is the one of route_05, byte for byte.

.. image:: img/route_06.png
   :width: 100%

Results by stage
----------------

============  ========  ==========  ========  ===========  =========================  ============
Stage         WNS (ps)  Hold (ps)   Overflow  Router DRC   Cell area and utilisation  Hold buffers
============  ========  ==========  ========  ===========  =========================  ============
Clock tree    +26.1     +10.0       --        --           10,362 um2, 45.2%          2,531
Global route  +19.6     +10.2       0         --           10,468 um2, 45.4%          3,587
Routed        +19.8     +2.1        0         0            10,468 um2, 45.4%          3,587
============  ========  ==========  ========  ===========  =========================  ============

The flow's figures are the worst over the slow and fast corners with the
extracted parasitics of each. The whole flow, synthesis to GDS, took about
7 minutes on 8 threads.

SRAM clock lead
---------------

In route_05 the 22 SRAM clock pins of the row led the ``core_clk`` register
mean by 31.0 to 37.4 ps at SS, and the history register file by 40.1 and
40.2 ps. The register file is the one macro in the logic band, and the
branch's tree reached it a level higher than the row, from a buffer at the end
of a long wire. Routing also moved single pins by -1 to +13 ps against their
placement estimates, more than the 10 ps window can take, so tuning on
estimates alone cannot hold every pin inside it.

Two changes fix it at the cause:

* The register file gets two buffers of its own. The first stands beside the
  tree buffer that feeds it and drives the long wire, the second stands beside
  its pins. The level they hang on and their sizes keep the register file and
  the row at the set lead, with every transition on the way under 45 ps on
  placement estimates (``flow/macro_clock.tcl``).
* After detailed routing, ``flow/sram_lead_trim.tcl`` extracts the wires and
  sets each of the branch's 41 buffers to LVT, RVT or SLVT, from the taps
  down, so that every pin comes nearest 35 ps, and searches the buffers above
  any pin still more than 4 ps off together. The three flavours of a cell
  share footprint and pins, so no wire moves. Any transition in the branch
  over 55 ps weighs more than any lead.

::

   SRAM lead trim: 40 buffers over 24 pins, leads 30.1 to 38.9 ps before, aim 35.0 ps
   SRAM lead trim: clkbuf_4_2__f_macro_clock_tap_0_output BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
   SRAM lead trim: clkbuf_3_1_0_macro_clock_tap_0_output BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R
   SRAM lead trim: clkbuf_2_1_0_macro_clock_tap_0_output BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
   SRAM lead trim: 3 swaps, leads 32.1 to 38.9 ps after, worst transition in the branch 48.1 ps

Lead at SS by pin group (``make final-check``, extraction at each corner):

==========================  =================  =================  =================
Pin group                   route_05           route_06           eco_02
==========================  =================  =================  =================
16 bank clock pins          31.0 to 37.4 ps    32.1 to 38.9 ps    32.2 to 39.0 ps
6 table clock pins          32.4 to 35.8 ps    32.3 to 36.5 ps    32.4 to 36.7 ps
History register file (2)   40.1 and 40.2 ps   36.4 and 36.4 ps   36.6 and 36.6 ps
==========================  =================  =================  =================

Two earlier builds of this run were not kept. The first placed the register
file's input buffer beside its
pins, at the end of a long wire from a level-3 tree buffer. The leads came out
at 30.7 to 38.0 ps, but that buffer's input saw 74.5 ps at SS and 66.4 ps at
FF against the 60 ps clock limit. Sign-off does not judge the inputs of clock
buffers and passed it; the final check, which read only register and SRAM
clock pins, passed it too. The check now reads every input on a clock net and
fails that build, and the input buffer now stands at the other end of the
wire. The second build passed every check of a whole sign-off run but its die
area goal: the die was 551.232 x 124.200 um (68,463.01 um2) against at most
68,463 um2, because the core on whole sites (549.072 um) and two 1.08 um
margins overshoot the frozen 551.23 um by 2 nm. The die is now the frozen
outline to 10 nm, 551.23 x 124.20 um, with the east margin 2 nm short. The
narrower die moved every placement, so the figures here come from the third
build.

Scan chains on the final placement
----------------------------------

The chains are now stitched after the final global placement instead of the
first (``flow/global_place_post.tcl``), so the chain order follows the
placement that legalization and repair start from. The stage report traces
every chain from ``scan_in`` through buffers and inverters to ``scan_out``:

==============================  ============  ==============
Figure (routed)                 route_05      route_06
==============================  ============  ==============
Flops traced, chains            11,324, 16    11,324, 16
Chain length, pin to pin        66,681 um     37,880 um
Longest link                    338.3 um      334.6 um
Buffers on the links            4,798         919
Hold buffers on the links       274           348
Hold buffers in all             4,120         3,587
==============================  ============  ==============

The longest link in both is a chain end at the south edge. The chains are
about half as long, and most buffers that repair put on long links before are
gone. The shorter links carry less delay of their own, so hold repair put 74
more hold buffers on them, while the design as a whole needs 533 fewer. Placement also
drops the port buffers of the tied ``scan_out`` ports, so the stitching now
puts a buffer of its own on a port that a tie cell drives.

Crowding at the table channels
------------------------------

The layout tool's routability check on a copy of the clock-tree stage gives
the share of what detailed routing fills with ease that the tightest place
asks for (``crowding_tightest_pct``). The D0/D1 channel is no longer the worst
spot in any of these layouts. In route_05 the tightest place was the foot of
the D2/A channel, where
the cells stood at half the area against a quarter in the logic band. A soft
density cap of 30% under the mouths of the table channels, 10 um deep and 3 um
wider on each side, is kept during global placement and released with the
channel caps.

==========================================  ==============  =================================
Layout                                      Tightest place  Where
==========================================  ==============  =================================
route_05                                    114%            foot of the D2/A channel
No mouth cap, 4 threads                     118%            top of the D0/D1 channel
Mouth cap, 4 threads                        113%            foot of the D2/A channel
Mouth cap, 14 um table channels, 4 threads  119%            foot of the D0/D1 channel
route_06 (mouth cap, 8 threads)             112%            back of table D0, under bank 7
==========================================  ==============  =================================

In each, 1% of the die asks for more than 100%, and the router ends with no
violation. The wider channels were not taken. The figures move by a few
points from one placement to the next, so the cap is kept for the place it
was aimed at rather than for the last point.

Hold buffers
------------

3,587 hold buffers, 300.6 um2, 2.87% of cell area (route_05: 4,120 and
3.26%). By SRAM input group (``make sram-hold-report``)::

   SRAM hold: fakeram_256x64 addr_in             pins   128  hold buffers    82  per pin 0.64
   SRAM hold: fakeram_256x64 wd_in               pins  1024  hold buffers  1306  per pin 1.28
   SRAM hold: fakeregfile_128x64 wdata_in        pins    64  hold buffers    85  per pin 1.33
   SRAM hold: all 2156 pins, 1504 hold buffers, 0.70 per pin

Base reported under the ECO's rules
-----------------------------------

The trial report now reads the constraints after the extraction, as sign-off
and the ECO do (``runs/eco_02.rst``). The routed base has a hold WNS of
-0.5 ps at 10 ps uncertainty and 24 nets over 110 ps::

   trial_hold_wns_ps 4.9
   trial_slew_violations 4
   predicted_cells_added 81
   predicted_instances_resized 320
   predicted_instances_moved 5
   predicted_instances_touched_pct 0.39
   predicted_hold_buffer_area_pct 2.84

Whole sign-off run
------------------

``signoff run signoff/rxbf.toml --record`` on this layout, with the files of
commit 0bac7ee, took 29 minutes::

   SIGNOFF PASS rxbf: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

==============================  ==============================================
Sign-off figure                 Value
==============================  ==============================================
Setup slack                     +33.3 ps, func, SS (``u_regs.zone_value`` to
                                ``u_frame.zone_base``); shift +4,642 ps
Hold slack                      +8.5 ps at FF (shift, ``scan_in[4]`` to an SI
                                pin); func +8.7 ps at FF
Skew at port registers          16.7 ps against 47.15 ps (core_clk, SS)
Clock pin transition at TT      30.2 ps, none over 60 ps
Data transition                 worst 119.6 ps against 160 ps (SS)
Die                             551.23 x 124.20 um, 68,463 um2 (goal 67,780
                                to 68,463)
Power                           138.7 mW (estimate: SRAM power from the
                                specification)
Static IR drop                  0.72% (5.06 mV) on VDD, 0.70% on VSS
DRC                             0 violations; 45,486 markers in the 12 rules
                                that stock blocks break too
Function                        100% lines and branches, mutants 28 of 30
                                (20 of 20 in control), 18 of 18 gate-level runs
Exceptions                      14, each with its reason, 3,354 endpoints
==============================  ==============================================

Setup slack is 35 ps below route_05's. The worst path is the same one, from a
zone register to the frame controller's zone base, and the flow read +19.8 ps
for it.

Own checks
----------

* ``make final-check``: PASS. Utilisation 45.78%, SLVT 6.59% of cells, worst
  clock transition 53.4 ps at SS and 46.4 ps at FF over 11,987 inputs on clock
  nets, port register skew 16.6 ps (core_clk, SS; insertion 274.9 to
  306.7 ps) and 8.8 ps (cfg_clk), hold buffers 2.87% of cell area, every SRAM
  clock pin 32.1 to 38.9 ps at SS.
* ``make xcheck scan-check CHECK_STAGE=6_final``: PASS (no control output
  unknown after reset with the envelope off and on; all 16 chains shift 512
  bits through after 707 or 708 cycles, 5 lockup latches).
* ``make abutment-check`` with sign-off's parasitics: PASS. Clock to
  ``cas_out`` 224.6 ps against 330, ``cas_in`` to register 263.9 ps against
  375 at SS; the join between two slices has +463.8 ps of setup and
  +117.8 ps of hold at SS, +52.2 ps of hold at FF, and 426.5 ps of the period
  left for skew between the slices' clock ports.
* ``make stage-hold-check`` and ``make gate-check`` pass on the RTL.

Reproduction
------------

``make final eco`` at commit 7f66df1, in an empty build folder on 8 threads,
gave the same base DEF and the same ECO DEF, byte for byte, in about
15 minutes.

Not checked
-----------

Figures that touch the SRAMs are estimates, because their timing views are
typical only. The flow's stage report reads each stage's constraints as
written after the clock tree, so its port budgets count from a reference
register chosen on placement estimates. It also times the scan links with
``scan_en`` free, so its routed hold figure (+2.1 ps, ``scan_in[4]`` to an SI
pin) is a path that sign-off times in the shift mode only.
