repair_01: the repaired RTL on the 4.5:1 die
============================================

``make final eco tall fast`` on 8 threads builds release 1.5's four databases
from the RTL of commit 653965f (release 1.2's function with the five repairs)
and the flow and constraints of commit 806d95c: the base on the die sized at
4.5:1, ECO 1 on that base, the 3:1 outline and the speed grade. The flow, ECO 1
and each derivative's stage took about ten minutes each. Later commits up to
the release run changed only comments of the SDC, the sign-off configurations,
the testbench and documents. The DEF files have SHA-256 ``2cb9a193...`` (base),
``2cd87ce4...`` (ECO 1), ``d32763ea...`` (speed grade) and ``8098b949...``
(3:1 outline).

.. image:: img/repair_01.png
   :width: 100%

The die at 4.5:1
----------------

``flow/outline.tcl`` now sizes the die, not the core, at 4.5:1 on the row and
track grids inside the specification's area band (``doc/plan.rst``,
Outline)::

   Outline: macros 19944 um2, cells 10870 um2, core 551.880 x 120.960 um (448 rows),
        die 554.040 x 123.120 um, 68213 um2, 4.5000:1 (0.00% off 4.5:1)

The macro row (483.8 um) keeps its place in the 551.9 um core. Against the
release 1.4 base (551.23 x 124.20 um, core 549.07 x 122.04 um) the core is
2.8 um wider and 1.1 um lower, so the band below the macros lost four rows.

==========================================  ====================  ====================
Figure (flow reports)                       route_06 (release     repair_01 base
                                            1.4's base)
==========================================  ====================  ====================
Die                                         551.23 x 124.20 um    554.04 x 123.12 um
Aspect                                      4.438:1               4.500:1
Cells after synthesis                       53,192                54,038
Setup slack at SS, final stage              +19.8 ps              +24.0 ps
Hold slack at FF, final stage               +2.1 ps               +3.1 ps
Cell area after routing                     10,468 um2            10,637 um2
Overflow, router violations                 0, 0                  0, 0
==========================================  ====================  ====================

ECO 1 on this base repaired data transitions and then hold under the production
rules, with 1,223 cells new or resized, and ended at +23.6 ps of setup and
+6.6 ps of hold in the flow's report (hold buffers 3.20% of cell area). The
3:1 outline's flow ended at +8.5 ps and +9.0 ps, the speed grade's at
+24.1 ps and +8.7 ps, each with no overflow and no router violation.

scan_en in the shift mode, and the crossings that it shows
----------------------------------------------------------

With the case analysis on ``scan_en`` gone from the shift SDC, sign-off's
timing of the base covers its tree at both corners. The sign-off run of the
base's layout groups (all but the function checks, output folder
``so_base2``) gave::

   PASS  slack        36 of 36 items passed
   FAIL  crossings    4 of 5 items passed
           fail unlisted/shift: 4880 crossings with no [[crossing]] entry: axi_araddr[11]
           (asynchronous) to u_regs.read_word[9] (scan_clk), axi_arvalid (asynchronous) to
           u_regs.tbl_write (scan_clk), ...

=========================  ==============  ==============
Base, sign-off             SS              FF
=========================  ==============  ==============
Setup slack, func          +29.4 ps        +206.2 ps
Hold slack, func           +11.7 ps        +3.5 ps
Setup slack, shift         +4,646.0 ps     +4,829.5 ps
Hold slack, shift          +24.6 ps        +10.1 ps
=========================  ==============  ==============

The shift SDC leaves the functional ports to the functional mode by false
paths, so sign-off took them as asynchronous inputs; while ``scan_en`` was held
at 1 the scan muxes had hidden the paths from them. A capture cycle takes
these ports in as the functional mode does, which times them against their own
clock, so each configuration now lists them as crossings of the shift mode
only (scheme ``other``, with that reason). The crossings check then passed on
the same layout.

The testbench against sign-off's rules
--------------------------------------

The first function sign-off of the repaired RTL failed ``design``
(``bench/runs: 15 runs (at most 12)``), since the four new checks ran as runs
of their own. They now run inside ``table_rewrite``, ``cfg_reset``,
``core_reset`` and ``first_slice``. The check of an unaccepted DROPS write
assumed the imaging that a fresh run starts with, and now turns imaging off
first. The table waits print one FIGURE line each.

The function groups (``lock``, ``design``, ``bench``, ``coverage``,
``mutants``) then passed, with two survivors:

- 24, the envelope's clock enable stuck at 1, answered by ``make gate-check``.
- 107, the table controller's ``hold && frame_reading`` with ``hold`` stuck at
  1. Table reads of both groups at every offset of the frame period, with
  starts 21 to 26 cycles apart, now run in ``table_rewrite`` and bring every
  read wait to the specification's bound of 24 core cycles, but the mutant
  gives the same waits. ``make frame-reading-proof`` on it, with the request's
  fields held as the register slave holds them, finds a difference at
  ``weight_addr`` and gives no trace. The mutant is neither killed nor proved
  equivalent; ``signoff/pending`` lists it, and the proof is out of CI and
  sign-off until it passes.

Each new check had failed on release 1.2's RTL at commit b495f93. The same
testbench on that RTL now fails every run at its start, on the core reset's
new count.

Not checked here
----------------

The whole sign-off runs of the four databases, their own checks and the
hand-off views are the release run's (``runs/release_1_5.rst``). Figures
through the SRAMs are estimates, because their timing views are typical only.
