Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. Findings R1 to R9 are the faults they
showed in the plan, and cases C1 to C5 are further faults whose fixes are
settled in ``doc/interface.rst``. Every fix is now part of ``doc/plan.rst`` or
``doc/interface.rst``, and the last column names the test or run that covers
it. Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With the phases of equation 4.4 stored at t, t - 1/4, t - 1/2 and t - 3/4,
       depth 100 and delays of 4 to 8 quarter samples read times 101, 100.75,
       100.5, 100.25 and 102, which is not monotonic and up to 1.5 samples early.
     - Word m holds the values at m, m + 1/4, m + 1/2 and m + 3/4 and is written
       when sample m + 1 arrives. Delay D reads word ``d + floor(D / 4)`` at phase
       ``D mod 4``.
     - +test=fraction_sweep, every fractional delay on a ramp checked against
       values computed from the samples. ``tests/test_model.py`` does the same
       for the model.
   * - R2
     - high
     - Rewriting a start delay from 255 to 256 during imaging commits one delay
       table first, so at least one frame reads 0 or 511. The null A and null B
       weights tear the same way.
     - All six tables' entries at one {line, group, zone} are staged (768 bits)
       and committed together in one free cycle.
     - +test=table_rewrite, every frame equal to the old or the new tables'
       result.
   * - R3
     - medium
     - At 8 lanes four channels share a bank, so {group, sample mod 128} needs 512
       words of a 256-word macro and writes rise to four per sample.
     - At 8 lanes each bank is a fakeram_256x128 holding two channels' phases per
       word, so two writes per sample remain.
     - ``make lanes8-check``, which synthesizes at ``LANES = 8`` (36,223 cells
       and 8,733 registers, against 53,215 and 11,328 at 16 lanes) and runs the
       model's 8-lane workload on the RTL and on that netlist, comparing every
       cascade and envelope word and checking 16 read cycles a frame. It is seen
       to fail on a changed expected word and on a lane whose slope is ignored
       (``make test-lanes8-fails``). ``tests/test_model.py`` checks the model's
       8-lane sums.
   * - R4
     - high
     - The envelope's clock gate is closed while its enable resets to 0, so its
       synchronous resets never act and ``env_valid`` is unknown after reset in
       slices 0 to 6. A 1 left by scan or by clearing the bit never clears.
     - The gate is open while the core domain is in reset and closes only after
       the unit drains. ``env_valid`` is qualified by the enable in an ungated
       register.
     - The four-state simulation after reset with the envelope off and on,
       +test=envelope_switch, and ``make gate-check``, which requires the
       gated clock to tick while the core reset is held and never while the
       envelope is off and idle (``runs/mutants_01.rst``).
   * - R5
     - high
     - A register reset alone during imaging returns the zone starts to 0 while
       frames keep running, so depth 1500 gets step 1500 and every slice east of
       this one sums garbage. The same happens at power-up before the tables are
       loaded.
     - ``CTRL.imaging_enable`` resets to 0. While it is 0, or the register domain
       is in reset, every start is dropped and counted, and ``cas_in`` passes
       through with its usual latency.
     - +test=cfg_reset, ``cas_out`` equal to ``cas_in`` until imaging is enabled
       again, and an access in the first cycle after the reset ends.
   * - R6
     - medium
     - A core reset alone at sample 1500 restarts the sample number at 0 while
       ``seq_depth`` stays near 1501, so reads hit stale words with valid high for
       thousands of frames.
     - After a core reset the slice adds zero and drops every start until the next
       ``fe_first``. Words in flight are lost, as the interface states.
     - +test=core_reset, zero contribution before ``fe_first`` and correct sums
       after it.
   * - R7
     - medium
     - With the register file in the row, the 23 macros are 376.2 um wide, and
       with twelve 12 um channels the row is 520 um, longer than the 504 to
       513 um core.
     - Channels are sized by pin count (10 um for a bank pair, 12 um for a table
       pair) and the register file moves into the logic band. The row is 483.8 um.
     - ``scripts/check_floorplan.py`` (row length, macro legality, keep-outs,
       pins), seen to fail once on a bad floorplan.
   * - R8
     - high
     - Repeaters spaced for 160 ps (about 200 um) break 110 ps on about 1,100 long
       transport nets, and SRAM inputs repaired just past 5 ps fall short at 10 ps
       on about 860. The ECO would spend about 2,000 of its 2,500 cells.
     - Long transport nets are buffered for about 110 ps from the first
       placement, channel density is capped at 40%, and every routed base is
       reported under the ECO's rules before it is frozen.
     - The ECO-rule report of each routed base, by ``make final``. For the
       base of ``runs/route_06.rst``: 81 cells added, 0.39% of instances
       touched and hold buffers at 2.84% of cell area predicted, against 2,500,
       3% and 10% (route_02: 55, 0.23% and 5.00%). Its ECO, eco_02, added 627
       cells and resized 551 (0.67%), with hold buffers at 3.15%.
   * - R9
     - medium
     - A macro clock pin (25 fF) hung on a register leaf 40 to 84 um away sees
       about 155 ps of transition against 60 ps. An extra stage makes the SRAMs
       late, and each input then needs 3 to 4 hold buffers, 7 to 9% of cell area
       before the ECO.
     - The macros get their own clock branch, tapped high in the tree, with a
       driver at the top of each channel, and are clocked 30 to 40 ps early.
     - ``runs/route_06.rst``: at most 40.6 ps of transition at the 24 SRAM
       clock pins, leads of 32.1 to 38.9 ps at SS after the branch's buffers
       are trimmed on the routed layout (``make final-check`` holds every pin
       to 30 to 40 ps), and 1,504 hold buffers at the 2,156 SRAM inputs, 0.70
       a pin (``make sram-hold-report``). route_05 had 31.0 to 40.2 ps and
       0.79 a pin. On the
       way there, ``runs/route_02.rst`` found 2.8 hold buffers a pin on the
       table write data and a lead of only 21.7 ps at the register file behind
       the envelope's gate; the register file now takes the free clock and the
       table write data have no hold check, asserted by
       ``make stage-hold-check``.
   * - C1
     - high
     - A reset asserted asynchronously reaches running logic in the other domain.
       A core reset falling just before a ``cfg_clk`` edge can leave the AXI ready
       logic and the request register disagreeing, which hangs the bus.
     - Assertion and release both pass through a synchroniser in each domain's own
       clock, and the other domain reads the synchronised state as a timed
       synchronous path. The clocks must run and a reset must last at least 8
       core cycles.
     - +test=core_reset, +test=cfg_reset and the crossing check of sign-off
       (reset scheme).
   * - C2
     - medium
     - Paths between ``core_clk`` and ``cfg_clk`` had no allowance for skew
       between the two clock ports.
     - The ports must arrive within 15 ps of each other, and the constraints add
       15 ps to the setup and hold uncertainty of paths between the clocks.
     - The sign-off timing run with the constraints in ``constraints/``.
   * - C3
     - high
     - A staging write could change an entry while its commit waited for a free
       cycle, so the tables would store a mix of two entries.
     - The commit's write response comes only after the tables are written, and
       no other write is accepted in between.
     - +test=table_rewrite.
   * - C4
     - medium
     - A 12-bit sample number wraps at 4096 samples, 6.3 cm of depth, so deeper
       frames read the wrong words.
     - Sample numbers, ``seq_depth``, zone starts and steps are 14 bits (16,383
       samples, 25 cm). The bank address keeps the low seven bits.
     - +test=errors (window edges at large depths) and +test=fraction_sweep at
       depths above 4096.
   * - C5
     - medium
     - Disabling imaging or changing a setting mid-frame could alter a frame in
       flight.
     - Each frame keeps the settings sampled at its start until its last output.
       Clearing ``CTRL.imaging_enable`` drops later starts only.
     - +test=envelope_switch.

Release 1.1
-----------

The plan's section on release 1.1, which weights the two null magnitudes
apart on the production stepping (ECO 2), was reviewed in the same way by a
reviewer who had no part in it. The formula, its widths and its identity with
release 1.0 at ``separate`` = 0 held. The faults below changed the plan, and
their fixes are part of ``doc/interface.rst``. The runs are those of the
patched testbench (``eco/bench.patch``), which ``make eco2-source`` applies
and CI runs under ``signoff/rxbf_eco2.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - The first draft put the mode in CTRL bit 3 and fraction B in a new
       register at 0x024, and said that release 1.0 software runs unchanged.
       Software that writes ones to unnamed bits breaks that claim. With
       ENV_FRACTION at 0x40 and CTRL written as 0xFFFFFFFD, the mode turns on,
       fraction B stays at 0x80, and magnitudes of 1000 give 250 instead of 500.
       The release 1.0 testbench itself writes random data to CTRL and 0x024.
     - ``fraction_b`` (bits 15..8) and ``separate`` (bit 16) join ENV_FRACTION,
       whose reset value stays 0x80. The interface specification limits the
       claim to software that writes zero to the bits release 1.0 does not name.
     - +test=null_fractions: every register read whole after reset,
       ENV_FRACTION's bytes and unnamed bits, CTRL written with ones in its
       unnamed bits and 0x024 with ones, levels of 1000 giving 250 with
       0x18040 and then 500 after release 1.0's writes with 0x40, and every
       fraction with ``separate`` 0 checked against release 1.0's formula.
       +test=registers with its undecoded-address test unchanged, and
       +test=workload on release 1.0's vectors. ``tests/test_model_eco2.py``
       checks the model likewise.
   * - E2
     - medium
     - With the mode and the two fractions in three registers, going from
       0x80/0x80 to 0x60/0xA0 takes two or three writes several cfg cycles
       apart, while frames start every 19.8 ns. A frame accepted between them
       runs with 0x60/0x80 and subtracts 0.875 M instead of M.
     - All three fields lie in one register, so one write changes them
       together, and a frame takes the register whole at its start.
     - +test=null_fractions: ENV_FRACTION rewritten between 0x00000080 and
       0x0001A060 in every frame cycle, each frame's envelope samples equal to
       the old or the new setting's result and never a mix, and writes in
       frame cycles -10 to -9 always applied and in 1 to 2 never.
   * - E3
     - medium
     - About 96 of the roughly 121 new flops sit in the envelope at the east
       end. Stitched into the nearest chain, chain 15 grows from 708 to about
       804 flops while the integration notes give both databases the same
       chains, and a test program that shifts 708 cycles leaves 96 bits
       unloaded.
     - No chain may be longer than the new mean plus one flop. ECO 2 puts
       each new flop on the chain of its own stripe, and each chain hands its
       excess across the stripe boundary to the next, so every new link is
       short. The integration notes give each database's chain lengths and
       inversions.
     - ``make scan-check-eco2``: the shift simulation through all 16 chains of
       the ECO 2 netlist and the balance check (11,450 flops, chains of 715
       and 716 against a limit of 716.6), with the lengths in
       ``runs/eco2_02.rst``. ``make test-scan-check-fails`` with an unbalanced
       record.
   * - E4
     - medium
     - About 96 new sinks on the envelope's existing leaf buffers, some 18
       each at a worst clock transition of 54.8 ps against 60 ps, can double a
       leaf's load and break 60 ps, and rerouting a leaf net moves the arrival
       of its existing sinks.
     - Leaf buffers may be added for new flops, each named with its reason in
       ``signoff/rxbf_eco2.toml``. Clock transition stays at most 60 ps at
       every corner, and every existing clock pin stays within 5 ps of its
       ECO 1 arrival at SS.
     - ``make final-check-eco2`` (clock transition at SS and FF), and
       ``make eco2-check``, which compares the arrival of every kept register
       and SRAM clock pin with ECO 1 at SS (largest shift in
       ``runs/eco2_02.rst``). Sign-off's frozen clock tree check with the new
       leaf buffers and flops named under ``except``.

Release 1.2
-----------

The plan's section on release 1.2, which places spare cells in ECO 2 and adds
the STATUS clip bits in metal only (ECO 3), was reviewed against the
requirements and the landed design. The clip conditions, the clear logic at
the 2:1 clock ratio, the SRAM clock lead, the registered path from the
envelope to the status register and the rule that M1 stays unchanged held. The
faults below changed the plan. The runs are those of the patched testbench
(``eco/release_1_2/bench.patch``), which ``make eco3-source`` applies and CI
runs under ``signoff/rxbf_eco3.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A clip flag registered beside the envelope on the envelope's gated
       clock holds 1 after the last result of a run clips, because the gate
       closes in the next cycle. Software stops imaging, clears STATUS and
       reads the bit set again, and cannot clear it until a frame reopens the
       gate.
     - Every new flop runs on the free-running clock of its domain, and the
       used spare flops join only ungated leaf nets.
     - +test=clip_status: a clip as the last result before imaging stops, a
       clear, and bits 4..3 read 0, also 300 cycles later. ``make eco3-check``
       (every used spare flop on an ungated leaf of its own clock), with a bad
       copy whose spare flop hangs on the envelope's clock gate in
       ``make test-eco3-check-fails``. Sign-off's ``equiv`` of ECO 3 against
       the patched RTL, which compares each register's clock.
   * - S2
     - medium
     - After a core reset the history holds unwritten entries, and a result
       at depth d reads entries d - 14 to d of its line. About 28 results of
       the first 14 frames are unspecified, which in simulation makes the
       clip bits X and in silicon sets them after almost every reset.
     - The clip bits are unspecified from a core reset until software clears
       them once every history entry that the results read has been written
       (15 frames of consecutive depth), and the model and testbench hold
       them to exact values only from that clear on.
     - +test=clip_status: a core reset alone in mid-traffic, warm-up frames, a
       clear, then exact reads of 0, 0x08 and 0x10. The four-state reset check
       on the ECO 3 netlist (``make xcheck-eco3``).
   * - S3
     - medium
     - Every standard cell within 50 um of a spare cluster and no cluster in
       the table channels cannot both hold, because the channels run from
       y = 38 to 122 um and their north ends are at least 80 um from the band.
     - Each pin channel gets a small group of buffers, inverters and a tie
       pair near its north end, and every standard cell must lie within 50 um
       of a spare buffer and within 100 um of a spare flop.
     - The spare stage's own measure and ``make final-check-eco2``, which
       fails above either distance: 45.2 um to a spare buffer and 93.0 um to
       a spare flop (``runs/eco2_spares_01.rst``), with a far buffer among the
       cases of ``make test-final-check-fails``.
   * - S4
     - low
     - About 1% gives 751 spares, and ECO 2 would then add 2,641 cells against
       ECO 1, over its 2,500. Counting the spares apart would have relaxed
       that target.
     - At most 600 spares, counted with the patch.
     - ``make eco2-check``: 2,484 cells added against ECO 1, 594 of them
       spares, at most 2,500. ``make test-eco2-check-fails`` with a listing
       of 751 spares, which fails at 2,641.
   * - S5
     - low
     - Stitching a status flop into a 716-flop chain makes it 717 flops and
       inverted, since the scan flop has only an inverted output. An ECO 2
       test program that shifts 716 cycles misloads that chain on every ECO 3
       part.
     - The scan check and the integration notes give ECO 3's chain lengths and
       inversions.
     - ``make scan-check-eco3``: the shift through all 16 chains of the ECO 3
       netlist, with each chain's length against ECO 2. The lengths and
       inversions are in ``runs/eco3_01.rst`` and ``doc/integration.rst``.

Release 1.3
-----------

The plan's section on the 1.12 GHz speed grade was reviewed against the
requirements and the landed design. The stage budget at the shorter period,
the port budgets, hold at 10 ps of uncertainty, data and clock transition,
scan shift at 10 ns, the memory port schedules at 21 cycles a sample, resets
and mode changes (counted in cycles), utilization in the fixed outline, the
spare cell limit and the scaled SRAM power held. The faults below changed the
plan. The testbench runs are those of the locked testbench with release 1.1's
and 1.2's patches, which ``make fast-source`` applies and sign-off runs under
``signoff/rxbf_fast.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - The first draft put the worst path (``u_regs.zone_value`` to
       ``u_frame.zone_base``, +33.3 ps at 943 ps) down to skew between the
       trees and closed it by balancing them. The path runs from cfg_clk to
       core_clk and carries 43 ps of setup uncertainty, 15 ps of it the chip's
       skew between the clock ports. With the 4.7 ps of inter-tree skew on
       record removed, about 705 ps of logic and wire still meet about 688 ps
       at 892 ps.
     - The zone starts are copied into core_clk registers at every core edge,
       and a frame looks its zone up in the copy taken at the edge that ends
       frame cycle 0, so the lookup is a core_clk path with 28 ps of
       uncertainty. No multicycle path stands in for the copy.
     - ``runs/fast_01.rst``: the worst cfg_clk to core_clk and core_clk paths
       and the zone lookup before and after the copy, at placement and on
       the routed database (``make fast-paths``). +test=table_rewrite and
       +test=registers on the grade's RTL and netlists (sign-off's bench and
       gatesim). ``make copy-point-check``: zone start writes accepted from
       frame cycle -10 to +6 on both cfg_clk alignments, the last before the
       copy point giving the new frame result, the first after it the old one,
       never a mix; ``make test-copy-point-fails`` shows release 1.2's RTL
       failing the 32 writes at frame cycle 0.
   * - G2
     - high
     - The closure order allowed an RTL change while the targets required
       equivalence to release 1.2's patched RTL. With the copy, the grade's
       netlist holds 224 registers that release 1.2's lacks, so sign-off's
       ``equiv`` and the equivalence checker would both fail.
     - The grade's source is release 1.2's patched copy with the grade's own
       patch (``eco/release_1_3``) applied after it, and that copy's synthesis
       is the reference. The locked testbench shows that the ports' cycle
       behaviour is unchanged.
     - Sign-off's ``equiv`` and ``rtl`` under ``signoff/rxbf_fast.toml``;
       ``make fast-equiv`` (the equivalence checker on the routed netlist
       against the grade's RTL) and ``make fast-place-equiv`` in CI;
       every locked testbench run on the grade's RTL and netlists (sign-off's
       bench and gatesim).
   * - G3
     - medium
     - The own check held the SRAM clock lead to a window that the plan was
       to derive for the new period, and the plan derived none, so the check
       had no bound.
     - The lead stays 30 to 40 ps at SS, derived once in the plan (Release
       1.3, Budget), and leaves the closure order.
     - ``make final-check-fast``: the SRAM lead of each of the 24 SRAM clock
       pins on the grade's routed database, held to 30 to 40 ps.
   * - G4
     - medium
     - 0.893 ns and 1.786 ns are 0.14 ps and 0.29 ps looser than 1/1.12 GHz
       and 1/560 MHz, so a path at +0.1 ps at 0.893 ns would fail at
       1.12 GHz.
     - The grade is signed off at 0.892 ns and 1.784 ns.
     - The locked limits (``signoff/rxbf_fast.limits.toml``), the grade's
       constraints (``constraints/fast/rxbf_periods.sdc``) and sign-off's
       timing of the grade.

Release 1.4
-----------

A first plan for release 1.4, a low-power revision by clock gating, was
reviewed against the requirements and the landed design and withdrawn; none of
it is built. Its findings stay here for later power work, each with the reason
that no test covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - What it means for later power work
     - Covered by
   * - W1
     - high
     - Registers with two users lose the second when gated by the first's
       window. The bank address register also carries every sample write
       (``reading ? {read_group, read_word} : write_address``), so gated to the
       16 read cycles it keeps the last read address and every write lands
       there; the table output registers also carry the host's table
       read-back, outside the read cycles.
     - A gate's enable is every condition under which the ungated design loads
       a value that is used later, written out per group.
     - Not covered: the power plan was considered and not built, so there is
       nothing to test.
   * - W2
     - high
     - Registers that return to zero outside their window are frozen by a
       gate. The tree's last stage loads ``total`` in its cycles and 0
       otherwise, and the cascade adds it without a select, so a gated line
       sum adds line 7's sum to every pass-through word of a disabled slice
       and to the non-due words of every frame, and makes them X after
       power-up.
     - Registers whose next state is a constant outside their window stay
       ungated, and ``cas_out`` is checked against ``cas_in`` in every non-due
       cycle.
     - Not covered: the power plan was considered and not built.
   * - W3
     - medium
     - About 7,100 named registers load every cycle with no enable, so reading
       each gate as its group's enable differs from release 1.2's RTL in every
       such register, and neither the equivalence checker nor the
       register-cut comparison can tell those harmless differences from W1
       and W2.
     - Compare the gated and ungated RTL at the ports in lockstep in every
       testbench run, and assert that no gated register without an enable is
       read while its gate is closed.
     - Not covered: the power plan was considered and not built.
   * - W4
     - medium
     - The workload spends about 76% of its 13,987 cycles on register and
       table loads before the first sample, and its 80 frames fill only the
       last 1,696 cycles, so a 20% cut at the workload would come mostly from
       idle time. In sustained imaging each datapath stage is idle 5 of 21
       cycles, so gating removes about 1.5 to 2 mW of the 138.8 mW, 1 to 1.5%
       of the slice, before the gates' own cost.
     - Measure power work on sustained imaging (the workload's frame window),
       and look first at the macros, whose model charges about 2.9 mW each for
       clock energy in every cycle. No saving that rests on that model alone
       is claimed.
     - Not covered: the power plan was withdrawn for this finding; nothing
       was built.

The plan's section on the 3:1 outline (``rxbf_tall``) was then reviewed the
same way. The sample path from the north pins to the banks, the bank read to
the multipliers, table-word transport in the two arrangements, tree half
sums, the cascade and AXI table loads, channel widths and tap rows, pin counts
per edge, cascade pin heights for abutment, the die area against the locked
band, the static drop, scan stripes and the spare count and reach held. The
faults below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - The bank row (347.5 um) leaves about 100 um of the 448 um core, so the
       plan's group of three table pairs (138 um with halos) at the south
       centre stood under banks 5 to 10, with 21.6 um of rows left under them:
       a lane column had about 469 um2 of rows for about 430 um2 of its own
       cells, and the centre logic, seven channel mouths, the 166 south pins
       and the AXI slave landed on the same strip.
     - No table stands under more than two lanes. A height budget gives each
       lane's rows within reach against its cells at the base's density, as a
       number that the floorplan script checks (Release 1.4, Height budget of
       the lanes). Two arrangements were judged at placement, and the tables
       in the north row's centre with the outer bank pairs in a second tier
       were kept.
     - The floorplan script's height budget (``flow/macros_tall.tcl``,
       ``scripts/lane_budget.py``) with its failure case ``make
       test-tall-budget-fails`` (the first plan's arrangement stops the
       floorplan); ``make floorplan-check-tall`` (tables under at most two
       lanes, the budget, on the placed and final layouts);
       ``runs/tall_01.rst`` (both arrangements at placement, with the
       congestion maps, the layout pictures and the worst table-word, tree and
       cascade paths); sign-off's timing of ``rxbf_tall``.
   * - T2
     - low
     - The plan gave 3:1 for a 453 x 151 um die and a 448 x 149 um core, which
       cannot both hold with 1.08 um margins; the outline script with a core
       aspect of 3 gives a 450.46 x 151.74 um die, 2.969:1, 1.05% off, and
       eight such dies make 3,624 um against the 3.6 mm row.
     - The die is sized first, 450.00 um wide, its height from the cell area
       at 46% inside the locked band (450.00 x 151.20 um, 2.976:1); the core
       is derived inside it on whole sites and rows; the die is held to 3:1
       within 1% (``flow/outline_tall.tcl`` stops otherwise).
     - ``make floorplan-check-tall`` on the placed and final databases (die
       width, aspect, area, utilization); sign-off's area goal of
       ``rxbf_tall``.
   * - T3
     - low
     - The speed grade's nine CI steps took CI from 351 s to 767 s, after ECO
       3's function sign-off; the same set for ``rxbf_tall`` would reach about
       1,183 s of the 1,200 s aim before any slower placement.
     - ``rxbf_tall``'s source is release 1.2's patched copy unchanged, whose
       function sign-off, clock-gate check and frame-reading proof CI already
       runs as ECO 3's, so CI adds only its placement with the floorplan and
       scan checks, the equivalence of its placed netlist and its early
       sign-off, in a chain beside the speed grade's.
     - CI's time in a trial from a fresh clone, in the README.

Release 1.5
-----------

Five faults of release 1.2's function were found after its release, each with
a failing case at the ports, together with two targets that were met more
weakly than the specification asks (F1 to F7). Their repairs changed the plan
(Release 1.5), so the changed parts were reviewed in the same way: commits and
table reads against frames every 21 to 26 cycles cycle by cycle, commits cut
by either reset at every cycle, staging writes and table reads right after a
commit's response, CTRL and ``ENV_FRACTION`` writes at every edge from frame
cycle -9 to 2, reset ports falling in both phases of ``cfg_clk``, and the
envelope at ``LANES = 8``. Findings P1 to P8 are what that review showed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - With a start every 21 cycles, a commit or table read is never answered
       and the CTRL write behind it is never accepted: a request waited for a
       cycle free of both the delay reads (frame cycles 3 to 18) and the
       apodization reads (8 to 23), and each frame keeps one group busy for 21
       cycles.
     - A commit writes the delay tables in a cycle free of delay reads and the
       apodization tables exactly five cycles later; a read waits only for
       its own group (plan, Memory port schedules).
     - +test=table_rewrite (starts 21 to 26 cycles apart, each wait within
       the specification's 24 core cycles, the CTRL write behind the commit, and
       commits cut by a register reset whole or absent).
   * - F2
     - high
     - At ``LANES = 8`` a frame computing line 3 followed 21 cycles later by
       one computing line 0 sends its result as line 0, with the next frame's
       fraction and coefficient.
     - Each history tap carries its line, coefficient and fraction with its
       address.
     - ``make lanes8-check`` (its second phase, starts 21 cycles apart with
       HILBERT and ENV_FRACTION rewritten inside a frame).
   * - F3
     - medium
     - A CTRL write accepted at the edge that ends frame cycle 0 gives the
       frame the old ``imaging_enable`` but the new ``first_slice`` or
       ``envelope_enable``.
     - Every setting is taken at the edge that ends frame cycle 0 (pipeline
       stage F0).
     - +test=first_slice (CTRL 5 to 6 and 7 to 2 at that edge, all old or all
       new).
   * - F4
     - medium
     - A write whose valids fell with a register reset, after the slave had
       raised its ready, still stored a commit or cleared DROPS.
     - The slave acts only at an edge with VALID and READY high.
     - +test=cfg_reset (a commit and a DROPS write met by a register reset
       before the handshake).
   * - F5
     - medium
     - A STATUS read offered just before a core reset was accepted one core
       cycle after the core registers were reset and returned 0; a table read
       so accepted was answered SLVERR.
     - The core registers are reset two core cycles after the slave sees the
       core reset, so no STATUS, DROPS or table access is accepted at or
       after the edge that resets them (plan, Release 1.5).
     - +test=core_reset (every such access checked against the core reset's
       edges, in both phases of ``cfg_clk``).
   * - F6
     - low
     - The base die was 551.23 x 124.20 um, 4.438:1; the core, not the die,
       was sized at 4.5:1, and the floorplan check held only the 3:1 die.
     - The die is sized at 4.5:1 on the grids inside the area band
       (554.04 x 123.12 um) and held to it within 1%.
     - ``make test-floorplan-check`` (the old die must fail); the floorplan
       check of every placed and final layout.
   * - F7
     - low
     - Both modes held ``scan_en`` by case analysis, so its tree to 11,458
       scan flops and the clock gate's test enable was timed by no signed-off
       mode.
     - The shift mode times ``scan_en`` from its port, 0 to 4 ns against the
       scan clock, a budget given to the chip.
     - Sign-off's setup and hold in the shift mode of every database.
   * - P1
     - high
     - A staging write accepted right after a commit's response could change
       the write data at the apodization write, five cycles after the
       response, and an apodization read could return the old words beside
       the new delays.
     - No table request is taken while the apodization write is due, and the
       first write after the response changes the staging register seven core
       cycles after the acknowledge at the earliest, two after the apodization
       write (the reason of the hold exception on the write data).
     - ``make stage-hold-check`` (write data steady at every table write of
       every run); +test=table_rewrite.
   * - P2
     - high
     - A core reset between the delay write and the response could answer
       SLVERR for a commit whose entry was stored.
     - The acknowledge and the delay write are made in one cycle and dropped
       together by a reset in that cycle; the apodization write runs on once
       the delay write is made, and an acknowledge is kept through the reset.
     - +test=core_reset; ``make stage-hold-check``.
   * - P3
     - medium
     - A register reset returns ``TABLE_ADDR`` to 0 while an apodization write
       is due, so it could go to entry 0.
     - The entry is latched when the request is taken; a request dropped by a
       register reset before its delay write is abandoned.
     - +test=table_rewrite (commits cut by a register reset at eight points).
   * - P4
     - medium
     - Frames overlap, so one settings stage would give a frame's later lines
       the next frame's ``first_slice`` or ``ENV_SHIFT``.
     - The settings pass to the words' registers at frame cycle 18 and are
       held there until the next frame's, after the frame's last due cycle;
       the envelope's taps carry theirs.
     - +test=first_slice, +test=envelope_switch, ``make lanes8-check``.
   * - P5
     - medium
     - The plan's cascade paragraph set the local sum to zero while imaging
       was disabled or the register domain in reset, against the interface's
       rule that accepted frames finish.
     - The plan now says: outside the due cycles of an accepted frame.
     - +test=cfg_reset, +test=first_slice.
   * - P6
     - low
     - The port schedule and the pipeline table counted table reads from
       different edges.
     - The port schedule counts the cycle in which the address register is
       loaded, as the pipeline table's F2 row does.
     - Reading of ``doc/plan.rst``.
   * - P7
     - medium
     - Whether a handshake can complete at the edge that resets the register
       domain was open.
     - The slave acts only on a handshake, and the master drops its valids
       with its reset.
     - +test=cfg_reset.
   * - P8
     - low
     - The reset counts are exact only for a port change that meets an edge's
       setup time.
     - The interface says that edges are counted from the first that samples
       the new level, which a change inside the setup window may delay by
       one.
     - Reading of ``doc/interface.rst``.
