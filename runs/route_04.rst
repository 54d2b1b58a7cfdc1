route_04: frozen outline, free clock for the history, no hold on table write data
==================================================================================

Three changes from route_03, each called for by a figure of route_02 or
route_03, went into one rebuild from synthesis (commits f4c7d3b to 92930ea,
8 threads, about 8 minutes to GDS):

* The outline holds the routed cell area of route_02 (10,872 um2) instead of
  the planned 7,000 um2. ``flow/outline.tcl`` gives a core of
  549.07 x 122.04 um and a die of 551.23 x 124.20 um.
* The history register file takes the free ``core_clk`` instead of the
  envelope's gated clock, so its two pins join the SRAMs' early branch
  (route_03: 9.9 ps of lead against 30 to 40 ps).
* The constraints drop the hold check on the tables' write data, which come
  straight from the staging register and stand still around every table
  write (route_02: 2.8 hold buffers a pin on 768 pins). ``make
  stage-hold-check`` asserts the steadiness on the RTL.

The SRAM clock lead was still aimed at 30 ps on placement estimates.

.. image:: img/route_04.png
   :width: 100%

Results by stage
----------------

============  ========  ==========  ========  ===========  =========================  ============
Stage         WNS (ps)  Hold (ps)   Overflow  Router DRC   Cell area and utilisation  Hold buffers
============  ========  ==========  ========  ===========  =========================  ============
Clock tree    +17.0     +10.0       --        --           10,413 um2, 45.3%          2,653
Global route  +28.8     +11.4       0         --           10,525 um2, 45.5%          3,840
Routed        +18.4     +8.0        0         0            10,525 um2, 45.5%          3,840
============  ========  ==========  ========  ===========  =========================  ============

Against route_02, the hold buffers fell from 6,673 (5.08% of cell area) to
3,840 (3.05%), and those ending at SRAM inputs from 3,862 to 1,533. Utilisation
is 45.5% against the 46% target. The worst routed setup path runs from a
``cfg_clk`` zone register to ``u_frame.zone_base`` in the ``core_clk`` domain
(43 ps of uncertainty between the clocks), with ``cfg_clk`` 4.7 ps later than
``core_clk`` at SS after routing.

SRAM clock lead
---------------

All 24 SRAM clock pins now hang on one branch from the port. The history
register file leads by 42.9 and 43.0 ps at SS, the RAMs by 34.8 to 41.5 ps.
Aimed at 30 ps on placement estimates, the routed leads came out 5 to 13 ps
higher, so that eight of the 24 pins lie over the 40 ps end of the window. route_05
aims at 26 ps.

Base under the ECO's rules
--------------------------

Hold WNS 3.0 ps with 10 ps of uncertainty, 28 nets over 110 ps; a trial repair
predicts 26 cells added, 52 resized, 0.06% of instances touched and hold
buffers at 2.99% of cell area.

Own checks
----------

``make xcheck scan-check CHECK_STAGE=6_final`` passed on this layout (no
control output unknown after reset with the envelope off and on; all 16
chains shift 512 bits through after 707 or 708 cycles), and ``make checks``
passed all 27 floorplan checks (utilisation 45.1% after placement, SLVT 6.2%).

Not checked
-----------

A whole sign-off run was started on this layout and stopped after its design,
placement and grid groups had passed, once route_05 had been built with the
lower lead aim; sign-off ran on route_05 instead.
