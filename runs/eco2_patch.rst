eco2_patch: the gate-level patch of ECO 2
==========================================

Release 1.1 changes the function of the production stepping (``eco/rtl.patch``:
ENV_FRACTION gains ``fraction_b`` and ``separate``, both fractions travel with
each frame, and the envelope forms the null A and null B products apart). The
routed ECO 1 database takes the change as a gate-level patch, which
``scripts/eco2_patch.py`` derives from the synthesized patched RTL
(``make eco2-synth``) and the ECO 1 netlist. The figures below are those of
the patch in ECO 2's final layout (``runs/eco2_02.rst``), at commit b7ed0b3.

How the patch is found
----------------------

A first attempt compared the cones of the two syntheses by their structure.
Synthesis restructures logic that the change does not touch, so 6,823 of
13,789 compare points came out different, mostly in the lanes. Structure
cannot show what changed, and the script compares function instead.

Both netlists are simulated bit-parallel, 1,024 patterns at once, from the
same random values on every boundary signal: ports, the outputs of registers
and macros, named alike in both, since registers keep their RTL names. A
compare point is the input of a register, clock gate or macro, or an output
port. It has changed where its values differ, or where its cone reads a
boundary that only one netlist has (a new or removed register). The nine
read-data bits of ENV_FRACTION are found only by the second rule, because the
register's address decode is almost never true in random patterns.

================================  ==========================================
Compare points                    Count
================================  ==========================================
In the patched synthesis          13,773
Changed                           79: ``u_envelope.env_data`` (16),
                                  ``null_high`` (29), ``null_low`` (25),
                                  ``u_regs.read_data`` bits 8 to 16 (9)
New registers                     151
Removed registers                 25 (``u_envelope.null_total``)
================================  ==========================================

The script walks back from each changed point and new register through the
patched netlist and copies every cell that the ECO 1 netlist lacks. It stops
at boundaries and at nets of the ECO 1 netlist with the same values and the
same boundaries, which it reuses. Random patterns can make two different nets
look alike where a rare term separates them, so each reuse is proved: the two
cones, written as combinational Verilog from the cells' Liberty functions, go
to a SAT proof (Yosys ``equiv_simple``), and the walk is repeated without each
pair that fails.

The 25 flops of ``null_total`` are not removed. Each is renamed to a new
register on the same clock (``null_a_magnitude[0..23]`` and
``null_b_high[24]``), so that its place, clock leaf and scan link stay.

================================  ==========================================
Patch                             Count
================================  ==========================================
Cells copied                      1,343 (INV 321, FA 227, OR2 152, AO32 117,
                                  OA22 74, XOR2 66, AND2 54 and others)
ECO 1 nets reused                 167 nets, 171 pairs, every pair proved
Flops renamed                     25
New flops                         126
================================  ==========================================

The patch is small because the change is narrow. Only four null products, the
five-term subtract behind ``env_data``, the second fraction's path through
the register, frame controller and envelope, and nine read-data bits have new
functions. Everything else keeps the ECO 1 gates, including the partial
products that reuse old nets.

A fault that the proof found
----------------------------

The first patch reused nets on equal values and boundaries alone (165 nets).
The equivalence proof of that ECO 2 netlist (``make eco2-equiv``) ended
NOT-EQUIVALENT at ``axi_rdata[9]``. The write enables of ENV_FRACTION's bits
16..8 had been taken from the ECO 1 nets of HILBERT's byte 1 and byte 2
enables. Both are a register address decode ANDed with a byte strobe and ORed
with the register reset, and in 1,024 patterns neither decode was true, so
both read as the reset alone. The SAT proof of each reuse now refuses such
pairs. On the final patch, 2 of the first 169 candidate pairs failed it, and
the walk took the patched synthesis' own gates for them (7 more cells).

Proof of the result
-------------------

``make eco2-equiv`` proves the routed ECO 2 netlist equal to the patched RTL
with the equivalence checker, using the patched synthesis' stages as hints::

   equivalence: the netlist is the same as build/flow/eco2/synth/rxbf.v
   equivalence: 16 scan outputs taken off the copy for the proof
   Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ...
   assuming inputs held at constants: scan_en=0
   equivalence: PASS, the ECO 2 netlist equals the patched RTL

Sign-off's ``equiv`` check compares the same netlist register by register
with the patched synthesis as its reference (``runs/eco2_signoff_01.rst``).

``make test-eco2-equiv-fails`` holds the proof to two bad netlists. The ECO 2
netlist with one gate changed is found to differ (``Found difference for PO:
axi_arready``, exit 1). The ECO 1 netlist, which lacks the second fraction,
ends with no answer after the budget of 1,200 s (exit 2), because the
difference shows only after a write and a read of ENV_FRACTION, so that case
of the test fails. The first patch above is a third bad netlist that the
proof did find.

Not checked
-----------

The changed points are found by simulation and the boundary rule. A change
that depends only on old boundaries through a rare term would be missed by
both. The proof of the whole netlist against the patched RTL is what rules
that out, not the derivation.
