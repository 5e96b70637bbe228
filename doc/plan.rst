Design plan
===========

The line and point unit (LPU) turns vertex headers into fragments for one
raster stage of the GPU. It is one flat block on ASAP7 at 1.41 GHz (709 ps),
with about 85,000 standard cells and 34 SRAM macros. The block is a strip five
times as long as it is tall. The triangle rasterizer abuts its north edge and
z-cull its south edge, so every signal pin sits on the west or east edge. Data
enters on the west and leaves on the east, and the floorplan follows that flow.

This plan gives the structure, the floorplan and the clocking, and derives the
main sizes and margins. What is seen at the ports is in the interface
specification, which is the reference for verification.

Data flow
---------

A header carries one vertex. The header ingress registers it at the west edge.
Setup pairs vertices into line segments or takes them as points, reads the
line state of the header's version, and computes a 256-bit descriptor from
which every fragment follows. The stipple unit, beside setup, carries the
pattern phase across the connected segments of a strip. The descriptor path
takes the descriptor to the setup queue in the middle of the strip. The walker
pops descriptors and enumerates each footprint ``LANES`` fragments a clock,
and the lanes finish each fragment (row, clipping, coverage, stipple, depth,
sprite coordinates and the perspective-correct parameter) and pack 96 bits.
The fragment output drives the east pins.

Attribute beats take their own path. They are written from the west into the
attribute buffer, which lines the strip, and read from the east by the
downstream. Slot credits return to the west. The 256-bit feedthrough of the
triangle path crosses the strip in three stations.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Function
     - Place (x, um)
   * - Header ingress
     - Pin register and two-entry skid, ``hdr_ready`` from the skid
     - west band, 0 to 50
   * - Line state
     - AHB-Lite slave, 64-entry table in the two-clock 64x64 register file,
       STATUS, table readback through a request and acknowledge crossing
     - west band, 64x64 on the south edge
   * - Setup
     - Vertex pairing and null primitives, major axis, column range and
       clipping, slope, depth step, length normalization, perspective pair,
       point and sprite extents, descriptor packing
     - channel, 50 to 250
   * - Stipple
     - Division of the segment length by the repeat factor, one-cycle phase
       carry
     - channel, beside setup
   * - Descriptor path
     - Register stations to the queue, credits back to setup
     - channel, near 250
   * - Setup queue
     - 64 descriptors in the 64x256 macro, flop head and tail, bypass
     - north row, near 250
   * - Walker
     - Footprint enumeration across rows and columns, last and retire bits,
       null records
     - channel, near 270
   * - Lanes
     - ``LANES`` copies, fragment arithmetic and packing
     - channel, 290 to 470
   * - Fragment output
     - Output bank held by ``frag_ready``, two-entry skid
     - east band, 470 to 510
   * - Attribute buffer
     - Eight groups of four 128x64 macros, write ingress, write bus with a
       two-entry middle station that holds each group's credits, read request and data buses with matched latency,
       release and credit return
     - along the strip
   * - Feedthrough
     - 257 bits through three stations
     - west edge, middle, east edge

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 10 40 25

   * - Macro
     - Count
     - Use
     - Wrapper
   * - fakeram7_128x64
     - 32
     - Attribute buffer, 128 slots of 2,048 bits
     - ``lpu_sram_128x64``
   * - fakeram7_64x256
     - 1
     - Setup queue, 64 descriptors
     - ``lpu_sram_64x256``
   * - fakeregfile_64x64
     - 1
     - Line-state table, written on ``hclk``, read on ``clk``
     - ``lpu_regfile_64x64``

The kit ships no usable behavioral model of these three, so the project's own
models (models/) carry the LEF's pin names. Their Liberty is typical only, so
timing derates them by 10%, and every figure that rests on them is an
estimate.

Each macro's clock passes through a clock gate of its own in its wrapper,
enabled only in the cycles that access the macro (``ce`` of the SRAMs, the
write and read enables of the register file on ``hclk`` and ``clk``). The
macro's Liberty puts its energy on the clock pin, so a macro on the free
clock drew the same 3.79 mW whatever its accesses (run S5), while a group is
accessed in about 11% of the workload's cycles. The design relies on a macro
holding its read data while its clock is stopped and while it is written:
the setup queue keeps the last read word at the macro's output while the
head stage waits and the tail drains into the macro, and an attribute group
answers a repeated read from its macros' output while it writes its buffer
into them (see below). The models behave so,
and the bench fails with a model that updates the read data on a write, so
this behaviour must be confirmed for the production macros. The static drop
limit still takes the every-cycle figures of the specification for the
macros (41.9 mW in all), which gating does not lower.

Beat b of slot s lives in group (3s + b) mod 8 at address s. Since 3 is odd,
the eight beats of one slot fall in eight different groups, and so does one
beat of eight consecutive slots. A group does one access a clock. Reads never
wait, because their latency is fixed at 6 cycles. Writes wait in the group's
buffer, a ring of two entries, which writes its oldest entry into the macros
in every cycle that no read takes them.

A read takes the macros only when neither the buffer nor the macros' held
output answers it. A read of a beat with a copy in the buffer takes the
newest copy. A read of the slot that the macros read last is answered from
their held output, and a write of that slot into the macros ends the hold.
Reads of one beat over and over (a sprite reading its vertex's attributes)
thus stop no write. A read takes a copy only from an entry that is not yet
written into the macros. The copy reaches the read data a clock later, and an
entry written into the macros in the read's cycle keeps its data until a new
beat fills it at the end of that next clock at the earliest, so the buffer
may write that entry in the same cycle.

The write ingress sends its beats in order to the write bus middle station,
a queue of two entries whose oldest drives the bus, and holds a credit for
each entry. The station returns an entry's credit in the cycle in which its
beat leaves on the bus, and the ingress adds it at the next edge. The station
counts two credits for each group. A group returns a credit in the cycle in
which it writes an entry into its macros, and the station adds it at the next
edge, so a credit spent on a beat is usable again two clocks later at either
end. Two credits thus let one group take a beat every clock
while no read takes its macros, in whatever order the upstream takes its
slots and beat numbers. A beat waits in the station while its group has no
credit, and the beats behind it wait too. Reads that take a group's macros
share its one access a clock with the writes: where the upstream writes one
beat a slot, always in one group, and the downstream releases each slot by
reading that beat, the two halve the rate, and reads of one group at
changing slots in every cycle stop its writes for as long as they last.

Clocks, resets and scan
-----------------------

``clk`` enters at the middle of the west edge. A trunk on M7 and M6 carries it
to the middle of the strip, and a balanced spine runs from there east and
west, so that registers at both short edges see the same insertion delay
(within 30 ps, which sign-off requires of port registers on ASAP7). Each
macro's clock gate hangs on the register tree two levels above the nearest
register leaf, with a strong buffer after it that drives the wire to the
macro's pin, so that the macro's edge comes about one buffer ahead of the
registers'. ``hclk`` has a small tree in the west band.
The skew script and sign-off take each register's arrival midway between the
early and the late one, which is the mean arrival that the port budgets count
from. The late arrival alone reads about 30 ps later at the slow corner,
because it carries the 5% late derate and the upper end of the Liberty pin
capacitances.

Every register is reset synchronously, because ASAP7's scan flops have no
asynchronous reset. ``rst_n`` passes a two-stage synchronizer with
asynchronous assertion and a three-stage reset tree, whose last stage has one
register for each of eight branches (header and line state, setup, queue,
raster, the attribute buffer's west, middle and east parts, and the
feedthrough). The core therefore leaves reset five clocks after ``rst_n``
rises. The fabric registers are reset from the OR of ``hresetn`` and its
two-flop copy, which asserts on an ``hclk`` edge and releases with ``hresetn``.
Every clock gate is an integrated clock gate behind ``lpu_clock_gate``, with
its test enable on ``scan_en``. The gates of the macros and of the data
registers of the attribute buffer and the setup queue keep their reset input
low, because nothing behind them is reset. The other gates, the stage gates
of the setup pipeline among them, are open while their domain's reset is
asserted. ``test_mode`` bypasses the reset synchronizer.

The setup pipeline has no stall: ``valid_q[k]`` marks the primitive in stage
k. Each stage's data registers sit behind a gate enabled by the valid of the
primitive that enters the stage (``valid_q[k-1]``, or ``prim_valid`` for
stage 1), one gate a stage in each sub-unit, about 220 in all over 9,100 of
setup's 9,460 registers. The valid bits, the restart flags, the stipple
unit's pattern phase carried from one segment of a strip to the next, and
the assembly's header, vertex and credit state stay on the free clock or
their own enables. A stage register is read only by the same primitive in
its own or the next stage, so its value in a cycle without a primitive
reaches no output. The saving follows the gaps in the stream: at one
primitive a clock every stage gate is open.

In scan shift every gate is open, so each macro sees every shift edge and
takes its enables, address and data from the chains, as it did on the free
clock. The attribute buffer, the queue and the line-state table therefore
hold unknown contents after a scan test, and software must write the table
again before it relies on it.

Every register except the reset synchronizer's is a scan flop. Sixteen core
chains are stitched by location from west to east, with their inputs on the
west edge and outputs on the east edge, and one fabric chain runs in the west
band.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Path
     - Register stages
     - Latency
   * - Attribute read
     - East ingress (1), the group's own request register (2), the macro
       read (3), the west or east near station (4), the middle station for
       the west half or an east station for the east half (5), east output
       (6). Each group drives zeros outside its answer cycle, so the near
       stations only OR their four groups.
     - 6 cycles, the limit
   * - Feedthrough
     - West edge (1), middle (2), east edge (3), for every bit
     - 3 cycles, limit 4
   * - Attribute write
     - West ingress (1), middle station (2), group buffer (3), then held
       cycles
     - free, ordered per beat

A wire of 250 um on M6 with repeaters takes about 100 to 150 ps at the slow
corner, so one station in the middle of the 510 um strip leaves each segment
well inside the period.

Port budgets
~~~~~~~~~~~~

Each budget is counted from the mean clock arrival at the registers. The time
left for the path inside the block is the period less the budget and the 21 ps
setup uncertainty.

============================ ======= ========== ============================
Path                         Budget  Left (ps)  Consequence
============================ ======= ========== ============================
Header, attribute write in   280     408        First register within 30 um
``frag_ready`` in            280     408        Holds about 390 output flops
Read request, feedthrough in 250     438        First register at the pin
Credits, ready, fragments    320     368        Driven by a register
Read data out                390     298        Register next to the pins
Feedthrough out              250     438        Register next to the pins
AHB-Lite (``hclk``)          560     669        Slave in the west band
============================ ======= ========== ============================

Size
----

The sizing parameter ``LANES`` sets the number of lanes. Trial synthesis of
the whole design at the slow corner gave these counts (the synthesis runs are
recorded in the runs table):

======= ======== ========== =========================
LANES   Cells    Registers  Area with macros (um2)
======= ======== ========== =========================
4       119,172  42,351     32,800
2       97,372   35,493     29,354
======= ======== ========== =========================

A lane is about 10,200 cells, so three lanes would give about 108,000. Two
lanes come nearest the planned 85,000 cells, so the design uses
``LANES = 2``. The setup queue (14,500 cells, most of them the flop tail that
takes descriptors in flight while the macro drains), setup (about 29,000)
and the walker (7,700) make up most of the rest. Every register of the ASAP7
library that the flow can scan has only an inverted output, so most registers
carry an inverter, which is a large share of the count.

Floorplan
---------

Outline
~~~~~~~

The macros take 13,347 um2 (32 x 16.72 x 21.6 um, 33.25 x 46.8 um and
8.36 x 28 um). Synthesis of the frozen RTL at ``LANES = 2`` gives 16,604 um2
of cells before scan and the hold buffers on the macro inputs, 29,951 um2 in
all. The raster stage cuts its slot to the die, so the die, not the core, is
5:1 with the long side east-west.

The die is placed on the cell grid (0.054 um sites, 0.27 um rows). The core
keeps a margin of 2.16 um (40 sites, 8 rows) on every side, which holds the
supply ring and leaves the pins' buffers clear of the edge. At 56% starting
utilization the core needs 29,951 / 0.56 = 53,484 um2. A die of 393 rows and
9,825 sites is exactly 5:1 and gives the core 377 rows of 9,745 sites:

============ ==================== ============ ===========
Outline      Size (um)            Area (um2)   Ratio
============ ==================== ============ ===========
Die          530.550 x 106.110    56,297       5.000
Core         526.230 x 101.790    53,565       5.170
============ ==================== ============ ===========

The core then starts at (13,347 + 16,604) / 53,565 = 55.9%. At exactly 5:1,
die heights of 392 to 394 rows keep the die between 55,900 and 56,600 um2,
and 393 is the middle of them. The macros' signal pins are moved onto the M4 tracks
after the macros are placed, since the core's height is no multiple of the
2.16 um period that the rows and the M4 tracks share.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Region
     - x (um)
     - Contents
   * - West band
     - 0 to 50
     - Input registers, header ingress, write ingress and credits, line state
       with the 64x64 on the south edge
   * - Macro rows
     - 50 to 510
     - 16 macro pairs of the attribute buffer on the north and south edges,
       each pair mirrored to face a pin channel of about 10 um, and the
       64x256 in the north row near x = 250 with its pins facing east
   * - Channel
     - between the rows
     - Setup and stipple from 50 to 250, the walker beside the queue, the
       lanes from 290 to 470, and the middle stations near 255
   * - East band
     - 470 to 510
     - Fragment output, read ingress and output, feedthrough output

A group is a north pair and the south pair below it. Each row holds eight
pairs of 43.4 um (two macros and the pin channel), 347 um in all, and the
64x256 takes 33 um more of the north row, inside the 460 um from x = 50 to
510. The pin channel holds only hold buffers and input multiplexers. Each
group's registers (write buffer, read request and selects) sit in a fenced
region at the channel's mouth, and soft blockages keep other cells out of the
mouths.

Pins
~~~~

The west edge has 845 signal pins and the east edge 737, on M4 (48 nm pitch)
and M6 (64 nm pitch). Beside the 101.8 um of the core, M4 has 2,120 tracks and M6 1,590,
so with every second track used both edges fit with room to spare. Pins are
grouped by interface in the order of the interface specification's port table,
with ``clk`` and ``rst_n`` at the middle of the west edge.

Long buses
~~~~~~~~~~

The buses that cross the whole strip are the feedthrough (257 wires), the
attribute write bus (about 270), the read data bus (257), and the read
requests and credits (about 20), some 800 wires in any cross-section. They run
on M6 across the full height (1,590 tracks) and on M4 in the channel, which is
about 57 um tall (1,190 tracks), before the power grid's via stacks take their
share. M5 and M7 carry the crossings. The bus plan, taken from the routed
database, gives each bus's length, layers, stations, repeaters and the worst
slack of each segment.

Every pipeline station of these buses is held by a fence at a density of
0.5, so that its registers stay within 50 um of each other. The west,
write ingress, east, read request, read output and fragment output stations
stand beside their pins, each fence reaching halfway to the next pin of
another interface on its edge. The descriptor setup and path stations stand
side by side between the pin channels of groups 2 and 3, the middle
stations below the setup queue, and each near read station at the middle
of its four groups. A station's clock gate joins its fence.

Power grid
~~~~~~~~~~

The cell rails are on M1 and M2. Vertical strap pairs on M9 carry the supply,
with stacked vias down to the rails and to the macros' M4 supply stripes, and
an M8 and M9 ring joins the pairs in the core margin. M8 runs along the rails,
so a strap over the rows would cut the other net's stacks to every rail below
it. The supply pins are the M9 straps. Signals use M1 to M7.

Every strap is 0.544 um wide, the widest whose stacks stay within M7.W.2, and
each level of a stack has five cuts at a 0.108 um pitch. The pitch sets each
pad's width across the strap, and no pad may be an integer multiple of its
layer's minimum width (M5.W.3 flags even ones):

===== ========== ============ =============
Layer Min width  Pad (um)     Multiple
===== ========== ============ =============
M3    0.018      0.460        25.6
M5    0.024      0.478        19.9
M7    0.032      0.464        14.5
M9    0.040      0.544        13.6
===== ========== ============ =============

At the kit's usual 0.114 um pitch the M5 pad is 0.480 um, twenty times the
minimum. The kit's M6_M5 via rule allows a single V5 cut, for signal routing,
so the grid leaves that rule out and the V5 level gets five cuts like the
others. A pair stands over every macro, every pin channel and the bands, and
every gap wider than 12 um gets more. The 64x64 gets two pairs, at a quarter
and three quarters of its width, because its M4 stripes are fed from their
crossings with the VDD strap alone.
The static drop must stay within 2% of the supply on each rail, with 1.2 mW for
each 128x64, 2.5 mW for the 64x256 and 1.0 mW for the 64x64, which together
are 41.9 mW of the macros alone.

Throughput
----------

The unit takes one header a clock. A strip segment or a point is one header,
so the unit sets up one primitive a clock, and a list segment needs two
headers, so lists run at one segment every two clocks. The walker fills all
``LANES`` lanes across row and column boundaries, so primitives of up to
``LANES`` fragments leave at one a clock and longer ones at ``LANES``
fragments a clock. With eight beats in a slot the write port limits the unit
to one header every eight clocks (0.125 a clock).

The setup queue's macro has one port. While descriptors wait in it, the
walker's reads own the port and setup is held by withheld credits, so a
backlog of N descriptors drains in about N clocks, after which the bypass
restores one primitive a clock.

Power and area
--------------

On the workload, release 1.1 (layout F8, run S5) drew 255.2 mW at TT, of
which the macros took 177.7 mW: 135.8 mW from their Liberty, nearly all on
the clock pins at every cycle, and the 41.9 mW that the specification
states. The standard cells took 77.5 mW. Registers on the free clock drew
33.4 mW (17,163 of them, about 9,500 in setup and 6,200 in the lanes),
registers behind gates 6.5 mW (18,329), the clock tree 16.0 mW, repeaters
and buffers about 13.6 mW and the rest of the logic about 7.4 mW. Of the
registers' power, 31.2 mW is their clock pins. F8 placed 149,777 cells, of
which 21,462 were hold cells and about 27,800 buffers of the placer and the
repairs, most of them on the read data, write and feedthrough buses. The
record Power and area breakdown gives the tables. The release aims at 191.4 mW in all, 65.9 mW in the standard cells
and 134,800 placed cells.

The levers, in the order of what they should save:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Lever
     - Evidence and expected saving
     - Judged by
   * - A clock gate for each macro, enabled by its access (Memories)
     - A group is accessed in 10.6% of the workload's cycles, the queue and
       the table in fewer. About 89% of the 135.8 mW, some 115 mW.
     - Power check on the final layout
   * - Stage gates on the setup pipeline's data registers (Clocks, resets
       and scan)
     - 9,100 registers at about 1.9 uW on the free clock, a primitive in a
       stage about 25% of the cycles. About 12 mW in the registers and 3 mW
       in the tree below the gates.
     - Power check on the final layout
   * - Hold repair without padding of the ends that meet hold
     - The repairs padded ends that met hold narrowly, for crosstalk that
       sign-off does not count: 8,766 hold cells at the tree stage and about
       8,000 after routing on F8. Several thousand cells.
     - Hold cells at global route and after the routed repair
   * - No buffers kept from the timing-driven placement's own repair
     - About 25,000 buffers and inverter pairs at placement, most on the
       buses, which the later repairs redo where timing needs them. A few
       thousand cells.
     - Cells and slack at global route and after routing
   * - Scan chains ordered by clock leaf after the tree
     - Suspected to cause the scan hold cells. Run L2 found only 782 of the
       35,490 scan links between leaves, so it was dropped.
     - Hold cells at the tree stage (L2)
   * - Larger repeaters only, at placement
     - The bus repeaters are BUFx2 and BUFx3 about every 40 um. Barring the
       small buffers in placement (run L4b) gave fewer cells placed but more
       after the tree and a worse slack, so it was dropped.
     - Cells and slack at global route (L4b)

Release 1.4 mends hold with a margin of 3 ps on the global routes, so that
the routed repair adds fewer hold cells to a finished route (877 against
1,261 on layout F16c, whose route did not close around them).

The attribute buffer's gates are one a macro rather than one a group, so
that each gate stands beside its macro's clock feed. The read data bus's
cross-section and the lanes' stage gating (about 3 mW, with lanes valid in
64 to 79% of cycles) were not taken up in this release.

Release 1.2 (layout F12, run S7) takes the first four levers. It draws
121.8 mW at TT on the workload, 61.0 mW of it in the macros and 60.9 mW in
the standard cells, and places 130,938 cells, which meets the three aims.
Setup slack fell from +24.7 to +10.8 ps and hold slack from +6.3 to
+2.0 ps, since the repairs no longer pad. The static drop on VDD stays at
1.77%, set by a clock leaf buffer on rails fed from one end east of group
7's last macro, as on F8; the grid's stacks there are the next lever for
it. Its first layout, F10 (run S6), missed the bus plan's reach at the read
data bus's east station's valid register (59.5 um against 50 um); a fence
for that station left the layout unroutable (run F9), and two routed stages
after the upsize stage, pull and mend, now move the register to 34.8 um
from the station's median and repair the hold that the move costs. The
records Release 1.2 and The pull and mend stages (layout F12) give the
figures.
