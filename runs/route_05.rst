route_05: the frozen layout, SRAM lead aimed at 26 ps
=====================================================

This run repeats route_04 with the SRAM clock lead aimed at 26 ps on placement
estimates instead of 30, since route_04's routed leads (34.8 to 43.0 ps)
overshot the 30 to 40 ps window by up to 3 ps. Nothing else changed. It is
the layout of RTL freeze: the RTL, constraints and flow of commit 3d991ef build
it, and the later merge of the 8-lane RTL leaves the 16-lane synthesized
netlist byte-identical, so the same layout follows from the freeze commit.

.. image:: img/route_05.png
   :width: 100%

Results by stage
----------------

============  ========  ==========  ========  ===========  =========================  ============
Stage         WNS (ps)  Hold (ps)   Overflow  Router DRC   Cell area and utilisation  Hold buffers
============  ========  ==========  ========  ===========  =========================  ============
Clock tree    +18.1     +10.1       --        --           10,459 um2, 45.4%          2,923
Global route  +59.7     +11.3       0         --           10,613 um2, 45.6%          4,120
Routed        +49.6     +8.7        0         0            10,613 um2, 45.6%          4,120
============  ========  ==========  ========  ===========  =========================  ============

The flow's figures are the worst over the slow and fast corners with the
extracted parasitics of each.

Clock structure (review finding R9)
-----------------------------------

The 24 SRAM clock pins (the register file's two included) hang on one branch
from the ``core_clk`` port with two delay cells ahead of its tap, and seven
buffers after the ``cfg_clk`` port balance the two trees (``cfg_clk`` minus
``core_clk`` mean: +1.4 ps at SS, -3.4 ps at FF after routing).

* Transition at the SRAM clock pins is 23.6 to 25.6 ps; register clock pins
  are at most 41.0 ps (flow, worst corner).
* The SRAMs lead the ``core_clk`` register mean by 31.0 to 40.2 ps at SS and
  10.7 to 18.8 ps at FF. The two over 40 ps are the history register file's
  ``rclk`` (40.1 ps) and ``wclk`` (40.2 ps).
* Register insertion delay at SS: ``core_clk`` 284.3 to 320.0 ps (mean 299.1),
  ``cfg_clk`` 294.2 to 305.9 ps (mean 300.6).

Hold buffers (review finding R8)
--------------------------------

4,120 hold buffers, 346.4 um2, 3.26% of cell area (route_02: 6,673 and 5.08%).
By SRAM input group (``make sram-hold-report``)::

   SRAM hold: fakeram_256x128 wd_in       pins   768  hold buffers     0  per pin 0.00
   SRAM hold: fakeram_256x64 addr_in      pins   128  hold buffers    80  per pin 0.62
   SRAM hold: fakeram_256x64 wd_in        pins  1024  hold buffers  1451  per pin 1.42
   SRAM hold: fakeregfile_128x64 wdata_in pins    64  hold buffers   139  per pin 2.17
   SRAM hold: all 2156 pins, 1699 hold buffers, 0.79 per pin

The table write data need none since the constraints drop their hold check.
The bank write data keep 1.4 a pin and the register file's write data 2.2.

Base reported under the ECO's rules
-----------------------------------

With 10 ps of hold uncertainty and a 110 ps data transition limit, the routed
base has a hold WNS of +3.7 ps and 29 nets over 110 ps. The trial repair::

   trial_hold_wns_ps 6.0
   trial_slew_violations 0
   predicted_cells_added 36
   predicted_instances_resized 101
   predicted_instances_moved 4
   predicted_instances_touched_pct 0.12
   predicted_hold_buffer_area_pct 3.20

That is 36 of the 2,500 cells allowed, 0.12% of instances against 3%, and hold
buffers at 3.20% of cell area against 10%.

Whole sign-off run
------------------

``signoff run signoff/rxbf.toml -D build=... -j 9 --record`` on this layout,
with the RTL of commit 3d991ef, took 43 minutes::

   SIGNOFF PASS rxbf: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

==============================  ==============================================
Sign-off figure                 Value
==============================  ==============================================
Setup slack                     +68.3 ps, func, SS (``u_regs.zone_value`` to
                                ``u_frame.zone_base``); shift +4,596 ps
Hold slack                      +10.4 ps at FF, func and shift
Clock latency, skew             283.1 ps (core_clk mean, SS), 35.2 ps skew
Skew at port registers          19.8 ps against 47.15 ps (core_clk, SS)
Clock pin transition at TT      28.4 ps, none over 60 ps
Data transition                 worst 134 ps against 160 ps
Utilisation                     46.0% (sign-off's count)
Power                           138.8 mW (116.3 mW in the SRAMs, estimate)
Static IR drop                  0.77% (5.4 mV)
DRC                             0 violations; 43,922 markers in the rules that
                                stock blocks break too
Function                        100% lines and branches, mutants 28 of 30
                                (20 of 20 in control), 18 of 18 gate-level runs
Exceptions                      14, each with its reason, 3,354 endpoints
==============================  ==============================================

A second whole run, without ``--record``, on the layout that commit 80ee8a1
rebuilt from synthesis in ``build/flow`` (the same DEF as the first, header
aside), with that commit's RTL, 8-lane code included, took 47 minutes on 10
jobs::

   SIGNOFF PASS rxbf: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

Its record check compared 19 figures with ``runs/signoff.csv``, all within 2%.

Own checks
----------

* ``make xcheck scan-check CHECK_STAGE=6_final``: PASS (no control output
  unknown after reset with the envelope off and on; all 16 chains shift 512
  bits through after 707 or 708 cycles, 8 lockup latches).
* ``make abutment-check`` with sign-off's parasitics: PASS. Clock to
  ``cas_out`` 215.0 ps against 330, ``cas_in`` to register 248.7 ps against
  375 at SS; the join between two slices has +496.1 ps of setup and +157.8 ps
  of hold at SS, +94.6 ps of hold at FF, and 451.3 ps of the period left for
  skew between the slices' clock ports.
* ``make stage-hold-check``: 584 table writes in the nine testbench runs, the
  staging register steady around each.

Hand-off views
--------------

``make handoff`` wrote the views of this layout in 40 seconds, each group in a
session of its own: GDS and DEF, an abstract LEF (774 pins), the netlist, the
parasitics, the pin order (772 signal ports: 386 north, 120 east, 166 south,
100 west), the resolved constraints of both modes, and Liberty models at SS and
FF from the func constraints with the port drivers left out. The timer warns
that the models leave out path exceptions with ``-to`` or ``-through`` (the
hold exception on the table write data among them), so they may be tighter
than the layout; the SRAM arcs inside them rest on typical-only views. One set
of extraction rules serves both corners.

Not checked
-----------

Figures that touch the SRAMs are estimates, because their timing views are
typical only. The wire between two slices carries no parasitics in the
abutment check.
