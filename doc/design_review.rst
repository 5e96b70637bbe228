Design review
=============

The plan was checked against the requirements before design work, again
later from the plan alone, and the layout was read once it was routed at full
size. Each finding below is a failing case worked through, with the fix now
in the specification or the flow and the bench run or layout run that covers
it. Bench runs are named by their plusargs (``test=workload`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An unpaired vertex (a one-vertex strip, the odd vertex of a list)
       forms no primitive, so its slot is never retired and after 128 of them
       the upstream has no slot left.
     - high
     - Setup turns every unpaired vertex into a null primitive that retires
       its slot (Primitive assembly).
     - ``test=shapes``; slot protocol model
   * - A read overtakes its own slot's write when reads keep a group busy and
       the write waits for credit in the west ingress.
     - high
     - The upstream offers a header only after its slot's beats are accepted,
       setup holds a header while a beat of its slot is in the ingress or on
       the write bus, and the group buffer forwards to reads.
     - ``test=attr``; group buffer model
   * - With group (s + b) mod 8, sequential three-beat slots meet one group
       three times in five clocks and two credits give 86% of the write port.
     - medium
     - Group (3s + b) mod 8, which visits a group at most twice in five clocks
       for sequential slots of one to eight beats.
     - ``test=workload`` (two- and three-beat slots, full slots)
   * - A synchronous reset misses registers behind a closed clock gate, so
       fragments held at a stalled output leave after the reset with stale
       retire bits.
     - high
     - Every clock gate is open while its domain's reset is asserted
       (``lpu_clock_gate`` ORs the reset into the enable).
     - ``test=core_reset`` (reset with ``frag_ready`` low)
   * - The first transfer after a reset is lost: a synchronized ``hresetn``
       keeps the slave in reset two more clocks, and ``attr_rreq`` and
       ``ft_in`` have no ready.
     - high
     - The fabric reset releases with ``hresetn`` itself, and the core's
       release time is stated (Clocks and resets).
     - ``test=fabric_reset``, ``test=core_reset``
   * - The single-port setup queue locks at half rate after a long line
       fills it.
     - high
     - Walker reads own the port, credits are withheld while the macro
       drains, a flop tail takes descriptors in flight, and an empty queue is
       bypassed.
     - ``test=workload`` (long line, then 2,000 short primitives)
   * - A registered ``frag_ready`` as the output enable drops one fragment
       and repeats another at every stall.
     - high
     - The pin holds the output bank directly, a two-entry skid sits behind
       it, and only the registered copy stalls the lanes.
     - ``test=ready``
   * - One header a clock cannot give one list segment a clock.
     - medium
     - Rates are stated per header: one list segment every two clocks.
     - ``test=workload``
   * - Stepping one row a clock leaves lanes idle on short wide lines and
       small sprites.
     - medium
     - The walker fills all lanes across row and column boundaries.
     - ``test=workload`` (``frags_per_lane_clock``, small sprites)
   * - The group logic did not fit the pin channels, and the macro rows did
       not fit the stated x range.
     - high
     - Only hold buffers and multiplexers in the pin channels, the group's
       registers fenced at the channel mouth, and the outline enlarged.
     - Placed floorplan: legal placement and the floorplan check
   * - The cross-section at the east end exceeded the usable tracks with the
       queue in the east band.
     - medium
     - Queue and walker moved to the middle, so about 800 wires cross the
       strip.
     - Global route congestion and the bus plan
   * - The cell-area estimate left out the fixed registers and the hold
       buffers on the macro inputs.
     - medium
     - Outline sized from trial synthesis with the hold buffers counted.
     - Trial synthesis area and placed utilization

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A stippled-off last fragment could take its retire bits with it if a
       lane cleared valid for stipple.
     - high
     - Every walked fragment is sent, stippled-off or uncovered ones with
       coverage 0 and their last and retire bits (Fragment stream).
     - ``test=shapes``
   * - Setup could not tell where a line list ends, so an odd vertex paired
       with the next list.
     - high
     - First and last are defined for lists too: first restarts the pairing
       and an unpaired vertex with last set is retired at once.
     - ``test=shapes``
   * - Fragments outside the 13-bit range wrapped to the far side of the
       screen.
     - high
     - Setup clips columns, lanes clip rows, and a clipped last fragment is
       sent as a null record.
     - ``test=shapes`` (sprites and wide lines at every edge)
   * - An asynchronous ``hresetn`` assertion inside a write's setup window
       could write the table entry of a corrupted address.
     - high
     - The fabric reset is the OR of ``hresetn`` and its two-flop copy, so
       it asserts on a clock edge, provided ``hresetn`` stays high for at
       least two ``hclk`` cycles after each release (interface
       specification, Fabric reset), and releases at once.
     - ``test=fabric_reset``
   * - The stipple phase carried over between independent list segments.
     - medium
     - The phase restarts at every segment except a connected strip segment
       of the same version.
     - ``test=shapes``

Layout review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The die was sized from the core at 5:1 and came out 4.92:1, while the
       raster stage cuts its slot to the die.
     - high
     - The die is fixed at 9,825 sites by 393 rows (530.55 by 106.11 um),
       exactly 5:1, with the core 2.16 um inside it (Design plan, Outline).
     - Sign-off goals, not finished on run S3; the floorplan check on F6
   * - The strap via stacks left 0.480 um pads on M5, twenty times its
       minimum width (rule M5.W.3), and a single V5 cut in every stack.
     - high
     - Cuts at a 0.108 um pitch, with the kit's single-cut M6_M5 rule left
       out of the grid (Design plan, Power grid).
     - Sign-off DRC of run G2
   * - The line-state table's M4 stripes were fed from one strap pair, and
       it read the worst static drop of the die (VDD 2.04%).
     - medium
     - Two strap pairs over the table, and five V5 cuts in every stack.
     - Sign-off IR of runs G1 and G2
   * - The project's skew script traced port registers six cells deep and
       missed the reset-tree register whose mask gates an output valid, which
       the clocks check failed at 42.2 ps.
     - medium
     - The script and the routed repair search each port's whole cone.
     - Clocks check on runs G1 (27.1 ps), S4 (31.4 ps) and S5 (12.7 ps); the
       skew script reads 35.8 ps on F7 (failed) and 13.9 ps on F8 (passes)
   * - A near read station spread over the channel, and each group's read
       select, which gates its 256 bits there, became a chain of up to 45
       repair buffers (-76 ps).
     - high
     - Each near station is fenced at the middle of its four groups.
     - Runs G2 and H3
   * - The routed repair timed its changes on the wires from before them, so
       a detour that the router took afterwards went unseen (228 ps slew).
     - medium
     - Two detour stages (once called the touch-ups) repair again on the
       open extractor's reading of the layout before them, and an upsize
       stage (once the polish) then sizes up the drivers of the pins still
       over the limit, which adds no net for the router to take round
       congestion.
     - Run S3 (three slew pins after the touch-ups); run K1 (electrical 13
       of 13 after the polish)
   * - An unfenced station's register can be drawn past the bus plan's reach
       by its load (the read data bus's east valid bit, 59.5 um from its
       median), a fence for the station moved the whole placement and left
       the layout unroutable, and a move on the routed layout timed on the
       parasitics from before it hid a hold miss (-6.1 ps at the fast corner).
     - medium
     - A pull stage moves a station register that lies more than 45 um from
       its median to 35 um from it, and a mend stage repairs the pulled
       layout on its own extraction.
     - Runs F9 and F11 (the fault); run S7 (bus plan and flow check pass,
       SIGNOFF PASS)
   * - The bus plan counted cells that are not a station's registers, such as
       the write credit counters in the write ingress (192 um span).
     - low
     - A station holds only the registers that its bus feeds and that feed
       its next station, and the plan names each station's span and its
       farthest members.
     - Bus plan of run G2
   * - Single registers stray far from their station: the feedthrough's west
       valid bit about 210 um, the descriptor path's and the descriptor
       setup's registers over 140 um, several valid bits of the read stations.
     - medium
     - The bus plan fails a member more than 50 um from its station's
       median, and the flow fences every station at its pins or its place
       (Design plan, Long buses).
     - Bus plan of runs G2 and F7 (fails) and F8 (passes, every station
       member within its reach)
   * - The feedthrough carries about 17 repeaters a bit and the read data bus
       about 50, and hold buffers were suspected.
     - low
     - The plan counts repeaters by the repair that made them. Hold buffers
       are 14% on the feedthrough, all on its input hop, where the west
       station's clock arrives 43 ps after the inputs' reference, and most
       of the rest are slew repeaters and inverter pairs.
     - Bus plan of run G2
   * - The read data bus crosses x = 400 um with about 1,850 nets and
       x = 150 um with about 1,580, because the four groups of each half send
       their beats to the near station separately, which is the main limit on
       the channel's routing room.
     - medium
     - Recorded, with the RTL frozen. The near stations are fenced at the
       middle of their groups, which keeps each group's run to its station
       short.
     - Bus plan of run G2

Review of the clock gating for release 1.2
------------------------------------------

The change that gates each macro's clock and the setup pipeline's data
registers was reviewed from the specification and the change alone, with
cases worked through it and the benches run on it.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The setup unit bench's file list named neither the gate wrapper nor
       the gate's cell model, so its lint and build stopped on a missing
       module.
     - high
     - The bench's own list now names both files, and ``make unit-setup``
       calls the bench with that list, so the two calls agree.
     - ``make -f tb/unit/setup.mk setup-all`` and ``make unit-setup`` (lint
       clean, seeds 1 to 3 pass, both mutations caught)
   * - The line-state table's read gate is enabled through ``hdr_take``, a
       deep cone (credit compare, slot select of pending writes), and the
       gate's clock comes earlier than the macro's.
     - medium
     - Timed as the gate's clock gating check in every layout run.
     - Clock gating checks in the slack check of the final layout
   * - Each macro's gate drives one clock pin, which moves the macro's edge
       and may leave a net without a tree.
     - medium
     - The tree stage hangs each gate two levels above the nearest leaf,
       with a strong buffer after it, so the macro's edge stays about one
       buffer ahead of the registers' (Design plan, Clocks, resets and scan).
     - Clocks and slack checks of the final layout
   * - Thirty stage gates drive two or four registers (the stipple unit's
       flag delay and the sign delay), and may cost more than they save.
     - low
     - Kept. Each gate's clock pin and its four registers are a few uW either
       way, under the precision of the power estimate.
     - Power check of the final layout (by instance)
   * - Adjacent stages of the delay lines now sit behind different gates,
       so their shift and data paths may need hold cells.
     - medium
     - Hold repair in the flow. The count of hold cells is compared with F8.
     - Hold cells of runs L4 to L7 against F8
   * - The setup gates take ``rst`` into their enables, so the reset tree's
       setup branch ends at about 220 gate enables with early clocks.
     - low
     - Kept, so that reset flushes the pipeline as before.
     - Clock gating checks in the slack check of the final layout
   * - The queue relies on the macro holding its read data while it is
       written and while its clock is stopped.
     - medium
     - Stated in the plan (Memories). The bench fails with a model that
       updates the read data on a write.
     - Bench with a changed macro model (review run); the production
       macro's behaviour is not confirmed
   * - Scan shift clocks every macro with its enables from the chains, so
       the memories hold unknown contents after a scan test, as before the
       change.
     - low
     - Stated in the plan (Clocks, resets and scan).
     - Scan shift run on the final layout
   * - At one primitive a clock every stage gate is open and saves nothing.
     - low
     - The saving is claimed only for the workload's activity.
     - Power check of the final layout on the workload
   * - The plan said that the macros' clock pins hang on the register tree
       and that every gate is open in reset, and did not place the macro
       gates.
     - low
     - The plan's memories and clock sections now describe the gates.
     - Design plan, Memories and Clocks, resets and scan

Review of the attribute write path for release 1.4
--------------------------------------------------

The write path was reviewed twice from the requirements, the plan's Memories
section and the interface specification (Attribute buffer, Ordering and
conflicts, Throughput), each time with a cycle model of the stated rules:
first a version with four-entry groups and the credits counted at the west
ingress, then the version built, with the credits counted at the write bus
middle station and two-entry groups. The second review checked and found to
hold the beat mapping, the two-clock credit loops at the station and at the
ingress (no count above two, one beat a clock to one group while no read
takes its macros), the copy from the buffer and the held read, the read
latency of 6, the order of a write and a read of one beat, the resets of the
west and middle parts, idle, and the rates of 0.97 points and 0.121 headers a
clock.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Four entries a group, 4,200 more registers and their multiplexers,
       crowded the channel at the macro pairs: global routing failed with
       27% of the die over the detailed router's capacity (runs F16a,
       F16b).
     - high
     - The credits are counted at the middle station, which a group's write
       reaches in one clock, so two entries a group again give one beat a
       clock to one group. Synthesis gives 100,651 cells.
     - Runs F16a, F16b and F16
   * - Where the upstream writes one beat a slot, always in one group, and
       the downstream releases each slot by reading that beat, the writes
       and the release reads share the group's one access a clock, which
       halves the rate.
     - medium
     - None in the design, because the macros have one port and any mapping
       puts one beat of 16 slots in one group. The interface specification
       (Writes, Throughput) and the plan (Memories) state it.
     - ``test=attr_rate``, its one-group part (0.517 points a clock)
   * - A read whose beat had a newer copy in the buffer took the macros, so
       a sprite reading such a beat every clock kept its group from writing
       for as long as it read.
     - medium
     - A read with a buffered copy takes it from the entry and leaves the
       macros to the buffer.
     - ``test=attr_read_buffered``, with reads of two buffered beats in
       turn in every group
   * - The plan read as if an entry written into the macros could still
       answer a read later, when the station may already have refilled it,
       so a read would return another slot's beat.
     - high
     - The plan and the interface specification now say that a read takes a
       copy only from an entry not yet written, whose data stays until the
       end of the next clock even if it is written in the read's cycle. The
       logic matches only entries not yet written.
     - The group's overflow assertion (no beat fills a valid entry);
       ``test=attr_read_buffered``, ``test=attr_read_hold``
   * - The return of the station's entry credits to the ingress had no
       stated timing, and a registered return would need a third entry to
       keep one beat a clock.
     - low
     - The plan states that the station returns an entry's credit in the
       cycle its beat leaves and the ingress adds it at the next edge.
     - ``test=attr_rate`` (one group at one beat a clock)
   * - The interface specification did not say that a write of the held
       slot into the macros ends the hold, nor which of two buffered copies
       answers a read.
     - low
     - Both are stated (Writes, Ordering and conflicts).
     - ``test=attr_read_hold``
   * - The held read relies on the macros keeping their output through a
       write, which the plan's caveat named only for the setup queue.
     - low
     - The caveat in the plan (Memories) names the held read.
     - ``test=attr_read_hold`` fails with a macro model that updates its
       output on a write (seen once)

Review of the core reset flag for release 1.3.1
-----------------------------------------------

The change that holds a core reset in a flag until the fabric side has seen
it was reviewed from the interface specification and the change alone, with
a cycle model of the flag's loop over ``hclk`` periods of 1.25 to 100 ns,
phases, reset lengths and gaps. No hang and no wrong read data were found.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A core reset that starts while bit 1 is still high from the one before
       can have its flag cleared by the earlier reset's echo, so bit 1 shows
       it for a single ``hclk`` cycle (for example at ``hclk`` 6.5 ns, a reset
       of 8 cycles starting between the fifth and sixth ``clk`` edge after the
       earlier one's E6). The specification said at least two cycles.
     - medium
     - The interface specification (Core reset) now says what bit 1 shows for
       back-to-back resets. The logic is kept: a table read in the gap still
       ends with ERROR. Holding the flag until the echo of a later sample
       needs an epoch register on ``hclk`` too, and every spare flop hangs
       on the ``clk`` tree, so the metal fix can't carry it.
     - test=readback_reset_pair
   * - Bit 1 can fall for one to three ``hclk`` cycles during a core reset that
       starts while it is still high from the one before, also at 1.25 ns,
       where the specification said it stays high throughout.
     - low
     - The interface specification (Core reset) now gives the dip. The test
       found four cycles where the ``hclk`` period is at most 1.85 ``clk``
       cycles, and the specification allows four there.
     - test=readback_reset_pair
   * - The specification gave the fourth ``clk`` edge after bit 1 rose as the
       flag's clearing edge, where the logic clears it at the third, or the
       fourth when the first sample is missed.
     - note
     - Reworded to the third or fourth edge.
     - Interface specification, Core reset
   * - The new crossing (bit 1 into ``clk``) and the moved one (the flag into
       ``hclk``) need their constraints and scheme, and scan must not break
       them.
     - note
     - Both are in the sign-off configuration's crossing list as
       synchronisers, and the paths between the clocks keep their bound of
       one core period.
     - Crossings and slack checks of the release 1.3.1 sign-off run, scan
       shift run on its layout
