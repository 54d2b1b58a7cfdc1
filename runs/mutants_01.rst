mutants_01: the two survivors of the mutation check
===================================================

The function sign-off draws 30 mutants over all modules of the RTL and 20 more
in control logic, and runs the nine testbench runs on each. In the last whole
sign-off run, the second on the rebuilt route_05, the testbench caught 28 of
the 30 and all 20 in control logic. One more mutant was proved equivalent, and
one was set aside by rule. Two survived:

=====  ===============================  ==================================================
Draw   Place                            Change
=====  ===============================  ==================================================
0      ``rtl/rxbf_frame.sv:174``        bit 1 of ``CYCLE_LAST_WEIGHT`` inverted in
                                        ``cycle < CYCLE_LAST_WEIGHT`` (23 becomes 21), in
                                        ``u_frame.frame_reading``
8      ``rtl/rxbf_envelope.sv:94``      ``u_envelope.clock_enable`` stuck at 1, so the
                                        envelope's clock gate never closes
=====  ===============================  ==================================================

The whole run on route_05 gave survivor 8 as line 92, before the 8-lane change
added the envelope's line-count parameter and moved the statement down by two
lines. Survivor 8 is caught by the project's gate
check, and ``make gate-check`` fails on it. The sign-off testbench may not reach
inside the design, so the sign-off's mutation check still counts it as a
survivor. Survivor 0 changes no output, and a proof that you can rerun with
``make frame-reading-proof`` shows it. The RTL is unchanged.

Survivor 8: envelope clock gate held open
-----------------------------------------

Every valid bit of the envelope sits in an ungated register, and the gate's
enable covers every stage that loads a gated register. With the gate held open
the gated registers only take values that no valid bit ever uses, so no port
changes. The testbench watches the ports alone and cannot tell, and the
sign-off's own proof did not decide the mutant in its time.

The plan states that the envelope's clock is gated off in every slice whose
frames run with the envelope disabled, that the gate is open while the core
reset is held, and that it closes once the envelope has drained. A first fix
bound a probe to the kit's clock gate cell in the sign-off testbench. It caught
the mutant in every run, but the sign-off's design check refuses a testbench
that reaches inside the design (``fail bench/inside``), so the probe was
removed and the testbench is as committed.

The rule is now checked beside the testbench, in the way the stage-hold check
works. ``tests/clock_gate/rxbf_gate_check.sv`` is bound into ``rxbf`` and
counts the rising edges of ``u_envelope.gated_clk``. ``scripts/gate_check.sh``
runs the nine testbench runs of ``design.json`` on the RTL in the simulator
with the checker bound in, through the hook in ``tools/``. The rule is as
follows:

- A cycle is idle from 8 cycles after ``core_rst_n`` is sampled high, and from
  8 cycles after the envelope deadline (frame cycle 96) of the last frame
  accepted with ``CTRL.envelope_enable`` set. A tick of the gated clock at the
  end of an idle cycle fails the run, and the first tick in each stretch of
  idle cycles is printed.
- A run also fails if the checker's summary does not appear exactly once
  (checker not bound, or bound twice), if the gate did not tick while the
  synchronized core reset was held, if no idle cycle was checked, or if the
  testbench did not pass.

``make gate-check`` passes on the frozen RTL. The gate's ticks in each run:

===============  =====  ==============  ===========  ============
Run              Ticks  In core reset   Idle cycles  Idle ticks
===============  =====  ==============  ===========  ============
workload         1720   17              12188        0
fraction_sweep   921    17              5557         0
table_rewrite    19     17              9839         0
cfg_reset        2469   17              9935         0
core_reset       2091   177             2266         0
envelope_switch  5317   17              4981         0
errors           19     17              357961       0
registers        19     17              9993         0
first_slice      19     17              4121         0
===============  =====  ==============  ===========  ============

``make test-gate-check-fails`` applies ``tests/cases/envelope_gate_open.patch``
to a copy of the RTL, which ties ``clock_enable`` to ``1'b1`` as mutant 8 does,
and requires every run to fail with the fault that the patch's header expects.
All nine runs failed, each first at cycle 25::

   FAIL first_slice: the gated clock ticks with the envelope idle, 4121 ticks in 4121 idle cycles
        ERROR gate check: the gated clock ticks with the envelope idle in cycle 25 (reset released in 17, no envelope frame since)
   gate_check: 9 of 9 runs failed
   test: tests/cases/envelope_gate_open.patch fails all 9 runs with the gated clock ticks with the envelope idle as expected

The other faults were each seen once on a copy of the tree: the checker
without its bind (``the checker is bound 0 times, not once``), bound twice
(``bound 2 times``), the gate closed in reset as in
``tests/cases/xcheck_gate_closed.patch`` (``no tick while the core reset was
held``), an idle margin beyond the run (``no idle cycle checked``), and a
missing simulator hook (``the check cannot run``). ``make stage-hold-check``
still passes, with 584 table writes checked.

Survivor 0: last weight cycle of a frame
----------------------------------------

``frame_reading`` is high in frame cycles 2 to 22 (``cycle < 23``). The table
controller reads it only to hold a host table request (``hold``) that arrives
while a frame is accepted or still reading. A request is served only in a cycle
with neither a delay table read (frame cycles 3 to 18) nor a weight table read
(frame cycles 8 to 23), and those reads fill frame cycles 3 to 23 of every
frame. The frame counter reaches cycles 21 to 23 only by counting up from
cycle 2, because a reset sets it to the idle value 26. So ``hold`` acts only in
frame cycle 2. The mutant ends ``frame_reading`` after frame cycle 20, so
``hold`` falls in frame cycle 22 instead of 24, and in frame cycles 22 and 23
the weight reads keep the request waiting anyway. The mutant is equivalent.

``tests/frame_reading/rxbf_frame_tables.sv`` joins ``rxbf_frame`` and
``rxbf_table_ctrl`` as the slice does, with ``frame_reading`` inside and every
other port of the two outside. ``frame_reading`` goes nowhere else in the
slice, so equal outputs of this pair mean equal outputs of the slice.
``make frame-reading-proof`` inverts the bit in a copy of ``rxbf_frame.sv``,
synthesizes the changed pair and proves its netlist equal first to the changed
RTL and then to the frozen RTL, each way, after one reset cycle from any
power-up and under any inputs, with the registers free. The second proof is
the claim, and the first ties the netlist to the changed RTL. The target fails
on a difference and on no answer. The equivalence checker's verdict on the
frozen RTL::

   frame_reading_proof: CYCLE_LAST_WEIGHT 23 becomes 21 (bit 1 inverted)
   frame_reading_proof: verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset,
   with registers free (not paired one to one), assuming the run starts from a reset, 1 ticks of clk: rst=1
   frame_reading_proof: PASS: bit 1 of CYCLE_LAST_WEIGHT changes no output of rxbf_frame_tables

``make test-frame-reading-proof-fails`` inverts bit 3 instead (23 becomes 31).
``frame_reading`` then stays high while the controller idles at cycle 26, and a
host request waits for the next frame. The checker finds it::

   frame_reading_proof: verdict: NOT-EQUIVALENT (exit 1)
   frame_reading_proof: difference at PO: delay_addr[0] (index 0)
   frame_reading_proof: PASS: the checker finds the difference that bit 3 of CYCLE_LAST_WEIGHT makes

Run as a proof, the same change fails with ``FAIL: bit 3 of CYCLE_LAST_WEIGHT
changes an output of rxbf_frame_tables``. With ``EQUIV_BUDGET_S=1`` the checker
gives no answer (``INCONCLUSIVE (exit 2): budget-exhausted``), and the script
fails as well. Bits 0, 2 and 4 (22, 19 and 7) were also proved to change no
output, as the argument above expects. Each target takes about 20 s on 4
threads. The tools behind it are listed in ``tools/README.rst``.

Results
-------

The function sign-off was run again on the frozen RTL with the committed
testbench. Its verdict lines::

   PASS  bench        13 of 13 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  mutants      2 of 2 items passed, 537 s
           note: survivor 0 (all): rtl/rxbf_frame.sv:174: bit 1 of a constant inverted in 'cycle < CYCLE_LAST_WEIGHT', in the logic of u_frame.frame_reading (Yosys's $lt, pin B, bit 1 of 5)
           note: survivor 8 (all): rtl/rxbf_envelope.sv:94: 'assign clock_enable = core_rst || word_valid || history_write || address_active || read_active || return_active' stuck at 1, in the logic of u_envelope.clock_enable
   SIGNOFF PARTIAL rxbf (not signed off): 3 passed; not run: lock, design, gatesim, ...

It drew the same mutants as the whole run. The run with the probe in the
testbench had caught 29 of 30. That figure does not hold for a testbench that
passes the design check, and it is withdrawn. The checks that CI runs pass with
the committed testbench::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  bench        13 of 13 items passed, 114 s

=============================  ====================  =====================  ======================
Figure                         Last whole run        Probe in testbench     Gate check (this run)
=============================  ====================  =====================  ======================
Design check                   pass                  fail (bench/inside)    pass
Mutants caught, all            28 of 30 (93.3%)      29 of 30 (96.7%)       28 of 30 (93.3%)
Mutants caught, control        20 of 20              20 of 20               20 of 20
Proved equivalent, set aside   1 and 1               1 and 1                1 and 1
Survivors in sign-off          0 and 8               0                      0 and 8
Survivor 8 caught by           nothing               testbench              ``make gate-check``
RTL lines covered              628 of 628            628 of 628             628 of 628
RTL branches covered           222 of 222            222 of 222             222 of 222
Time of the nine runs          14.9 s                13.7 s                 15.7 s
=============================  ====================  =====================  ======================

The time of the nine runs was measured on a loaded machine and varies from run
to run.

Commands
--------

.. code-block:: text

   signoff run signoff/rxbf.toml --only lock,design,bench --out DIR -j 2
   signoff run signoff/rxbf.toml --only bench,coverage,mutants --out DIR -j 4
   make gate-check GATE_CHECK_DIR=...
   make test-gate-check-fails GATE_CHECK_DIR=...
   make stage-hold-check
   scripts/gate_check.sh --out DIR first_slice      # copies of the tree with each bad checker or RTL
   make frame-reading-proof FRAME_READING_DIR=...
   make test-frame-reading-proof-fails FRAME_READING_DIR=...
   tools/frame_reading_proof.sh prove 3 FOLDER       # and bits 0, 2, 4, and bit 1 with EQUIV_BUDGET_S=1

Not checked
-----------

Survivors 0 and 8 still count as survivors in the sign-off's mutation check,
which cannot take the project's proof or its bound checkers. The gate check
runs on the RTL only. In a netlist the envelope's hierarchy is flattened, so
the bind does not reach the gated clock there. The nine runs use
``LANES = 16``, so the gate check does not cover the 8-lane build. The proof of
survivor 0 covers the pair at ``LANES = 16``. ``frame_reading`` does not depend
on the lane count, but the 8-lane build was not proved.
