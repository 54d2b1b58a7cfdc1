Runs
====

Each row is one run of the flow that decided something. The records beside
this table give the paths, the diagnosis and the fix. WNS and TNS are setup
figures at the SS corner in the func mode; hold is the worst hold slack at the
FF corner once a clock tree exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilisation
   * - `place_01 <place_01.rst>`_
     - 9dcf637
     - global and detailed placement
     - -126.7
     - -8051
     - not timed
     - 0.099 (placement density)
     - not routed
     - 9,574
     - 50.8%
   * - `place_02 <place_02.rst>`_
     - 5b4887d
     - placement with repair
     - -18.3
     - -100
     - not timed
     - not routed
     - not routed
     - 7,657 (synthesis)
     - 51.6%
   * - `route_01 <route_01.rst>`_
     - 5b4887d, flow before ca9d30b
     - routed, GDS, whole sign-off
     - +6.9 (flow), +27.7 (sign-off)
     - 0
     - +8.1 (flow), +7.3 (sign-off)
     - 0
     - 0
     - 10,848
     - 52.5%
   * - `route_02 <route_02.rst>`_
     - 5b4887d, flow ca9d30b
     - routed, GDS, whole sign-off: PASS
     - +41.5 (flow), +48.3 (sign-off)
     - 0
     - +4.8 (flow), +8.2 (sign-off)
     - 0
     - 0
     - 10,872
     - 52.6%
   * - `route_03 <route_03.rst>`_
     - cascade budgets on top of the route_02 commit
     - routed, GDS, two-slice check
     - +26.5 (flow)
     - 0
     - +7.8 (flow)
     - 0
     - 0
     - 10,838
     - 52.5%
   * - `route_04 <route_04.rst>`_
     - f4c7d3b to 92930ea
     - routed, GDS, own checks
     - +18.4 (flow)
     - 0
     - +8.0 (flow)
     - 0
     - 0
     - 10,525
     - 45.5%
   * - `route_05 <route_05.rst>`_
     - 3d991ef
     - routed, GDS, whole sign-off: PASS
     - +49.6 (flow), +68.3 (sign-off)
     - 0
     - +8.7 (flow), +10.4 (sign-off)
     - 0
     - 0
     - 10,613
     - 46.0% (sign-off)
   * - `eco_01 <eco_01.rst>`_
     - 99de714, on the route_05 database
     - ECO routed, GDS, whole sign-off of rxbf_eco
     - +50.8 (flow), +69.4 (sign-off)
     - 0
     - +6.0 (flow), +6.4 (sign-off), both with 10 ps uncertainty
     - 0
     - 0
     - 10,638
     - 46.0% (sign-off)
   * - `route_06 <route_06.rst>`_
     - 0bac7ee
     - routed, GDS, whole sign-off: PASS, SRAM lead trimmed
     - +19.8 (flow), +33.3 (sign-off)
     - 0
     - +2.1 (flow, a scan input), +8.5 (sign-off)
     - 0
     - 0
     - 10,468
     - 45.8% (final check)
   * - `eco_02 <eco_02.rst>`_
     - f895d75, on the route_06 database
     - ECO routed, GDS, whole sign-off of rxbf_eco: PASS
     - +21.3 (flow), +34.7 (sign-off)
     - 0
     - +6.8 (flow), +6.4 (sign-off), both with 10 ps uncertainty
     - 0
     - 0
     - 10,520
     - 45.9% (final check)
   * - `release_1_0 <release_1_0.rst>`_
     - 3fb3540, clean clone
     - base and ECO rebuilt, both whole sign-off runs with --release: PASS
     - +33.3 base, +34.7 ECO (sign-off)
     - 0
     - +8.5 base, +6.4 ECO (sign-off)
     - 0
     - 0
     - 10,468 base, 10,520 ECO
     - 45.8% base, 45.9% ECO (final check)
   * - `eco2_patch <eco2_patch.rst>`_
     - b7ed0b3
     - gate-level patch of ECO 2 derived and proved equal to the patched RTL
     - --
     - --
     - --
     - --
     - --
     - 1,343 cells copied
     - --
   * - `eco2_01 <eco2_01.rst>`_
     - d9d44c0 and its fixes
     - ECO 2 routed, GDS; not signed off
     - -6.8 (flow)
     - -6.8
     - +6.8 (flow, 10 ps uncertainty)
     - 3 edges
     - 0
     - 10,685
     - 45.7% (flow)
   * - `eco2_02 <eco2_02.rst>`_
     - b7ed0b3, on the eco_02 database
     - ECO 2 routed, GDS, ECO 2, final and scan checks, proof: PASS
     - +21.3 (flow)
     - 0
     - +6.2 (flow, 10 ps uncertainty)
     - 0
     - 0
     - 10,650
     - 46.05% (final check)
   * - `eco2_signoff_01 <eco2_signoff_01.rst>`_
     - 1ae4a9c, on the eco2_02 database
     - whole sign-off of rxbf_eco2: 30 passed, record not yet written
     - +34.6 (sign-off)
     - 0
     - +6.0 (sign-off, FF)
     - 0
     - 0
     - 10,650
     - 46.05% (final check)
   * - `release_1_1 <release_1_1.rst>`_
     - d560df0, clean clone
     - base, ECO 1 and ECO 2 rebuilt, three whole sign-off runs with --release: PASS
     - +33.3 base, +34.7 ECO 1, +34.6 ECO 2 (sign-off)
     - 0
     - +8.5 base, +6.4 ECO 1, +6.0 ECO 2 (sign-off)
     - 0
     - 0
     - 10,468 base, 10,520 ECO 1, 10,650 ECO 2
     - 45.78% base, 45.86% ECO 1, 46.05% ECO 2 (final check)
   * - `eco2_spares_01 <eco2_spares_01.rst>`_
     - d196eda, empty build folder
     - ECO 2 with 594 spare cells, routed
     - +21.3 (flow)
     - 0
     - +6.2 (flow)
     - 0
     - 0
     - 10,727
     - 46.17% (final check)
   * - `eco3_01 <eco3_01.rst>`_
     - d196eda, empty build folder
     - ECO 3 in metal only, routed; whole sign-off OPEN (frozen layer/M1, a tool item)
     - +34.3 (sign-off), +21.0 (flow)
     - 0
     - +6.0 (sign-off), +6.2 (flow)
     - 0
     - 0
     - 10,727
     - 46.17% (final check)
   * - `release_1_2 <release_1_2.rst>`_
     - 58ec46b, clean clone
     - all four databases rebuilt, four whole sign-off runs with --release: PASS base, ECO 1, ECO 2; FAIL ECO 3 (frozen layer/M1, a tool item)
     - +33.3 base, +34.7 ECO 1, +34.5 ECO 2, +34.3 ECO 3 (sign-off)
     - 0
     - +8.5 base, +6.4 ECO 1, +6.0 ECO 2, +6.0 ECO 3 (sign-off)
     - 0
     - 0
     - 10,468 base, 10,520 ECO 1, 10,727 ECO 2 and ECO 3
     - 45.78% base, 45.86% ECO 1, 46.17% ECO 2 and ECO 3 (final check)
   * - `eco3_m1_01 <eco3_m1_01.rst>`_
     - on release_1_2's ECO 2 and ECO 3 databases
     - sign-off's frozen layer/M1 read against the layout: it counts VIA12 vias net by net, so no spare-cell ECO can pass it; M1 mask unchanged
     - not timed
     - not timed
     - not timed
     - not routed again
     - not routed again
     - 10,727
     - 46.17% (final check)
   * - `release_1_2b <release_1_2b.rst>`_
     - b1ab7de, clean clone
     - release_1_2 made again: the same four DEF files, verdicts and figures (PASS base, ECO 1, ECO 2; FAIL ECO 3 on frozen layer/M1, a tool item), with the new corner check and abutment failure test passing
     - +33.3 base, +34.7 ECO 1, +34.5 ECO 2, +34.3 ECO 3 (sign-off)
     - 0
     - +8.5 base, +6.4 ECO 1, +6.0 ECO 2, +6.0 ECO 3 (sign-off)
     - 0
     - 0
     - 10,468 base, 10,520 ECO 1, 10,727 ECO 2 and ECO 3
     - 45.78% base, 45.86% ECO 1, 46.17% ECO 2 and ECO 3 (final check)
   * - `release_1_2c <release_1_2c.rst>`_
     - 61bff28, clean clone
     - release_1_2 made a third time, with the register-cut comparison and its test: the same four DEF files, verdicts and figures (FAIL ECO 3 on frozen layer/M1, a tool item)
     - +33.3 base, +34.7 ECO 1, +34.5 ECO 2, +34.3 ECO 3 (sign-off)
     - 0
     - +8.5 base, +6.4 ECO 1, +6.0 ECO 2, +6.0 ECO 3 (sign-off)
     - 0
     - 0
     - 10,468 base, 10,520 ECO 1, 10,727 ECO 2 and ECO 3
     - 45.78% base, 45.86% ECO 1, 46.17% ECO 2 and ECO 3 (final check)
   * - `fast_01 <fast_01.rst>`_
     - 2f1aaa2
     - 1.12 GHz speed grade, routed, repaired and with spares; whole sign-off FAIL only on record (first run), rows written by the --record run
     - +29.4 (sign-off), +24.9 (flow)
     - 0
     - +8.9 (sign-off), +9.3 (flow)
     - 0
     - 0
     - 11,955
     - 48.00% (final check)
   * - `release_1_3 <release_1_3.rst>`_
     - e869f23, clean clone
     - release run of release 1.3: five databases, SIGNOFF PASS base, ECO 1, ECO 2 and the speed grade with the release bars, FAIL ECO 3 on frozen layer/M1 (a tool item); release 1.2's DEF files unchanged
     - +33.3 base, +34.7 ECO 1, +34.5 ECO 2, +34.3 ECO 3, +29.4 grade (sign-off)
     - 0
     - +8.5 base, +6.4 ECO 1, +6.0 ECO 2, +6.0 ECO 3, +8.9 grade (sign-off)
     - 0
     - 0
     - 10,468 base, 10,520 ECO 1, 10,727 ECO 2 and ECO 3, 11,955 grade
     - 45.78% base, 45.86% ECO 1, 46.17% ECO 2 and ECO 3, 48.00% grade (final check)
   * - `tall_01 <tall_01.rst>`_
     - a061c7c
     - 3:1 outline, tiers and ends arrangements at placement; tiers kept (lower congestion, shorter table words)
     - -52.1 tiers, -61.1 ends (placement, before repair)
     - not timed
     - not timed
     - crowding 90% tiers, 120% ends
     - not routed
     - not measured
     - not measured
   * - `tall_02 <tall_02.rst>`_
     - a061c7c
     - 3:1 outline, routed, repaired and with spares; SRAM trim guard 45 ps clears a 60.79 ps clock driver edge; whole sign-off FAIL only on record (first run), rows written by the --record run
     - +21.9 (sign-off), +3.7 (flow)
     - 0
     - +9.3 (sign-off), +9.6 (flow)
     - 0
     - 0
     - 11,655
     - 47.74% (final check)
   * - `release_1_4 <release_1_4.rst>`_
     - 40ea90c, clean clone
     - release run of release 1.4: six databases, SIGNOFF PASS base, ECO 1, ECO 2, the speed grade and the 3:1 outline with the release bars, FAIL ECO 3 on frozen layer/M1 (a tool item); earlier DEF files unchanged
     - +33.3 base, +34.7 ECO 1, +34.5 ECO 2, +34.3 ECO 3, +29.4 grade, +21.9 3:1 (sign-off)
     - 0
     - +8.5 base, +6.4 ECO 1, +6.0 ECO 2, +6.0 ECO 3, +8.9 grade, +9.3 3:1 (sign-off)
     - 0
     - 0
     - 10,468 base, 10,520 ECO 1, 10,727 ECO 2 and ECO 3, 11,955 grade, 11,655 3:1
     - 45.78% base, 45.86% ECO 1, 46.17% ECO 2 and ECO 3, 48.00% grade, 47.74% 3:1 (final check)
   * - `repair_01 <repair_01.rst>`_
     - 653965f (RTL), 806d95c (flow)
     - release 1.5's repaired RTL: base on the 4.5:1 die, ECO 1, speed grade and 3:1 outline routed; base's layout groups of sign-off: shift crossings unlisted once scan_en is timed, then listed
     - +24.0 (flow), +29.4 (sign-off)
     - 0
     - +3.1 (flow), +3.5 (sign-off)
     - 0
     - 0
     - 10,637
     - 46.2% (sign-off)
   * - `release_1_5 <release_1_5.rst>`_
     - 27a6a14, clean clone
     - release run of release 1.5: four databases, SIGNOFF PASS base, ECO 1, the speed grade and the 3:1 outline with the release bars, every own check passed, DEF files as in repair_01
     - +29.4 (base), +29.5 (ECO 1), +31.1 (grade), +21.4 (3:1), sign-off
     - 0
     - +3.5, +6.5, +8.5, +8.9 (sign-off)
     - 0
     - 0
     - 10,637 (base)
     - 46.21% (base, final check)

The function's own runs have records of their own: `mutants_01 <mutants_01.rst>`_
names the two survivors of the mutation check and how each is answered.

RTL freeze
----------

RTL freeze is declared with the commit that adds this section, and its RTL
builds the layout of route_05. route_05 was built from the RTL of commit
3d991ef; the 8-lane code merged after it (review finding R3) is not elaborated
at 16 lanes, and the 16-lane synthesized netlist stayed byte-identical. The
outline is fixed from the measured cell area: core 549.07 x 122.04 um, die
551.23 x 124.20 um (46% at 4.5:1).

From here on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. The ECO leaves the frozen RTL and scripts
as they are and works on the routed database of route_05.

Changes after freeze:

* ``rtl/rxbf.sv`` stops elaboration with an error for a ``LANES`` value other
  than 8 or 16, which before built a slice with no lanes. The 16-lane
  synthesized netlist is byte-identical after the change (``cmp`` against the
  route_05 netlist), and synthesis at ``LANES = 12`` stops with
  ``rxbf: LANES = 12 is not supported; use 8 or 16``, which
  ``make test-lanes8-fails`` now requires.
