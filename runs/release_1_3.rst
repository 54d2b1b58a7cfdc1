release_1_3: the release run of release 1.3, at commit e869f23
==============================================================

Release 1.3 adds the 1.12 GHz speed grade (``runs/fast_01.rst``) to release
1.2's four databases. The release run is ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone of commit e869f23 with no build folder, placed where
sign-off's lock check finds the locked files, on this machine's 15 cores (the
flow on 8 threads), with sign-off 1.6d. It rebuilds the five databases and
their hand-off views from the committed files, makes each whole sign-off run
a release run, and runs every own check of each database.

.. image:: img/fast_01.png
   :width: 100%

The DEF files of the four databases of release 1.2 have the same SHA-256 as
in ``release_1_2``, ``release_1_2b`` and ``release_1_2c`` (base
``c206e4f2...``, ECO 1 ``dcac60a2...``, ECO 2 ``244a8ff0...``, ECO 3
``7021f49e...``), so their figures have not moved. The grade's DEF
(``d09b6cc3...``) is that of ``fast_01``, so the picture above, drawn there,
is this run's grade.

Verdicts
--------

``make signoff`` ended with exit code 2 after 115.0 minutes (from 03:00:41 to
04:55:39 UTC on 2026-12-23), naming one failed step, ECO 3's whole sign-off
run::

   SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rxbf_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rxbf_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL rxbf_eco3 (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults
   SIGNOFF PASS rxbf_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: failed steps: ECO 3

ECO 3's failed item is again ``frozen``'s ``layer/M1``, the tool item of
``signoff/pending``, with the same 104 changes as in release 1.2's runs::

   fail layer/M1: 104 changes: _001607_ (VIA12 new at 288.711 34.443), _007603_ (VIA12 new at
        478.737 16.011), _008984_ (VIA12 new at 368.685 19.629), ... and 99 more

With the release bars the grade's ``record`` check compared the run's figures
with its rows in ``runs/signoff.csv`` and passed. Every own check of the five
databases passed. Those of the grade gave::

   equivalence: PASS, the grade's routed netlist equals its RTL
   scan_check: PASS
   xcheck: rtl: PASS in 0 s
   xcheck: netlist: PASS in 0 s
   stage_hold: 616 table writes checked
   gate_check: PASS
   frame_reading_proof: PASS: bit 1 of CYCLE_LAST_WEIGHT changes no output of rxbf_frame_tables
   copy_point: PASS                                                   (RTL)
   copy_point: PASS                                                   (routed netlist)
   cascade_abutment: PASS (slow setup 408.0, slow hold 151.8, clock to cas_out 247.0, cas_in to
        register 287.0, fast setup 604.2, fast hold 83.4 ps; 70 s)
   final_check: PASS
   handoff_corners: PASS: every fast delay table lies below its slow one

Figures
-------

=============================================  ==========  ==========  ==========  ==========  ==========
Figure                                         Base        ECO 1       ECO 2       ECO 3       Grade
=============================================  ==========  ==========  ==========  ==========  ==========
Period, core_clk (ns)                          0.943       0.943       0.943       0.943       0.892
Setup slack, SS (sign-off)                     +33.3 ps    +34.7 ps    +34.5 ps    +34.3 ps    +29.4 ps
Hold slack, FF (sign-off)                      +8.5 ps     +6.4 ps     +6.0 ps     +6.0 ps     +8.9 ps
Static IR drop (sign-off, estimate)            0.72%       0.72%       0.72%       0.72%       0.94%
Power at the workload (sign-off, estimate)     138.7 mW    138.7 mW    138.8 mW    138.8 mW    147.6 mW
SRAM power in that figure                      116.3 mW    116.3 mW    116.3 mW    116.3 mW    122.9 mW
Mean core_clk arrival, SS (sign-off)           270.3 ps    270.7 ps    271.2 ps    271.2 ps    284.5 ps
Registers (sign-off)                           11,328      11,328      11,454      11,462      11,686
DRC violations (sign-off)                      0           0           0           0           0
Utilisation (final check)                      45.78%      45.86%      46.17%      46.17%      48.00%
Port register skew, core_clk, SS (final        16.60 ps    18.22 ps    17.80 ps    17.78 ps    12.90 ps
check), against 5% of the period
Hold buffer area (final check)                 2.87%       3.15%       3.11%       3.11%       3.38%
Abutment joins, setup SS / hold FF             +463.8 /    +462.8 /    +464.4 /    +464.4 /    +408.0 /
                                               +52.2 ps    +67.8 ps    +68.1 ps    +68.7 ps    +83.4 ps
=============================================  ==========  ==========  ==========  ==========  ==========

Every figure is this run's. Those of the base, ECO 1, ECO 2 and ECO 3 came
out equal to ``release_1_2``'s, and the grade's equal to ``fast_01``'s. The grade's power
rests on the specification's SRAM powers scaled by 1.121 / 1.06, and runs the
workload in 12.48 us against 13.19 us at 0.943 ns.

What this run does not cover
----------------------------

- ECO 3 is not signed off: its whole sign-off run fails ``frozen``'s
  ``layer/M1`` with the release bars, the tool item in ``signoff/pending``;
  ``make mask-check-eco3`` passed in this run and stands in.
- ``make test-eco2-equiv-fails`` and ``make test-eco3-equiv-fails`` are not
  part of the release run; each still ends its second case with no answer
  from the equivalence checker (README, open items).
- ``make test-copy-point-fails`` and the grade's early sign-off are in CI, not
  in the release run.
- The copy-point check covers isolated frames at two depths with one zone
  start changed at a time; it runs without cell delays, so it says nothing
  about the timing of the copy, which sign-off's timing covers.
- Figures through the SRAMs (their timing arcs, power and the static drop)
  rest on typical-only views and the specification's macro powers, and are
  estimates.
