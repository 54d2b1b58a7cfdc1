release_1_2c: the release run of release 1.2 made a third time, at commit 61bff28
==================================================================================

The release run of ``runs/release_1_2.rst`` was made a third time at commit
61bff28, the same way as ``runs/release_1_2b.rst``: a fresh clone with no
build folder, placed where sign-off's lock check finds the locked files, on
this machine's 15 cores (the flow on 8 threads), with
``make signoff SIGNOFF_FLAGS=--release`` and sign-off 1.6d.

Between b1ab7de and 61bff28 no design, constraint or flow file changed.
``make signoff-eco2`` and ``make signoff-eco3`` gained the register-cut
comparison of each netlist with its synthesis (``scripts/cut_compare.py``),
and ``make signoff-eco3`` its failure test (``make test-cut-compare-fails``);
this is the first release run that runs them.

.. image:: img/release_1_2_eco3.png
   :width: 100%

The DEF files of all four databases have the same SHA-256 as those of
``release_1_2`` and ``release_1_2b`` (base ``c206e4f2...``, ECO 1
``dcac60a2...``, ECO 2 ``244a8ff0...``, ECO 3 ``7021f49e...``), so the
picture above, drawn in ``release_1_2``, is this run's ECO 3.

Verdicts
--------

``make signoff`` ended with exit code 2 after 97.3 minutes (from 23:41:34 on
2026-12-22 to 01:18:50 UTC on 2026-12-23), naming one failed step, ECO 3's
whole sign-off run::

   SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rxbf_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rxbf_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL rxbf_eco3 (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults
   signoff: failed steps: ECO 3

ECO 3's failed item is again ``frozen``'s ``layer/M1``, 104 changes, the tool
item of ``signoff/pending``::

   fail layer/M1: 104 changes: _001607_ (VIA12 new at 288.711 34.443), _007603_ (VIA12 new at
        478.737 16.011), _008984_ (VIA12 new at 368.685 19.629), _011153_ (VIA12 new at 365.121
        19.827), _011 ... and 99 more

Every own check passed; the new steps gave::

   cut_compare: PASS: every compare point has equal values on every pattern      (ECO 2)
   cut_compare: PASS: every compare point has equal values on every pattern      (ECO 3)
   cut_compare: FAIL                                                             (ECO 3, clip registers swapped)
   cut_compare: FAIL                                                             (ECO 1 against release 1.1's synthesis)
   test: every bad netlist failed the register-cut comparison as expected

Sign-off's worst setup and hold slacks (+33.3, +34.7, +34.5 and +34.3 ps;
+8.5, +6.4, +6.0 and +6.0 ps), its DRC count (0 each) and its register
counts (11,328, 11,328, 11,454 and 11,462) came out as in ``release_1_2``, as
did the own checks' figures: for ECO 3, for example, the largest kept clock
pin shift of +2.53 ps, the SRAM clock lead of 33.06 to 39.87 ps, the chains of
715 to 717 flops and the abutment joins of +464.4 and +68.7 ps.

What this run does not cover
----------------------------

As for ``release_1_2``: ECO 3 is not signed off (the tool item above), and
``make test-eco2-equiv-fails`` and ``make test-eco3-equiv-fails``, which are
not part of the release run, each still end their second case with no answer
from the equivalence checker. The run took 12.5 minutes longer than
``release_1_2b``; the times of its steps were not measured one by one.
