Shannon-RXBF slice integration notes
====================================

These notes are for the chip that places eight slices in a row. The ports,
registers and their behaviour are specified in ``interface.rst``; the
floorplan, pins and clocking in ``plan.rst``. Figures below name the run that
made them (``runs/``).

Views
-----

``make handoff`` writes the views of the routed base under
``build/flow/handoff/``, each group from a session of its own:

==================  ==========================================================
File                Contents
==================  ==========================================================
rxbf.gds, rxbf.def  the routed slice, 551.23 x 124.20 um
rxbf.lef            abstract: outline, pins, and every used layer blocked
rxbf.v              netlist of the routed slice, scan included
rxbf.spef           parasitics of the routed slice (one set of extraction
                    rules serves both corners)
rxbf_pins.txt       slice pin order: edge, position, port and layer
rxbf_func.sdc,      the constraints of each mode as the timer reads them
rxbf_shift.sdc
rxbf_slow.lib,      timing models at SS and FF in the func mode, written
rxbf_fast.lib       without port drivers, so the top's own drivers apply
==================  ==========================================================

The timing models leave out path exceptions given with ``-to`` or
``-through`` (among them the hold exception on the table write data), so they
can be tighter than the slice. Arcs through the SRAMs rest on typical-only
views and are estimates. The models hold the slice's own clock insertion
(270.3 ps mean at the ``core_clk`` port registers at SS, 164.4 ps at FF, in
route_06's sign-off); a top that
balances its tree to them must judge hold on flat timing too.

Two databases are delivered: the base, which closes on
the base rules and serves the engineering samples, and the ECO database for
the production stepping. ``make handoff-eco`` writes the same views of the ECO
database under ``build/flow/eco/handoff/``.

Placing the slices
------------------

* Slices abut east to west in one row. ``cas_out_*`` on the east edge stands
  at the same heights and in the same order as ``cas_in_*`` on the west edge
  (``rxbf_pins.txt``), so neighbours join with straight wires on M4 and M6.
* ``make abutment-check`` times two abutted slices flat. In route_06 the
  joins have +463.8 ps of setup and +117.8 ps of hold at SS and +52.2 ps of
  hold at FF, and 426.5 ps of the period is left for skew between the slices'
  clock ports at SS. The wire between the slices is not in that check.
* Supply pins are the M7 straps, 0.288 um every 10.8 um. The chip's grid joins
  them from M8 and above. The slice keeps half of the 3% static drop for
  itself (0.72% at the workload's power in route_06), and leaves the other
  half to the chip's grid.
* Routing inside the slice uses M1 to M7; nothing of the chip may cross it
  below M8.

Clocks and resets
-----------------

* ``core_clk`` runs at 0.943 ns and ``cfg_clk`` at 1.886 ns, divided from
  ``core_clk`` with rising edges aligned. The two clock ports of one slice must
  arrive within 15 ps of each other; the constraints add that to every path
  between the clocks.
* Each reset is asynchronous at its port and synchronised inside, assertion
  and release. Clocks must run while a reset is asserted, and a reset must
  last at least 8 core cycles (``interface.rst``, Resets).
* ``core_rst_n`` and ``cfg_rst_n`` need no timing at the top beyond the
  one-period bound that the constraints set.

Settings per slice
------------------

* Slice 0 sets ``CTRL.first_slice``, which makes it add zero in place of its
  ``cas_in`` words; the chip may tie its ``cas_in_*`` inputs low.
* The line sequencer starts slice n's frames 4n cycles after slice 0's, so
  that slice n - 1's words reach slice n when due (``interface.rst``,
  Cascade).
* The last slice sets ``CTRL.envelope_enable``; in the others the envelope
  unit's clock is gated off and ``env_valid`` stays 0.
* Each slice starts with ``CTRL.imaging_enable`` at 0 and drops every
  ``seq_start`` until the host has loaded its tables and set the bit
  (``interface.rst``, Register interface).

Scan
----

Each slice has 16 chains of 707 or 708 flops between ``scan_in[i]`` and
``scan_out[i]``, with a lockup latch wherever a chain passes between the two
clocks. In the ``shift`` mode both clock ports take the 100 MHz scan clock in
phase, ``scan_en`` is high and both resets are held inactive. Chains 0, 4, 8
and 12 invert the data from ``scan_in`` to ``scan_out`` (route_06,
``make scan-check``), since the scan flop has only an inverted output.
