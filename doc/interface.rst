Interface specification
=======================

The line and point unit (LPU) takes vertex headers and attribute beats on its
west edge and sends fragments and attribute read data from its east edge. This
document gives what you see at the ports and in the registers, in enough detail
to predict every fragment, read word and credit. The rasterization rules are
stated as integer arithmetic so that a reference model reproduces every bit.

Notation: ``floor(a / b)`` is the quotient rounded toward minus infinity,
``ceil(a / b)`` toward plus infinity, ``a >>> n`` is ``floor(a / 2^n)``,
``clamp(v, lo, hi)`` limits ``v`` to ``[lo, hi]``, and all intermediate values
are exact (no overflow) unless a field width is named.

Clocks and resets
-----------------

======== ======== ===================================================
Port     Period   Use
======== ======== ===================================================
clk      709 ps   Core: every port but the AHB-Lite port
hclk     1250 ps  AHB-Lite port and the line-state table's write port
======== ======== ===================================================

The two clocks are asynchronous. In scan shift both run at 5 ns, with
``scan_en`` and ``test_mode`` high.

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously and may be released at any time. It is
synchronized to ``clk`` by two stages and then passes a three-stage reset tree,
so the core's registers take their reset values at the fourth rising edge of
``clk`` after ``rst_n`` falls. Up to that edge the core ports work as usual,
except that ``hdr_ready``, ``attr_wr_ready``, ``attr_rdata_valid`` and
``attr_cred_valid`` are already low in the cycle before it. Whatever the core
has taken by then and not yet delivered is lost with the reset.

The core leaves reset a fixed time after ``rst_n`` rises. Call E1 the first
rising edge of ``clk`` at which ``rst_n`` is sampled high. ``hdr_ready`` and
``attr_wr_ready`` rise at E5, so the first transfer that the core accepts on
any core port is one presented in the cycle after E5 (it is sampled at E6). A
transfer on ``attr_rreq`` or ``ft_in`` presented before that cycle is ignored.
``rst_n`` must be held low for at least 8 cycles of ``clk`` with ``clk``
running.

A core reset alone:

* empties every queue, pipeline and buffer of the core, holds ``hdr_ready``
  and ``attr_wr_ready`` low, drops read requests in flight (no read data and
  no credit comes back for them) and returns no credit;
* leaves the line-state table and the beats that have reached the attribute
  buffer as they are. Beats still in the write path (the west ingress and the
  group buffers) are lost and must be written again before a header uses their
  slot. After the reset the upstream owns all 128 slots and no credit is owed;
* leaves the AHB-Lite port working. STATUS bit 1 shows the reset as given
  below, and a table read answers with ERROR while bit 1 is high.

The hold rules of the outputs lapse from the third ``clk`` edge after
``rst_n`` falls and apply again from the cycle after E5. In between,
``attr_rdata``, ``attr_cred_slot``, ``frag_data`` and ``ft_out_data`` can
change with their valid bits low.

STATUS bit 1 shows every core reset, however short and whatever the period of
``hclk``. The core sets a reset flag at the fourth rising edge of ``clk`` after
``rst_n`` falls, with the reset of its registers. Bit 1 is that flag
synchronized into ``hclk`` by two stages, and the core clears the flag once it
has left reset and its own two-stage copy of bit 1 on ``clk`` is high.

For a core reset that starts while bit 1 is low, bit 1:

* rises at most three ``hclk`` cycles after the fourth ``clk`` edge after
  ``rst_n`` falls;
* stays high for at least two ``hclk`` cycles, and until the core has left
  reset (E5);
* falls at most three ``hclk`` cycles after the flag clears. The flag clears at
  E6, or at the third or fourth ``clk`` edge after bit 1 rose if that is later,
  which only a short reset with a slow ``hclk`` can give.

A core reset that starts while bit 1 is still high from the one before can
have its flag cleared by the copy of the earlier one, because the core cannot
tell the two apart. Bit 1 then stays high across both resets, or falls for one
to three ``hclk`` cycles (one to four where the ``hclk`` period is at most 1.85
``clk`` cycles, as at 1.25 ns) and is high again for as little as one ``hclk``
cycle, or falls for good after being high through the new reset's start.

In every case bit 1 is high at some time between a core reset's start and three
``hclk`` cycles after its fourth ``clk`` edge, and it is low again at most 5
``clk`` cycles plus 6 ``hclk`` cycles after E1 of the last core reset, at any
``hclk`` period. At the specified period of 1.25 ns and a single core reset the
flag always clears at E6, and bit 1 is low at most 5 ``clk`` cycles plus 3
``hclk`` cycles after E1. The slave takes no table read while bit 1 is high,
so a table read is never pending across a core reset without ending with
ERROR.

Every clock gate is open while its domain's reset is asserted, so a reset
reaches registers behind a closed gate (for example the fragment output bank
while ``frag_ready`` is low). After a core reset no fragment, read word, credit
or feedthrough word leaves the unit until new traffic causes it.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is asserted asynchronously and released synchronously to ``hclk``,
as AHB requires, and must be held low for at least three cycles of ``hclk``.
Once released, it must stay high for at least two cycles of ``hclk``. The
fabric logic is reset from the logical OR of ``hresetn`` and a two-flop
synchronized copy of it, so the reset takes effect on the second ``hclk`` edge
after ``hresetn`` falls and ends as soon as ``hresetn`` rises. The copy stays
low for two edges after a release, and a new fall in that time would reach the
fabric registers at once, between edges. The slave takes a transfer whose
address phase is in the first cycle after ``hresetn`` rises.

A fabric reset alone returns the AHB-Lite slave to idle with
``ahb_hreadyout`` high, leaves the table contents alone, and leaves the core
running. A table write whose data phase ends at the third ``hclk`` edge after
``hresetn`` falls or later is dropped, and one whose data phase ended earlier
is written. A table readback in flight is dropped on the fabric side, and the
core side finishes it without effect.

Ports
-----

The fragment width follows the sizing parameter ``LANES`` (2 in this design, see the design plan, section Size).

==================== ===== ====== ========================================
Port                 Width Dir    Function
==================== ===== ====== ========================================
hdr_valid            1     in     Header offered
hdr_data             192   in     Header, see Header format
hdr_ready            1     out    Header accepted when valid and ready
attr_wr_valid        1     in     Attribute beat offered
attr_wr_slot         7     in     Slot of the beat
attr_wr_beat         3     in     Beat number in the slot
attr_wr_data         256   in     Beat data
attr_wr_ready        1     out    Beat accepted when valid and ready
attr_cred_valid      1     out    One slot returned to the upstream
attr_cred_slot       7     out    Returned slot, held while valid is low
ahb_*                      in/out AHB-Lite slave on ``hclk``
ft_in_valid          1     in     Feedthrough word valid
ft_in_data           256   in     Feedthrough word
ft_out_valid         1     out    Feedthrough word valid, 3 cycles later
ft_out_data          256   out    Feedthrough word, held while valid is low
frag_valid           LANES out    Fragment valid, one bit a lane
frag_data            96 x  out    Fragment of lane i at bits 96i+95:96i
                     LANES
frag_ready           1     in     Downstream takes every valid lane
attr_rreq_valid      1     in     Attribute read request, no ready
attr_rreq_slot       7     in     Slot to read
attr_rreq_beat       3     in     Beat to read
attr_rreq_last       1     in     Release the slot after this read
attr_rdata_valid     1     out    Read data valid, 6 cycles after request
attr_rdata           256   out    Read data, held while valid is low
scan_en, test_mode   1     in     Scan shift enable, test mode
scan_in              17    in     Scan chain inputs
scan_out             17    out    Scan chain outputs
==================== ===== ====== ========================================

Valid and ready transfers follow the usual rule. A transfer happens at a
rising edge of ``clk`` at which valid and ready are both high. The upstream
keeps ``hdr_valid`` and ``hdr_data`` (and the attribute write signals) stable
until the transfer. ``hdr_ready`` and ``attr_wr_ready`` are driven from
registers and never depend on the valid input in the same cycle.

Header format
-------------

========= ====== ==============================================================
Bits      Field  Meaning
========= ====== ==============================================================
23:0      x      Two's complement, 8 fraction bits (16 integer bits)
47:24     y      Two's complement, 8 fraction bits
71:48     z      Unsigned fraction of 24 bits
103:72    inv_w  1/w as an IEEE-754 single
119:104   size   Point size, unsigned, 4 fraction bits
121:120   type   0 point, 1 line-list vertex, 2 line-strip vertex, 3 reserved
122       first  First vertex of a strip or list
123       last   Last vertex of a strip or list
129:124   ver    Line-state version
136:130   slot   Attribute slot of the vertex
191:137          Reserved, not read
========= ====== ==============================================================

Pixel (i, j) covers x in [i, i + 1) and y in [j, j + 1), and its center is at
(i + 0.5, j + 0.5). In the 8-fraction-bit units of the header, the center of
column i is at ``256i + 128``. Fragments exist only for pixels with both
coordinates in 0 to 8191.

Line-state table
----------------

The table holds 64 entries of 64 bits, one for each state version. A primitive
uses the entry of the version in its last header (the header that completes
it), read once when the header enters setup.

====== ================= =================================================
Bits   Field             Meaning
====== ================= =================================================
15:0   pattern           Stipple pattern, bit 0 first
23:16  factor_m1         Stipple repeat factor minus one (1 to 256)
31:24  width             Line width, unsigned, 4 fraction bits
32     antialias         Antialiased lines
33     stipple_enable    Stipple lines
34     sprite_enable     Points are sprites
35     sprite_origin     Sprite t runs from the lower edge (1) or upper (0)
63:36  reserved          Stored and read back, no function
====== ================= =================================================

Register map
------------

The AHB-Lite slave decodes a 4 KiB window (``ahb_haddr[11:0]``). A transfer is
taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high.
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored.

============= ====== ======== =================================================
Address       Name   Access   Contents
============= ====== ======== =================================================
0x000         ID     RO       0x4C50_0001 with LANES in bits 11:8 (0x4C50_0201)
0x004         STATUS RO       Bit 0 idle, bit 1 core reset, others zero
0x800 + 8v    TABLE  RW       Entry v (0 to 63), bits 31:0
0x804 + 8v    TABLE  RW       Entry v, bits 63:32
============= ====== ======== =================================================

Reads of ID and STATUS and every write complete with zero wait states. Byte
and halfword writes change only their bytes of the entry. The bytes are
little-endian, with ``ahb_haddr[1:0]`` selecting the byte (byte 0 in bits
7:0). A table read is a readback through the core. The slave inserts wait
states while the request crosses to ``clk``, takes the table's read port for
one cycle and returns, and then completes with the word. The wait states last
at most 5 ``hclk`` cycles plus 8 ``clk`` cycles, or 7 ``hclk`` cycles plus 13
``clk`` cycles for the first table read after a fabric reset that met a
readback. Subword reads return the whole word.

Idle (STATUS bit 0) is high when the core holds no header (an open strip or
list counts as held), no primitive, no descriptor, no fragment, no attribute
beat in its write path and no attribute read or release in flight. A read
presented in cycle n is in flight from the edge that takes it until its data
has left in cycle n + 6. Bit 0 is registered twice on ``clk`` and then
synchronized into ``hclk``, so it lags the core by up to three ``hclk`` cycles
plus two ``clk`` cycles, and it can read either value while bit 1
is high. Bit 1 is high from shortly after a core reset starts until shortly
after the core has left it, with the bounds and the case of back-to-back resets
given in section Core reset. A STATUS read shows both bits as synchronized at
the end of its address phase. After a core reset, wait for bit 1 to fall before
you read the table; a table read that still meets a core reset ends with ERROR.

These transfers have no effect and get the two-cycle ERROR response, without
wait states except for a table read still pending when bit 1 rises: any
address not in the table above, a write to ID or STATUS, a transfer wider
than 32 bits (``ahb_hsize`` above 2), a transfer whose address is not aligned
to its size, a table read taken while STATUS bit 1 is high, and a table read
still pending when bit 1 rises. ``ahb_hrdata`` is zero except in the last
data-phase cycle of a read with an OKAY response.

A table write never waits for the core. It reaches the table at the ``hclk``
edge after its data phase, and a header taken after that edge uses the new
entry. Change an entry only while no header in flight uses its version, for
example by moving to a new version or by waiting for idle. A primitive whose
entry is written while setup reads it can get the old entry, the new one or a
mix of the two halves.

Primitive assembly
------------------

Setup turns headers into primitives, one a clock. It keeps at most one held
vertex, the open vertex of a strip or list. For each header in order:

* Point (type 0). A held vertex is first retired by a null primitive. The
  header then gives a point.
* List vertex (type 1). If a list vertex is held and this header does not
  have first set, the two give a list segment and nothing is held. Otherwise
  a held vertex is retired by a null primitive, and this header is held, or
  retired at once by a null primitive if it has last set.
* Strip vertex (type 2). If a strip vertex is held and this header does not
  have first set, the two give a strip segment, and this header is held
  unless it has last set. Otherwise a held vertex is retired by a null
  primitive, and this header is held, or retired at once by a null primitive
  if it has last set (a one-vertex strip).
* Reserved (type 3). A held vertex is retired by a null primitive, and the
  header gives a null primitive.

A header that gives two primitives takes two clocks. The slots and retire bits
of each primitive are:

=============== ============ ============ ========= =========
Primitive       slot0        slot1        retire0   retire1
=============== ============ ============ ========= =========
Strip segment   first vertex second       1         last flag
                             vertex                 of second
List segment    first vertex second       1         1
                             vertex
Point           vertex       vertex       1         0
Null            vertex       vertex       1         0
=============== ============ ============ ========= =========

Every slot is thus retired exactly once. A primitive that has no visible
fragment is sent as one null record (see Fragment stream), so its retire bits
always reach the downstream. Software that waits for idle must end every strip
and list with a header that has last set.

Lines
-----

A segment runs from vertex 0 (x0, y0, z0, inv_w0) to vertex 1. All
coordinates below are in the header's units (2^-8 pixel).

Major axis and direction
~~~~~~~~~~~~~~~~~~~~~~~~

``dx = x1 - x0`` and ``dy = y1 - y0``. The line is x-major when
``|dx| >= |dy|``. Name the major coordinates M0, M1, the minor ones m0, m1,
``dM = M1 - M0`` and ``dm = m1 - m0``. The line runs in the negative
direction when ``dM < 0``. A segment with ``dM = 0`` has no columns.

Columns
~~~~~~~

A segment draws one column for every column center c = 256i + 128 that lies
in the half-open interval from M0 to M1 (M0 included, M1 excluded). Where two
segments of a strip run the same way along the same major axis, their shared
vertex is drawn by exactly one of them. Where a strip turns back at a vertex
off a column center, the joint pixel can be sent twice, and where it changes
its major axis, the joint can be drawn by both segments, one or neither.

This rule is not OpenGL's diamond-exit rule but one of the alternatives that
OpenGL allows (Basic Line Segment Rasterization): fragments within one unit of
the diamond-exit rule's, a count within one, one fragment a column, and no
duplicate at the joint of two segments that keep their direction. For example,
a segment from x = 10.54 to 20.54 pixels along a row center gives columns 11
to 20, where the diamond-exit rule gives 10 to 19.

* Positive direction: ``i_first = ceil((M0 - 128) / 256)``,
  ``i_end = ceil((M1 - 128) / 256)``, ``K_full = i_end - i_first``, and
  ``d0 = 256 i_first + 128 - M0``. Columns run upward from ``i_first``.
* Negative direction: ``i_first = floor((M0 - 128) / 256)``,
  ``i_end = floor((M1 - 128) / 256)``, ``K_full = i_first - i_end``, and
  ``d0 = M0 - 256 i_first - 128``. Columns run downward from ``i_first``.

Column n of the segment (n = 0 to K_full - 1) is ``i_first + n`` or
``i_first - n``. ``d0`` lies in 0 to 255.

Clipping on the major axis
~~~~~~~~~~~~~~~~~~~~~~~~~~

Columns outside 0 to 8191 are dropped at setup. ``k_skip`` is the number of
leading columns dropped (positive direction ``max(0, -i_first)``, negative
``max(0, i_first - 8191)``), ``c_first`` the first visible column, and
``count`` the visible columns (zero if none). Visible column k (k = 0 to
count - 1) is full column ``n = k_skip + k``. Stipple counts every column,
visible or not.

Minor position
~~~~~~~~~~~~~~

The slope and positions use 13 fraction bits:

* ``slope = floor(dm * 2^13 / |dM|)``
* ``m_first = m0 * 32 + floor(d0 * slope / 256) + k_skip * slope``, kept as a
  29-bit two's complement value
* ``m_k = m_first + k * slope`` at visible column k, and the line's row there
  is ``r_k = m_k >>> 13``

Width and span
~~~~~~~~~~~~~~

``w`` is the entry's width (4 fraction bits). Each column holds a span of S
rows starting ``lo`` rows below ``r_k`` (minor offset j = -lo to S - 1 - lo):

* Aliased: ``wi = max(1, (w + 8) >>> 4)``, ``lo = (wi - 1) >>> 1``, ``S = wi``.
* Antialiased: ``H = ((3w + 63) >>> 6) + 1``, ``lo = H``, ``S = 2H + 1``.

The fragment at (k, j) has minor coordinate ``r_k + j`` and major coordinate
``c_first + k`` (positive direction) or ``c_first - k`` (negative). For an
x-major line x is the major coordinate. A fragment whose minor coordinate lies
outside 0 to 8191 is clipped (see Fragment stream).

Coverage
~~~~~~~~

Aliased lines have coverage 255. For an antialiased line:

* ``nrm = min(1023, floor(|dM| * 1024 / L))`` with
  ``L = isqrt(dx^2 + dy^2)``, the integer square root rounded down, so nrm is
  the cosine of the line's angle to its major axis with 10 fraction bits
* ``delta = (r_k + j) * 8192 + 4096 - m_k`` (minor distance of the pixel
  center from the line, 13 fraction bits)
* ``hwp = w * 2^18 + 2^22`` (half the width plus half a pixel, 23 fraction
  bits)
* ``coverage = clamp((hwp - |delta| * nrm) >>> 15, 0, 255)``

A fragment whose stipple bit is 0 has coverage 0, aliased or not.

Depth
~~~~~

* ``z_step = clamp(floor((z1 - z0) * 1024 / |dM|), -2^26, 2^26 - 1)``
* ``z_first = clamp(z0 * 4 + floor(d0 * z_step / 256) + k_skip * z_step, 0,
  2^26 - 1)``
* ``z = clamp((z_first + k * z_step) >>> 2, 0, 2^24 - 1)``

Perspective-correct parameter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parameter runs from 0 at vertex 0 to 1 at vertex 1, corrected by 1/w. At
column n it is sampled at u / D = (2n + 1) / (2 K_full) of the way from vertex
0 to vertex 1, the middle of the n-th of K_full equal steps, which can lie up
to half a column from the column's center. Each inv_w is reduced to a 12-bit
mantissa ``a = {exp != 0, frac[22:12]}`` with its 8-bit exponent field ``e``
(the sign is ignored). With ``e_max = max(e0, e1)``,
``q0 = a0 >> min(e_max - e0, 12)`` and ``q1 = a1 >> min(e_max - e1, 12)``. For
visible column k with ``n = k_skip + k``:

* ``u = 2n + 1``, ``D = 2 K_full``
* ``num = u * q1``, ``den = (D - u) * q0 + num``
* ``param = 0`` if den is 0, else ``min(2^20 - 1, floor(num * 2^20 / den))``

Stipple
~~~~~~~

The phase is a pattern bit index b (0 to 15) and a count c within the repeat
factor F = factor_m1 + 1. It advances by one step a column. A step increments
c, and when c reaches F it returns to 0 and b increments modulo 16. The
stipple bit of a column is ``pattern[b]``, and every row of the column shares
it. With stipple disabled every bit is 1.

The phase restarts (b = 0, c = 0) at the first column of every segment except
a strip segment whose first vertex is the second vertex of the segment just
before it, with the same state version. Such a segment continues from the
phase that the previous segment left, having advanced K_full steps over that
segment, visible or not. The phase at the first visible column has advanced
``k_skip`` steps more. Lists and points never carry a phase.

Points
------

A point at (x, y) whose header gives ``size`` (4 fraction bits) covers a
square:

* Aliased point (sprite_enable 0): side ``n = max(1, (size + 8) >>> 4)``
  pixels, half-extent ``h = 128 n``.
* Sprite (sprite_enable 1): half-extent ``h = 8 size``. A sprite of size 0
  has no fragment.

Columns are those whose centers lie in ``[x - h, x + h)``:
``i_lo = ceil((x - h - 128) / 256)`` to ``i_hi = ceil((x + h - 128) / 256) - 1``,
and rows likewise from y. Both are clipped to 0 to 8191. Fragments run row by
row from the lowest row, and within a row from the lowest column. Every
fragment has z = z of the header (24 bits) and coverage 255, and the stipple
does not apply.

A sprite's parameter holds s in bits 9:0 and t in bits 19:10. With
``rcp = floor(2^28 / size)``, ``s = min(1023, ((256 i + 128 - (x - h)) * rcp)
>>> 22)`` for column i, and ``t0`` the same for row j from y. ``t = t0`` with
the upper origin and ``t = 1023 - t0`` with the lower origin. An aliased point
has parameter 0.

Fragment stream
---------------

=========== ======== ====================================================
Bits        Field    Meaning
=========== ======== ====================================================
12:0        x        Column
25:13       y        Row
49:26       z        Depth
57:50       coverage 0 to 255, 0 draws nothing
77:58       param    Line parameter, or sprite s (9:0) and t (19:10)
84:78       slot0    First vertex slot
91:85       slot1    Second vertex slot
92          kind     0 line (or null primitive), 1 point
93          last     Last record of the primitive
94          retire0  Retire slot0 after this primitive
95          retire1  Retire slot1 after this primitive
=========== ======== ====================================================

The walk of a primitive enumerates its fragments in order: for a line, visible
column by column and within a column by increasing j; for a point, row by row.
With F fragments in the walk, fragment f goes to lane ``f mod LANES`` of word
``floor(f / LANES)``, so each primitive starts a new word at lane 0 and its
last word can be partly empty. Every fragment carries the primitive's slot0,
slot1 and kind. The last walked fragment has last set and carries retire0 and
retire1; all others have them clear.

A line fragment whose minor coordinate lies outside 0 to 8191 is not sent (its
lane's valid bit is low), unless it is the last walked fragment. That one is
sent as a null record. A primitive with no walked fragment (zero columns, zero
rows, a null primitive) sends exactly one null record on lane 0. A null record
has x, y, z, coverage and param zero, and keeps kind, slots, last and retire
bits. A word whose lanes are all clipped is not sent.

Fragments stippled off, or with zero coverage, are sent like any other
fragment with coverage 0. Words leave in the order of the walk, primitive
after primitive. Each word is one transfer: its lanes leave together at an
edge where ``frag_ready`` is high and at least one lane is valid. While
``frag_ready`` is low, ``frag_valid`` and ``frag_data`` hold. While no lane is
valid, ``frag_data`` holds its last value.

Attribute buffer
----------------

The buffer holds 128 slots of 8 beats of 256 bits. The upstream owns the
slots. After a core reset it owns all 128, it may write a slot only while it
owns it, and a slot comes back to it by a credit.

Writes
~~~~~~

A beat is written by a transfer on ``attr_wr_*``. The upstream must offer a
header only after every beat of its slot that the downstream will read has
been accepted. Setup holds a header while a beat of its slot is still in the
west ingress or on the write bus, including its middle station, so no read of
a slot can overtake that slot's own writes.

The unit takes one beat a clock in any order of slots and beat numbers. Each
group writes its oldest buffered beat into its macros in every cycle in which
no read takes them. A read takes a group's macros unless its beat has a copy
in the group's buffer, when the newest copy answers it, or it reads the slot
that the group's macros read last, when their held output answers it. A write
of that slot into the macros ends the hold. Reads of one slot and beat in
every cycle therefore leave the writes at full rate. Reads that
do take the macros share the group's one access a clock with the writes. A
group's buffer holds two beats. A beat waits in the middle station while its
group's buffer is full or spoken for by beats on the way, the beats behind it
wait too, and ``attr_wr_ready`` can fall. While the downstream reads
one group at changing slots in every cycle, that group writes nothing, so a
downstream must not do so while it waits for a fragment whose header is held
behind such a beat.

Reads
~~~~~

A request on ``attr_rreq_*`` presented in cycle n returns the beat on
``attr_rdata`` with ``attr_rdata_valid`` in cycle n + 6, for every slot and
beat, with no other condition. The data is that of the newest write of the beat
accepted before the header that uses the slot and not lost to a core reset (see
Core reset). The downstream reads a slot only after it has received a fragment
of a primitive that uses the slot and before it returns the slot. A read of a
beat never written since the slot was last returned gives unspecified data.

Release and credit
~~~~~~~~~~~~~~~~~~

A read with ``attr_rreq_last`` set releases its slot after its data has been
read. The slot leaves as ``attr_cred_valid`` with ``attr_cred_slot`` exactly 3
cycles after the request was presented (a request in cycle n gives the credit
in cycle n + 3), one credit a cycle, in the order of the releasing reads. The
downstream releases each slot once, after its last read of the slot, and only
for a slot that a record with a retire bit named. Because a core reset can come
alone, the downstream's fragment and slot state must be reset with ``rst_n``,
so that after a core reset it reads and releases no slot named before it. A
release of such a slot would return a credit for a slot that the upstream
already owns and may be using again, so the upstream could hand it out twice.

Ordering and conflicts
----------------------

=========================================== ===================================
Requests that meet                          Outcome
=========================================== ===================================
Write and read of one beat                  The read returns the data of the
                                            newest write accepted before the
                                            slot's header, whichever the
                                            group's port served first
Writes and reads in one group in one cycle  A read with a buffered copy of
                                            its beat is answered from the
                                            newest copy, and a read of the
                                            slot that the group's macros read
                                            last, with no write of it into
                                            the macros since, from their held
                                            output. Both leave the macros to
                                            the write. Any other
                                            read takes the macros, and the
                                            write waits in the group's buffer
                                            (two entries)
Group buffer full                           The beat waits in the write bus
                                            middle station, the beats behind
                                            it wait, and ``attr_wr_ready`` can
                                            fall (see Writes)
Release and a later write to the slot       The upstream may write only after
                                            the credit, so no conflict
Table write and setup read of one entry     Old entry, new entry or a mix of
                                            the halves (see Register map)
Readback and setup read in one cycle        The readback takes the read port;
                                            setup waits one cycle
Two primitives from one header              Setup takes two cycles
=========================================== ===================================

Feedthrough
-----------

A word presented on ``ft_in_valid`` and ``ft_in_data`` in cycle n leaves on
``ft_out_valid`` and ``ft_out_data`` in cycle n + 3, every bit with the same
latency, whatever else the unit does. ``ft_out_data`` holds while
``ft_out_valid`` is low. The feedthrough has no flow control.

Throughput
----------

With the downstream always ready, the unit takes one header a clock, and
sends one fragment word a clock:

* one strip segment or point a clock while each has at most ``LANES``
  fragments, with one beat a slot and the upstream always offering;
* one list segment every two clocks, since a segment needs two headers;
* ``LANES`` fragments a clock on longer primitives;
* one header every eight clocks with eight beats in every slot, the rate of
  the write port.

These rates hold for any order of slots and beat numbers, as long as the
downstream's reads leave each group's macros free in most cycles (see
Writes). Where the upstream writes one beat a slot to slots of one group and
the downstream releases each slot by reading that beat, the writes and reads
share that group's one access a clock and the rate halves.

A word whose lanes are all clipped takes its clock like a sent one, so a line
along the edge of the screen can send nothing for thousands of clocks.

After a long primitive fills the setup queue, the queue drains at about one
descriptor a clock, and the unit takes one header a clock again at most 45
clocks after the long primitive's last word leaves. In an otherwise empty unit,
the first word of a primitive whose last header is taken in cycle n leaves in
cycle n + 54, whatever its ``k_skip`` and ``K_full``, unless all its lanes are
clipped.
