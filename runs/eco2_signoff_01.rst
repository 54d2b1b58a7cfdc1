eco2_signoff_01: first sign-off of ECO 2
=========================================

``signoff run signoff/rxbf_eco2.toml`` judged the ECO 2 database of
``runs/eco2_02.rst`` (commit 1ae4a9c), with the patched RTL's design
description, the patched synthesis as the reference of ``equiv``, the ECO 1
layout as the start of ``frozen``, and the stepping's rules. It took 22
minutes. Every check passed but ``record``, since ``runs/signoff.csv`` had no
rows for ``rxbf_eco2`` yet::

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 180 changes
   PASS  equiv        6 of 6 items passed
   PASS  mutants      all: 93.333 % (at least 85), 28 of 30 caught; control: 100 %, 20 of 20 caught
   PASS  coverage     lines 100 %, 635 of 635; branches 100 %, 226 of 226
   ERROR record       runs/signoff.csv has no row for rxbf_eco2: run once with --record, and commit it
   SIGNOFF FAIL rxbf_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

A second run with ``--record`` wrote the rows, which are committed.

==================================  ======================================================================
Item                                Result
==================================  ======================================================================
Setup, func, SS                     +34.6 ps, ``u_regs.zone_value[4][2]`` to ``u_frame.zone_base[5]``
Hold, func, FF (10 ps)              +6.0 ps, ``u_envelope.result_fraction[15]`` to ``result_fraction[10]/SI``
Hold, func, SS                      +21.6 ps, ``u_cascade.cas_out_ref[28]`` to ``sum_null_a[1]/SI``
Data transition (110 ps)            101.7 ps at SS, 0 pins over
Clock transition at TT              31.1 ps at ``u_envelope.null_b_low[15]/CLK``
Port skew, core_clk, SS             18.0 ps (at most 47.15)
Frozen clock tree                   0 changes beyond the 180 listed (new flops, renamed ``null_total``
                                    flops, four leaf buffers)
Changes against ECO 1               1,890 added, 1,044 removed, 43 resized, 0 moved, 5,131 nets rerouted
``equiv``                           11,454 of 11,454 registers' next states equal to the patched synthesis
``rtl``                             161 of 161 outputs proved equal to the patched RTL, no difference in
                                    64 random runs of 20,000 cycles
Bench, gate simulation              10 of 10 runs pass on the RTL, the synthesized and the final netlist,
                                    ``test=null_fractions`` included
Static drop, power                  0.72% (VDD), 138.8 mW (estimates: SRAM power from the specification)
DRC, LVS                            pass (the deck ran on 146 of 728 windows)
==================================  ======================================================================

The worst hold path is a scan link between two new flops of the envelope,
under the stepping's 10 ps uncertainty. The setup margin is set by the same
register-interface path as in ECO 1, which the change does not touch.

The own checks of this database are in ``runs/eco2_02.rst``: the ECO 2 check
against ECO 1, the final check, the scan shift through all 16 chains and the
equivalence proof against the patched RTL all passed. The abutment check of
ECO 2 ran in the release run (``runs/release_1_1.rst``).
