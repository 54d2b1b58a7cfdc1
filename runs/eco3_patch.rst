eco3_patch: the gate-level patch of ECO 3
=========================================

``make eco3-patch`` derives ECO 3's patch: the STATUS clip bits of release
1.2 (``doc/interface.rst``, Clip status) against the ECO 2 database with
spares. The figures below come from the build at commit d196eda, made from
an empty build folder; the derivation takes about five minutes on 8 threads.

Changed points
--------------

``scripts/eco2_patch.py`` compares the patched synthesis
(``make eco3-synth``, release 1.2's RTL) with the ECO 2 netlist register by
register, leaving the spare cells out::

   eco2_patch: 13781 compare points: 2 changed, 8 new
   eco2_patch: 8 registers added, 0 removed
   eco2_patch: 63 of 63 reused nets proved equal
   eco2_patch: 55 cells copied from the patched netlist, 60 nets of the ECO database reused
   eco2_patch: changed u_regs.read_data[3]$_DFFE_PP_/D
   eco2_patch: changed u_regs.read_data[4]$_DFFE_PP_/D

The eight new registers are the two clip registers beside the envelope, the
two STATUS bits, the two clear requests (cfg_clk) and the two clear edges
(core_clk). The two changed points are the read-data bits 3 and 4 of the
register slave, which now read STATUS bits 3 and 4.

Small forms in place of copied cones
------------------------------------

Copied cones would take 55 cells, more than the spares near the envelope and
the register slave hold. ``scripts/eco3_patch.py`` looks for a smaller form
of each target over the nets that ECO 2 already has: a net, an AND or OR of
two or three nets, or the old net ORed with an AND of up to five nets. It
ranks candidate nets on weighted random patterns and proves each form by SAT
(``form_proof.v``); a refused form gives a counterexample that joins the
patterns. 26 forms were refused in 11 rounds before these were proved::

   u_envelope.clip_high$_DFF_P_/D: and net eco2_net_1183, ~net _011260_, ~net eco2_net_1483 proved,
      in place of a cone of 25 cells
   u_regs.read_data[3]$_DFFE_PP_/D: old_or_and net _035801_, net _042991_, ~net _042993_, net _051757_,
      ~pin u_status.status[3]$_DFF_P_ QN proved, in place of a cone of 13 cells
   u_regs.read_data[4]$_DFFE_PP_/D: old_or_and net _035801_, net _042991_, ~net _042993_, net _051757_,
      ~pin u_status.status[4]$_DFF_P_ QN proved, in place of a cone of 11 cells
   u_status.status[3]$_DFF_P_/D: no small form, the cone of 4 cells is kept
   u_status.status[4]$_DFF_P_/D: no small form, the cone of 4 cells is kept

``clip_high`` is thus an AND of one net of ECO 2 and the complements of two
others, and each read-data bit is its old function ORed with an AND of four
nets of ECO 2 and the new STATUS bit. ``clip_low`` and the clear logic keep
their copied cones.

Mapping onto the spare kinds
----------------------------

What is left (3 forms and 14 kept cone cells, 24 inputs and 10 outputs) is
mapped by synthesis onto a library of the spare masters alone
(``tools/tools.mk``, map_spares), which leaves 28 gates: 11 inverters, 7 NOR2,
4 NAND2, 4 AOI21 and 2 OAI21 (area 23.7 um2). The patch lists each register
and gate with its connections, by net of ECO 2, new net or pin
(``build/flow/eco3/patch.txt``, 127 lines). ``make eco3`` then assigns the
gates and registers to free spares (``runs/eco3_01.rst``).

Proof
-----

The forms are proved one by one as they are found. The whole ECO 3 netlist
is proved equal to release 1.2's patched RTL by ``make eco3-equiv`` and by
sign-off's ``equiv`` (``runs/eco3_01.rst``).
