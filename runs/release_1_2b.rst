release_1_2b: the release run of release 1.2 made again at commit b1ab7de
=========================================================================

The release run of ``runs/release_1_2.rst`` (commit 58ec46b) was made again
at commit b1ab7de, the same way: a fresh clone with no build folder, placed
where sign-off's lock check finds the locked files, on this machine's 15
cores (the flow on 8 threads)::

   git clone REPOSITORY release && cd release && git checkout b1ab7de
   make signoff SIGNOFF_FLAGS=--release

Between the two commits no design, constraint or flow file changed. What
changed is what ``make signoff`` runs and reports: the hand-off views' corner
check (``scripts/handoff_corners.py``, at the end of every ``make handoff*``),
the abutment check's failure test (``make test-abutment-fails``, with its new
case of a parasitics folder without SPEF files) after the base's abutment
check, and the VIA12 report of ``runs/eco3_m1_01.rst``, which the release run
does not call. Sign-off was version 1.6d in both runs, with the pending row's
reason as ``runs/eco3_m1_01.rst`` left it.

.. image:: img/release_1_2_eco3.png
   :width: 100%

ECO 3's layout is the one drawn in ``release_1_2``: the DEF files of all four
databases of this run have the same SHA-256 as those of ``release_1_2`` and of
the development build (base ``c206e4f2...``, ECO 1 ``dcac60a2...``, ECO 2
``244a8ff0...``, ECO 3 ``7021f49e...``).

Verdicts
--------

``make signoff`` ended with exit code 2 after 84.8 minutes (from 21:24:23 to
22:49:28 UTC on 2026-12-22), naming one failed step, ECO 3's whole sign-off
run, as in ``release_1_2``::

   SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rxbf_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rxbf_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL rxbf_eco3 (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults
   signoff: failed steps: ECO 3

ECO 3's failed item is again ``frozen``'s ``layer/M1`` with 104 changes, the
tool item of ``signoff/pending``::

   FAIL  frozen       8 of 9 items passed, 209 s
           fail layer/M1: 104 changes: _001607_ (VIA12 new at 288.711 34.443), _007603_ (VIA12 new at
           478.737 16.011), _008984_ (VIA12 new at 368.685 19.629), _011153_ (VIA12 new at 365.121
           19.827), _011260_ (VIA12 new at 496.341 19.629) and 99 more [open: tool: ...]

Every own check passed, among them the steps new to this run::

   handoff_corners: PASS: every fast delay table lies below its slow one     (each of the four databases)
   test: every bad join failed as expected
   test: every view failed for want of parasitics, as expected
   cascade_abutment: PASS (slow setup 463.8, slow hold 117.8, clock to cas_out 224.6, cas_in to register 263.9, fast setup 654.7, fast hold 52.2 ps; 67 s)
   eco_check: PASS cells added 2484 (594 spare cells, 1890 others), at most 2500
   equivalence: PASS, the ECO 2 netlist equals the patched RTL
   eco_check: PASS clock arrival shift +2.53 ps at u_regs.tbl_stage\[436\]$_DFFE_PP_/CLK (303.82 to 306.35 ps), at most 5 ps
   eco_check: PASS SRAM clock lead at SS 33.06 to 39.87 ps over 24 pins, 30 to 40 ps
   equivalence: PASS, the ECO 3 netlist equals release 1.2's patched RTL
   scan_check: balance PASS longest chain 7 holds 717 flops, the mean is 716.12, at most 717.12
   xcheck: netlist: PASS in 1 s
   gate_check: PASS
   frame_reading_proof: PASS: bit 1 of CYCLE_LAST_WEIGHT changes no output of rxbf_frame_tables
   mask: PASS: every layer at or below M1 is unchanged
   cascade_abutment: PASS (slow setup 464.4, slow hold 154.4, clock to cas_out 224.0, cas_in to register 263.1, fast setup 654.9, fast hold 68.7 ps; 64 s)
   final_check: PASS     (each of the four databases)

Figures
-------

Sign-off's figures of the four databases (setup at SS, hold at FF, clock
transition, registers, cells after synthesis, power, static drop and DRC)
came out as ``release_1_2``'s table gives them: +33.3, +34.7, +34.5 and
+34.3 ps of setup slack; +8.5, +6.4, +6.0 and +6.0 ps of hold slack, the
worst over both modes, at FF; 0 DRC violations each. The own checks' figures above are ``release_1_2``'s too.
The README and ``doc/integration.rst`` keep ``release_1_2`` as the source of
their figures, which this run repeats.

What this run does not cover
----------------------------

As for ``release_1_2``: ECO 3 is not signed off (the tool item above), and
``make test-eco2-equiv-fails`` and ``make test-eco3-equiv-fails``, which are
not part of the release run, each still end their second case with no answer
from the equivalence checker.
