Shannon-RXBF slice interface
============================

This document specifies what is seen at the ports and registers of ``rxbf``,
one 32-channel slice of the receive beamformer. It is written so that you can
verify the slice from it alone. Sizes are given for ``LANES = 16``, so
``LINES = 8`` receive lines and ``GROUPS = 2`` channel groups, and the end of
`Read cycles`_ gives the rules that differ at ``LANES = 8``. The delay and
data-flow rules follow the dissertation "Algorithm and Hardware Design for High
Volume Rate 3-D Medical Ultrasound Imaging", section 4.3.

Clocks and cycle numbering
--------------------------

``core_clk`` runs at 0.943 ns and clocks everything except the register
interface. ``cfg_clk`` runs at half that rate and clocks the AXI4-Lite slave
and its registers. The chip's clock unit divides ``cfg_clk`` from ``core_clk``
with rising edges aligned, so the two are synchronous. The rising edges of the
two clock ports must arrive within 15 ps of each other, and paths between the
clocks are timed with that skew added to their uncertainty.

A core cycle is the interval that ends with a rising edge of ``core_clk``. An
input is *sampled* in a cycle when it is valid at the edge that ends that
cycle. An output *appears* in a cycle when it is valid at the edge that ends
that cycle. Frame cycle 0 is the core cycle in which an accepted
``seq_start`` is sampled, and frame cycle n is n core cycles later.

Ports
-----

=================  ====  =====  ========  ==========================================================
Port               Dir   Width  Clock     Meaning
=================  ====  =====  ========  ==========================================================
core_clk           in    1                core clock
cfg_clk            in    1                register clock, divided by two from core_clk
core_rst_n         in    1      async     core domain reset, active low
cfg_rst_n          in    1      async     register domain reset, active low
fe_valid           in    1      core      one sample of all 32 channels is on ``fe_data``
fe_first           in    1      core      with ``fe_valid``: first sample after a transmit event
fe_data            in    384    core      channel c in bits 12c+11..12c, two's complement
seq_start          in    1      core      start a frame
seq_depth          in    14     core      with ``seq_start``: the frame's reference sample number d
axi_awvalid        in    1      cfg       write address valid
axi_awready        out   1      cfg       write address accepted
axi_awaddr         in    16     cfg       write byte address
axi_wvalid         in    1      cfg       write data valid
axi_wready         out   1      cfg       write data accepted
axi_wdata          in    32     cfg       write data
axi_wstrb          in    4      cfg       byte enables of ``axi_wdata``
axi_bvalid         out   1      cfg       write response valid
axi_bready         in    1      cfg       write response taken
axi_bresp          out   2      cfg       write response, 0 OKAY or 2 SLVERR
axi_arvalid        in    1      cfg       read address valid
axi_arready        out   1      cfg       read address accepted
axi_araddr         in    16     cfg       read byte address
axi_rvalid         out   1      cfg       read data valid
axi_rready         in    1      cfg       read data taken
axi_rdata          out   32     cfg       read data
axi_rresp          out   2      cfg       read response, 0 OKAY or 2 SLVERR
cas_in_valid       in    1      core      cascade word from the west slice
cas_in_line        in    3      core      its receive line
cas_in_ref         in    32     core      its reference sum
cas_in_null_a      in    32     core      its null A sum
cas_in_null_b      in    32     core      its null B sum
cas_out_valid      out   1      core      cascade word to the east slice
cas_out_line       out   3      core      its receive line
cas_out_ref        out   32     core      its reference sum
cas_out_null_a     out   32     core      its null A sum
cas_out_null_b     out   32     core      its null B sum
env_valid          out   1      core      one envelope sample is on ``env_line`` and ``env_data``
env_line           out   3      core      its receive line
env_data           out   16     core      null-subtracted envelope, unsigned
scan_en            in    1      both      scan shift enable, 0 in functional mode
scan_in            in    16     scan      scan chain inputs
scan_out           out   16     scan      scan chain outputs
=================  ====  =====  ========  ==========================================================

All sums are two's complement. ``scan_in`` and ``scan_out`` are connected by
the layout flow. In the RTL ``scan_out`` is tied low.

Capture and sample numbers
--------------------------

Each sample that is captured gets a 14-bit sample number. A sample with
``fe_first`` high gets number 0 and the next ones count up from it, wrapping
from 16383 to 0. Imaging is therefore limited to 16,383 samples (25 cm at
50 MS/s and 1540 m/s) after each transmit event.

``fe_valid`` must be at least 21 cycles apart, which 50 MS/s at 1.06 GHz gives.
A ``fe_valid`` sampled less than 21 cycles after the previous captured one is
dropped: it is not captured, the sample number does not advance, and
``STATUS.sample_spacing`` is set. After a core reset no sample is captured
until one with ``fe_first`` high arrives.

When sample m + 1 of channel c is captured, and it does not have ``fe_first``
high, the interpolator writes word m of that channel. The word holds four
16-bit phases, the values at m, m + 1/4, m + 1/2 and m + 3/4 in units of a
quarter of the input LSB (equation 4.4 of the dissertation, section 4.3.5):

.. code-block:: text

   phase p of word m = 4 * x[m] + p * (x[m+1] - x[m]),   p = 0..3

The result is exact and fits 14 bits, and it is sign-extended to 16. Channel c
lives in sample bank ``c / 2``, group ``g = c mod 2``, at bank address
``{g, m mod 128}``. Phase p occupies bits 16p+15..16p of the 64-bit word.

Frames
------

A frame forms the partial sums of all eight receive lines for one reference
sample number d, given on ``seq_depth`` with ``seq_start``. A ``seq_start`` is
accepted when all of the following hold in the cycle it is sampled:

* ``CTRL.imaging_enable`` is 1,
* the register domain is not in reset,
* a sample with ``fe_first`` has been captured since the last core reset,
* no accepted start lies less than 21 cycles before it.

Any other ``seq_start`` is dropped and counted in ``DROPS``. A dropped frame
contributes nothing: its cascade words pass through unchanged.

A frame uses the register settings that were in force when it was accepted,
including ``CTRL.envelope_enable``, ``ENV_SHIFT``, ``ENV_FRACTION`` and
``HILBERT``, until its last cascade and envelope output. A register write
accepted on the bus before frame cycle 0 minus 8 applies to that frame, and
one accepted after frame cycle 0 does not. A write accepted between applies
to the frame whole or not at all, so a CTRL write that clears
``CTRL.imaging_enable`` there either drops the start or leaves the frame all
of the old CTRL. Clearing ``CTRL.imaging_enable`` drops later starts only.

Zone and step
~~~~~~~~~~~~~

The frame's zone z is the highest index in 0..15 for which
``ZONE_START[z] <= d``. Its step is ``d - ZONE_START[z]``. Where no zone start
is at or below d, z is 0 and the step is 0. The host normally programs
``ZONE_START[0] = 0`` and the others in rising order.

Read cycles
~~~~~~~~~~~

Each frame has 16 read cycles, k = 0 to 15, serving line ``L = k / 2`` and
group ``g = k mod 2``. In read cycle k every table is read at entry
``e = 32 * L + 16 * g + z`` (the bits ``{L, g, z}``), and every lane i reads
bank i at group g.

Lane i takes its 24-bit delay field from byte i of the three delay tables
(table D0 gives bits 7..0, D1 bits 15..8, D2 bits 23..16), and its weights from
byte i of the three apodization tables A, B and R. In the delay field, bits
9..0 are the start delay S (unsigned, quarter samples) and bits 23..10 the
slope Q (signed, 2^-12 quarter samples per step). The lane's delay is

.. code-block:: text

   delay = S + ((Q * step + 2048) >>> 12)          (quarter samples, signed)
   coarse = delay >>> 2,    phase = delay & 3
   m     = d + coarse                               (an integer, not wrapped)

where ``>>>`` is an arithmetic shift (floor). The lane reads bank i at address
``{g, m mod 128}`` and selects phase ``phase`` of that word, so that delays of
D and D + 1 quarter samples read values a quarter sample apart. The 16-bit
sample v is multiplied by the three signed 8-bit weights.

The read is in window when ``max(0, N - 127) <= m <= N - 2``, where N is the
number of the newest sample captured at or before frame cycle 0. Every word
in the window is written before the frame reads it and is not overwritten
until the frame ends. A read out of window still takes place, gives an
unspecified value and sets ``STATUS.window``.

At ``LANES = 8``, lane i serves channels 4i to 4i + 3, channel c in group
``g = c mod 4``. Read cycle k serves line ``L = k / 4`` and group
``g = k mod 4`` at entry ``e = 64 * L + 16 * g + z``; lane i takes byte i of
each table word, and bytes 15..8 are not used. The line sums run over
g = 0..3 and i = 0..7. The word of line L is due on ``cas_in`` in frame cycle
``20 + 4L`` and leaves on ``cas_out`` in frame cycle ``24 + 4L``, and one line
computes an envelope sample in each frame.

Sums
~~~~

For line L the local sums are

.. code-block:: text

   REF_L   = sum over g = 0..1, i = 0..15 of v(L,g,i) * wR(L,g,i)
   NULLA_L = sum of v * wA,   NULLB_L = sum of v * wB

Each product is 24 bits and each line sum 29 bits, sign-extended to 32. The
reference apodization is a table of its own, so its taper can differ from the
sum of the two null tapers.

Cascade
-------

The cascade carries each line's three sums eastward from slice to slice. The
latency from ``cas_in`` to ``cas_out`` is four cycles in every state of the
slice except its own core reset: a word sampled on ``cas_in`` in cycle t
appears on ``cas_out`` in cycle t + 4.

For an accepted frame, the word of line L is due on ``cas_in`` in frame cycle
``18 + 2L`` and leaves on ``cas_out`` in frame cycle ``22 + 2L``, with

.. code-block:: text

   cas_out_valid  = 1
   cas_out_line   = L
   cas_out_ref    = cas_in_ref    + REF_L      (modulo 2^32)
   cas_out_null_a = cas_in_null_a + NULLA_L
   cas_out_null_b = cas_in_null_b + NULLB_L

The ``cas_in`` fields are added as presented. Where ``cas_in_valid`` is 0 or
``cas_in_line`` is not L in a due cycle, ``STATUS.cascade`` is set. In every
cycle that is not due for an accepted frame, ``cas_out`` repeats all fields of
``cas_in`` from four cycles before. When ``CTRL.first_slice`` is 1, ``cas_in``
is taken as all zero (valid 0, line 0, sums 0), so ``cas_out`` carries only the
slice's own words, and no cascade status is set. A write of
``CTRL.first_slice`` applies to every word sampled on ``cas_in`` from the
cycle in which the write is accepted, except in the due cycles of an accepted
frame, which use the setting of that frame.

The sequencer starts slice n's frames 4n cycles after slice 0's, so that slice
n - 1's words reach slice n exactly when due. Eight lines take frame cycles 22
to 36 at ``cas_out``, the span of the 16 read cycles.

Envelope and null subtraction
-----------------------------

The envelope unit works in frames accepted with ``CTRL.envelope_enable`` set,
normally only in the last slice of the row. Its input is each ``cas_out`` word
of such a frame, that is, the sums of all the slices.

Each of the three sums of line L is shifted right arithmetically by
``ENV_SHIFT`` and saturated to 21 bits. The three values are written to
history entry ``{L, d mod 16}``, replacing the word written there before.

Line L computes an envelope sample in frames where ``(d + L) mod 4 = 0``, so
two lines compute in each frame, the lower first. For each of the three sums
x, with centre n = d - 7 and history entries taken at ``{L, j mod 16}``:

.. code-block:: text

   I = x[n]
   Q = (c1*(x[n-1]-x[n+1]) + c3*(x[n-3]-x[n+3])
        + c5*(x[n-5]-x[n+5]) + c7*(x[n-7]-x[n+7])) >>> 7
   M = max(|I|, |Q|) + ((3 * min(|I|, |Q|)) >> 3)

with c1, c3, c5 and c7 the signed bytes of ``HILBERT``. From the magnitudes of
the reference and the two nulls,

.. code-block:: text

   E = M_ref - ((F_a * M_a + F_b * M_b) >> 8)
   env_data = min(max(E, 0), 65535)

where the fractions are unsigned, in units of 1/256. F_a is
``ENV_FRACTION.fraction``. F_b is ``ENV_FRACTION.fraction_b`` when
``ENV_FRACTION.separate`` is 1, and ``ENV_FRACTION.fraction`` when it is 0.
With F_b equal to F_a the result is release 1.0's
``M_ref - ((ENV_FRACTION * (M_a + M_b)) >> 8)`` for every input.

Each result appears on ``env_valid``, ``env_line`` and ``env_data`` for one
cycle, in frame order, and no later than frame cycle 96. ``env_valid`` is 0 in
every other cycle, and always 0 in a slice whose frames run with the envelope
disabled. A history entry that no enabled frame has written since the last
core reset holds an unspecified value, and so do the envelope samples that
read it.

Clip status
~~~~~~~~~~~

Two sticky bits of STATUS report results that the clip above changed.
``STATUS.clip_low`` (bit 3) is set by a result with E < 0, whose ``env_data``
is 0, and ``STATUS.clip_high`` (bit 4) by a result with E > 65535, whose
``env_data`` is 65535. A result with E = 0 or E = 65535 is not clipped and sets
neither bit, and no result sets both. For a result that ``env_valid`` presents
in core cycle t, the bit is set from core cycle t + 1: a STATUS read whose
value is taken from cycle t + 1 on returns it.

The clip bits follow the rules of the other STATUS bits. A write to STATUS
with ``axi_wstrb[0]`` set clears each bit whose write data bit is 1, and a
write without it clears nothing. A clip in the core cycle in which a clear
takes effect leaves the bit set. A core reset clears both bits, and a register
reset alone keeps them. Only results set them, so once imaging has stopped and
the last result has left, a clear holds until imaging runs again.

A result that reads an unwritten history entry is unspecified, and so is
whether it sets a clip bit. From a core reset, the clip bits are therefore
unspecified until software clears them once the envelope has written every
history entry that its results read: in normal imaging, 15 envelope-enabled
frames of consecutive depth d after the reset (a result at depth d reads the
entries of depths d - 14 to d of its line). From that clear on, the bits follow
the rules above exactly.

Software that tests STATUS against zero, rather than testing its named bits,
takes a clipped result for an error.

Register interface
------------------

The slave is AXI4-Lite with 16-bit byte addresses and 32-bit data. It handles
one write and one read at a time, which may overlap. It accepts a write's
address and data together, when both are valid, and answers with a response.
Address bits 1..0 are ignored. ``axi_wstrb`` selects the bytes written in
read-write registers and in table staging words, and a STATUS write clears
only with ``axi_wstrb[0]`` set. A write to DROPS or TABLE_COMMIT acts whatever
its strobes. Register bits that the table below does not name read as 0, and
so do TABLE_COMMIT and undecoded addresses, which ignore writes and answer
OKAY. ``axi_rdata`` is defined only while ``axi_rvalid`` is high.

=========  ================  ======  ==========  ==============================================================
Offset     Name              Access  Reset       Fields
=========  ================  ======  ==========  ==============================================================
0x000      ID                RO      0x52584246  constant
0x004      CTRL              RW      0           0 imaging_enable, 1 first_slice, 2 envelope_enable
0x008      STATUS            RW1C    0           0 window, 1 cascade, 2 sample_spacing, 3 clip_low, 4 clip_high
0x00C      DROPS             RO/WC   0           15..0 dropped starts, saturating; a write clears it
0x010      ENV_SHIFT         RW      0           3..0 right shift before the history
0x014      ENV_FRACTION      RW      0x80        7..0 fraction, 15..8 fraction_b, 16 separate
0x018      HILBERT           RW      0x0C101B51  7..0 c1, 15..8 c3, 23..16 c5, 31..24 c7
0x01C      TABLE_ADDR        RW      0           7..0 table entry e = {L, g, z}
0x020      TABLE_COMMIT      WO      --          any write stores the staged entry at TABLE_ADDR
0x040+4z   ZONE_START[z]     RW      0           13..0 first sample number of zone z, z = 0..15
0x100+16t  TABLE[t] word w   RW      --          +4w: bits 32w+31..32w of table t, w = 0..3
=========  ================  ======  ==========  ==============================================================

The tables are t = 0 D0, 1 D1, 2 D2, 3 A (null A), 4 B (null B) and 5 R
(reference). STATUS, DROPS and the tables hold core-domain state. All other
registers, and the staging register, are register-domain state. The staging
register has no reset value, so after power-up or a register reset you must
write all 24 staging words before the next commit.

A STATUS or DROPS read returns the value of the core cycle whose closing edge
accepts its address. A dropped ``fe_valid`` sampled in core cycle t sets
``STATUS.sample_spacing`` from cycle t + 2, and a dropped ``seq_start``
sampled in cycle t is counted in DROPS from cycle t + 2. A read out of window
in read cycle k sets ``STATUS.window`` from frame cycle 12 + k, and a cascade
fault sets ``STATUS.cascade`` from the cycle in which that line's word appears
on ``cas_out``. A read accepted after the write response of a clear sees the
clear.

Table loads
~~~~~~~~~~~

A write to ``TABLE[t]`` word w goes to the 768-bit staging register. A write to
``TABLE_COMMIT`` stores the six staged words of 128 bits at entry
``TABLE_ADDR``. The three delay words are written in a core cycle in which no
frame reads the delay tables, and the three apodization words exactly five
cycles later, the distance by which every frame's apodization read of an entry
follows its delay read. The write response comes once the delay words are
written, and no other write is accepted between the commit and its response,
so the staging register and ``TABLE_ADDR`` cannot change under a waiting
commit. The apodization words reach the tables before any access accepted
after the response. A table read presented while a commit
waits is accepted after the commit's response. A frame accepted after the
commit's response uses the new entry, a frame accepted before the commit was
accepted uses the old one, and no frame ever sees part of an entry.

A commit leaves the staging register as it was. For an entry that differs from
the previous one in a few words, you need to write only those words before its
commit.

A read of ``TABLE[t]`` word w returns that word of table t at entry
``TABLE_ADDR``, taken from the table in a cycle in which no frame reads that
table (the delay tables for t = 0 to 2, the apodization tables for t = 3 to
5). It never returns the staging register. While it waits, writes to
``TABLE_ADDR``, the staging words and ``TABLE_COMMIT`` are held off, and other
writes are accepted.

Requests that meet
~~~~~~~~~~~~~~~~~~

==========================================  ==============================================================
Requests                                    Outcome
==========================================  ==============================================================
frame bank read and sample write, one bank  the read goes first; the write waits for a free cycle and is
                                            done before the next sample arrives
frame table reads and a commit              the commit waits until every frame accepted before it or with it
                                            has made its last delay read, and for a cycle without a delay
                                            read; while starts are 21 or more cycles apart the master sees
                                            ``axi_bvalid`` at a ``cfg_clk`` edge at most 12 cycles of
                                            ``cfg_clk`` (24 core cycles) after the commit's acceptance
frame table reads and a table read          the read waits for a cycle without a frame read of its own
                                            table; while starts are 21 or more cycles apart the master sees
                                            ``axi_rvalid`` at a ``cfg_clk`` edge at most 12 cycles of
                                            ``cfg_clk`` (24 core cycles) after the read's acceptance
commit and table read, same entry           the read returns the old or the new entry, order free; a read
                                            accepted after the commit's response returns the new one
two writes, or two reads                    taken one at a time, in bus order
write and read of one register              order free; each sees the register before or after the write
history write and read, one entry           never in one cycle; the frame's own word is written first
seq_start within 20 cycles of a start       dropped and counted
fe_valid within 20 cycles of a sample       dropped, ``STATUS.sample_spacing`` set
STATUS set and cleared in one cycle         the set wins
DROPS count and clear in one cycle          the clear wins
==========================================  ==============================================================

Resets
------

Each domain has its own reset, and each reset passes through two flops of its
own clock. The register-domain registers are reset from the third rising edge
of ``cfg_clk`` after ``cfg_rst_n`` falls through the second after it rises.
The core reset then passes through two more flops, so the core registers are
reset from the fifth rising edge of ``core_clk`` after ``core_rst_n`` falls
through the fourth after it rises. The slave sees the core reset two core
cycles earlier than the core registers (see below). Edges are counted from the
first that samples the port's new level, so a change that falls within an
edge's setup window may take effect one edge later. The clocks must run while
a reset is asserted, and each reset must be held for at least 8 core cycles.
In shift mode both resets are held inactive.

A core reset alone clears the sample number, the spacing timers of
``fe_valid`` and ``seq_start``, the frame in flight, the cascade and envelope
pipelines, ``STATUS`` and ``DROPS``. Cascade and envelope words in flight are
lost, and so are the words sampled on ``cas_in`` while it lasts.
``cas_out_valid`` and ``env_valid`` are 0 during the reset. Afterwards the
slice adds nothing and drops every start until a sample with ``fe_first``
arrives. The tables, banks and history are memories and keep their contents.

A register reset alone returns the register-domain registers to their reset
values, so imaging stops until the host enables it again. While it lasts, and
after it until ``CTRL.imaging_enable`` is set, every start is dropped and
counted. Frames already accepted finish with their settings. A commit whose
response a register reset cuts off has stored the whole entry or none of it.

No port accepts a transfer while the logic behind it is in reset:

* While the register domain is in reset the slave accepts nothing and drives
  ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
  ``axi_rvalid`` low.
* While the core domain is in reset the slave accepts no access to STATUS,
  DROPS, a table read or ``TABLE_COMMIT`` (its ready stays low for them), and
  accepts the other registers as usual. It accepts none of these at or after
  the edge at which the core registers are reset. One accepted at an earlier
  edge is served as before the reset, but a table read or commit that is
  still waiting when the core reset begins is answered with SLVERR, read data
  0, and a commit answered so has not written the tables.
* While the core domain is in reset ``fe_valid`` and ``seq_start`` are ignored.

An access presented in the first cycle after a reset port is released is
accepted once the reset has ended inside the slice, and is served normally.

Databases and releases
----------------------

Release 1.5 delivers four databases, all with one function: release 1.2's
register map and fields, with the repairs of release 1.5 that this document
describes.

===========================  ===========================================  ===========================
Database                     Use                                          Periods, ``core_clk`` /
                                                                          ``cfg_clk``
===========================  ===========================================  ===========================
base (``rxbf``)              engineering samples                          0.943 / 1.886 ns
ECO 1 (``rxbf_eco``)         production stepping                          0.943 / 1.886 ns
speed grade (``rxbf_fast``)  1.12 GHz speed grade                         0.892 / 1.784 ns
3:1 outline (``rxbf_tall``)  a chip whose row of eight slices is 3.6 mm   0.943 / 1.886 ns
===========================  ===========================================  ===========================

Every rule of this document counted in cycles holds in each of them. The speed
grade differs in one point within the window that `Frames`_ leaves open: it
applies a ``ZONE_START`` write accepted at the edge that ends frame cycle -1
or earlier to the frame, and not one accepted at the edge that ends frame
cycle 0 or later, where the other databases also apply a write accepted at the
edge that ends frame cycle 0. The 3:1 outline differs from the base only in
its outline, pin positions and scan chain lengths (``integration.rst``, The
3:1 outline).

In release 1.0, bits 31..8 of ``ENV_FRACTION`` are not named, so they read as
0 and ignore writes. Since release 1.1 the three fields lie in the one
register, so a single write changes them together, and a frame takes either
all the old fields or all the new ones. The reset value is 0x00000080 in every
release, so ``separate`` is 0 after a register reset.

Software written for release 1.0 runs unchanged on later releases only if it
writes zero to every register bit that release 1.0 does not name. Software
that writes ones to bits 16..8 of ``ENV_FRACTION`` can set ``separate`` and so
change the envelope, so you must change it to write zeros there. Software
written for release 1.1 runs unchanged on release 1.2 and later unless it
tests STATUS against zero: there a clipped result sets bit 3 or 4 (see `Clip
status`_). Software that writes ones to STATUS bits 4..3 clears the clip bits,
which is harmless in earlier releases, where they read 0.

Software for release 1.2 runs unchanged on release 1.5. Release 1.5 answers
table reads and commits while starts come every 21 cycles, where release 1.2
answered them only after a gap of 22 cycles or more between starts; it takes
each register write whole into a frame, keeps each envelope result's line and
settings at ``LANES = 8``, acts on no write or read that met no handshake, and
holds off STATUS, DROPS and table accesses from the start of a core reset.
