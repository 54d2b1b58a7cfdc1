eco3_m1_01: what sign-off's frozen M1 item counts on ECO 3
==========================================================

ECO 3's one failed sign-off item is ``frozen``'s ``layer/M1``, kept in
``signoff/pending`` as a tool item. This record reads that item against the
layout, to learn whether a different ECO 3 (for example one with V1 and M2
landings drawn on the spare cells' pins in ECO 2) could pass it. No layout was
built for it: it reads the ECO 2 and ECO 3 databases of the release run
``release_1_2`` (commit 58ec46b). Both DEF files in the development build used
here have the same SHA-256 as those of the release clone (ECO 2
``244a8ff0...``, ECO 3 ``7021f49e...``), so the release run's picture of
ECO 3 is the layout read here.

.. image:: img/release_1_2_eco3.png
   :width: 100%

Runs
----

- ``signoff run signoff/rxbf_eco3.toml --only frozen --out
  build/signoff_eco3_frozen`` with sign-off 1.6d, tried again after the
  sign-off notes on closing were revised: the same 104 changes as in the
  release run.
- ``make via12-report-eco3`` (``scripts/via12_report.py``, new with this
  record): the VIA12 vias of ECO 3 against ECO 2, net by net and by position,
  each new position classed by the M1 pin shape it lands on (from the kit's
  cell LEF files). It is a report and judges nothing;
  ``make test-via12-report-fails`` shows that a DEF without routed nets stops
  it (exit 2).
- ``make mask-check-eco3``: the exclusive-or of the two GDS files.

Excerpts
--------

Sign-off::

   OPEN  frozen       8 of 9 items passed, 99 s
           fail layer/M1: 104 changes: _001607_ (VIA12 new at 288.711 34.443), _007603_ (VIA12 new at
           478.737 16.011), _008984_ (VIA12 new at 368.685 19.629), _011153_ (VIA12 new at 365.121
           19.827), _011260_ (VIA12 new at 496.341 19.629) and 99 more [open: tool: ...]

VIA12 report::

   via12: start 230163, final 230200 vias
   via12: nets with a VIA12 new on the net: 104
   via12: positions new in the layout (held by no net in the start): 293, on 102 nets
   via12: nets whose new vias all stand where the start had a VIA12 on another net: 2
   via12:   _042996_ at (317.331, 22.527), held in the start by spare_status_tielo, on spare_status_buf4_0/A
   via12:   net28509 at (365.067, 61.983), held in the start by spare_band14_tielo, on spare_band14_and2_0/A
   via12: nets that lost a VIA12 they held in the start: 38
   via12: new positions on an existing cell input pin: 78
   via12: new positions on an existing cell output pin: 13
   via12: new positions on a spare cell input pin: 136
   via12: new positions on a spare cell output pin: 66

Masks::

   mask: M1 19/0 unchanged
   mask: M2 20/0 changed: 2729 polygons of difference, 3.4421 um2
   mask: V1 21/0 changed: 549 polygons of difference, 0.1779 um2
   mask: changed layers: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   mask: PASS: every layer at or below M1 is unchanged

Reading
-------

- ECO 3 has no wire on M1; every M1 shape of its routing is the bottom
  rectangle of a VIA12 via. The item's 104 changes are all "VIA12 new".
- 104 is the number of nets that hold a VIA12 at a position where the same
  net held none in ECO 2. Only 102 nets hold a position that no net held in
  ECO 2. The two others, ``_042996_`` and ``net28509``, each gained one VIA12
  at a position where ECO 2 already had one, on the tie net of the same spare
  input pin (``spare_status_buf4_0/A``, ``spare_band14_and2_0/A``): the router
  put the new via exactly where the tie net's via had been. The count
  therefore follows the nets, not the shapes: a VIA12 that stays where it was,
  with the same M1, V1 and M2 shapes, is a change of M1 when its pin changes
  net.
- A spare cell's input belongs to its cluster's tie net in ECO 2 and to a
  functional net in ECO 3. Whatever is drawn on that pin in ECO 2, a V1 and M2
  landing included, its VIA12 then counts as new on the functional net. So no
  metal-only change that connects an input of a spare cell, which is what
  every spare-cell ECO does, can pass the item as it counts, and a V1 and M2
  landing drawn in ECO 2 would not change the verdict. Such landings were
  therefore not drawn.
- Of the 293 new positions, 202 are on spare cells' pins and 91 on existing
  cells' pins of the rerouted nets, where the router placed a new via within
  the same pin. Keeping those 91 in place would reduce the V1 mask's change,
  not the item's verdict.
- The M1 mask is unchanged (the GDS exclusive-or is empty on M1 and on every
  layer below it). ECO 3 changes V1 to V6 and M2 to M7: twelve new masks.

The pending row ``rxbf_eco3:frozen:layer/M1`` stays a tool item, and its reason
now gives this reading; ``make mask-check-eco3`` stands in for it.
