release_1_5: the release run of release 1.5, at commit 27a6a14
==============================================================

Release 1.5 repairs five faults of release 1.2's function and two targets that
were met more weakly than the specification asks, and lays every database out
again from the repaired RTL (``doc/plan.rst``, Release 1.5;
``runs/repair_01.rst``). The release run is ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 27a6a14 with no build
folder, placed where sign-off's lock check finds the locked files, on this
machine's 15 cores (the flow on 8 threads), with sign-off 1.6d. It rebuilds
the four databases and their hand-off views from the committed files, makes
each whole sign-off run a release run, and runs every own check of each
database.

.. image:: img/repair_01.png
   :width: 100%

The DEF files have the same SHA-256 as those of ``repair_01``, whose picture of
the base is shown above: base ``2cb9a193...``, ECO 1 ``2cd87ce4...``, speed
grade ``d32763ea...`` and 3:1 outline ``8098b949...``. Every own-check figure
of the run equals that of the same check on the ``repair_01`` build.

Verdicts
--------

``make signoff`` ended with exit code 0 after 85.8 minutes (from 00:56:30 to
02:22:18 UTC on 2026-12-24), with every step passed::

   SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rxbf_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rxbf_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rxbf_tall: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: every step passed

With the release bars the ``record`` check of each database compared the
run's figures with its rows in ``runs/signoff.csv``, written by the
``--record`` runs on the ``repair_01`` build, and passed. Among the own
checks::

   eco_check: PASS cells added 660, at most 2500
   eco_check: PASS instances resized or moved 563, 0.67% of 83652, at most 3%
   cascade_abutment: PASS (slow setup 493.7, slow hold 121.3, clock to cas_out 217.8, cas_in to
        register 264.8, fast setup 673.0, fast hold 65.3 ps)          (base)
   final_check: PASS spare_cells 546 spare cells, 1 to 600            (3:1 outline)
   scan_check: 16 chains of 734 to 735 flops, 5 lockup latches        (speed grade)

Sign-off's exceptions check notes that the hold exception on the tables' write
data in the shift mode (``constraints/rxbf_shift.sdc``) is not proved by the
command; ``make stage-hold-check`` asserts its reason in every testbench run.

Figures
-------

======================================  ==============  ==============  ==============  ==============
Figure                                  Base            ECO 1           Grade           3:1
======================================  ==============  ==============  ==============  ==============
Period, core_clk (ns)                   0.943           0.943           0.892           0.943
Setup slack, SS (sign-off)              +29.4 ps        +29.5 ps        +31.1 ps        +21.4 ps
Hold slack, FF (sign-off)               +3.5 ps         +6.5 ps         +8.5 ps         +8.9 ps
Hold slack, shift mode, FF (sign-off)   +10.1 ps        +6.5 ps         +8.5 ps         +8.9 ps
Worst data transition, SS (sign-off)    135.6 ps        101.1 ps        91.7 ps         92.2 ps
Static IR drop (sign-off, estimate)     0.62%           0.62%           0.66%           0.76%
Power at the workload (sign-off,        138.7 mW        138.7 mW        147.7 mW        138.9 mW
estimate)
Cells after synthesis (sign-off)        54,038          54,038          56,661          55,397
Utilisation (final check)               46.21%          46.29%          48.40%          47.92%
Clock transition SS / FF (final         53.78 /         54.38 /         52.62 /         48.60 /
check)                                  48.23 ps        48.75 ps        46.16 ps        35.85 ps
SRAM clock lead, SS (final check)       32.60 to        32.65 to        33.47 to        31.13 to
                                        38.35 ps        38.40 ps        38.47 ps        39.42 ps
Port register skew, core_clk, SS        17.29 ps        17.02 ps        16.99 ps        17.06 ps
(final check)
Hold buffer area (final check)          2.89%           3.20%           3.83%           3.83%
SLVT share (final check)                8.58%           8.71%           8.61%           6.05%
Spare cells; reach to a buffer / a      --              --              600; 45.10      546; 45.40
flop (final check)                                                      / 94.60 um      / 91.30 um
Scan chains (scan check)                720 to 721      720 to 721      734 to 735      720 to 721
Abutment: clock to cas_out / cas_in     217.8 /         217.7 /         217.5 /         247.1 /
to register, SS                         264.8 ps        264.5 ps        295.5 ps        268.8 ps
Table waits at starts 21 apart, read    24 / 18         24 / 18         24 / 18         24 / 18
/ commit (bench, core cycles)
======================================  ==============  ==============  ==============  ==============

Against release 1.4 (``runs/release_1_4.rst``) the base lost 3.9 ps of setup
and 5.0 ps of hold slack at sign-off and gained 16.0 ps of data transition,
all inside their limits; the 3:1 outline holds 546 spare cells where it held
588, within the recipe's limits of count and reach.

Every figure is this run's. The bench figures are the same in the four
databases' runs; the table waits are the longest over the bench's requests,
counted to the ``cfg_clk`` edge at which the master sees the response.

What this run does not cover
----------------------------

- ``make frame-reading-proof`` is not part of the release run or of CI: it
  fails on sign-off's surviving mutant 107 of the table controller, which
  stands in ``signoff/pending`` (``runs/repair_01.rst``).
- ECO 2 and ECO 3 are not built; commit 22b9b87 builds them with release
  1.4's six databases (``runs/release_1_4.rst``).
- ``make test-tall-equiv-fails`` and ``make test-fast-equiv-fails`` are not
  part of the release run; ``make test-copy-point-fails`` and the early
  sign-off runs of the three placements are in CI.
- Figures through the SRAMs (their timing arcs, power and the static drop)
  rest on typical-only views and the specification's macro powers, and are
  estimates.
