Verification
============

The LPU is verified at its ports against a reference model written from the
interface specification. The testbench (tb/) and the model were written by
engineers other than the RTL's authors, and they read only the
specification. Every check compares what the ports show with the model, so the
RTL's internals can change without touching the bench.

Reference model
---------------

The model takes the stream of headers, the line-state table and the
attribute beats and gives the expected fragment words (the lane valid mask
and the 96-bit record of each valid lane), the read data of every request,
the credits, the feedthrough words and the AHB-Lite responses. It uses wide
integer arithmetic written plainly, with no pipeline, so that a mismatch
points at the RTL or at the specification's formula.

Testbench runs
--------------

The bench runs in Verilator, as the sign-off command runs it, and in the
four-state simulator. Each run has a watchdog and ends with ``BENCH PASS``
only if every check passed. The first ten runs take about 7.4 s of
simulation, and test=readback_reset about 1.2 s more. test=readback_reset_pair
took 3.3 s on a busy machine, where test=readback_reset took 1.7 s. The
tests of the attribute write path and STATUS idle take under 0.5 s each.

The sign-off command takes twelve runs at most, so its list in design.json
runs test=attr_rate, test=attr_read_hold and test=attr_read_buffered as one
run, test=attr_write, one after the other with the bench drained between
them, and leaves out the second seeds of test=shapes, test=ready and
test=attr_write, which ``make bench`` runs as well. test=attr_write gives
the figures of the three tests run alone, but for the worst wait in the
alternating part of test=attr_read_hold (31 rather than 28 cycles).

======================== ===========================================================
Run                      Contents
======================== ===========================================================
test=workload            The sustained workload and its figures, the rate after a
                         long line, list segments, two- to seven-beat slots, small
                         sprites and short wide lines
test=shapes (two)        Strips, lists, points, wide, antialiased and stippled
                         lines, sprites, clipping at every edge, null primitives
test=ready (two)         ``frag_ready`` at random every cycle, loss and duplication
test=attr                Read and write on one beat, each group starved by reads,
                         full write buffers, STATUS with reads alone in flight
test=ahb                 Table writes and readback, subword writes, ID, STATUS
                         while the lanes walk, every ERROR case
test=core_reset          A core reset in mid-traffic with ``frag_ready`` low, and
                         the first transfer on every core port at the release edge
test=fabric_reset        A fabric reset in mid-traffic, in mid-readback and in a
                         table write's data phase, and a transfer in the first cycle
test=feedthrough         Random words, latency 3 for every bit, data held
test=readback_reset      Table readbacks with core resets of 8 to 12 ``clk`` cycles
                         before the request crosses, while the slave waits, near
                         the answer and between readbacks, STATUS polled through
                         half of them, at ``hclk`` 1.25, 7, 20 and 100 ns and one
                         period from the seed (2 to 60 ns), three phases to ``clk``
                         each; a watchdog of 32 ``hclk`` and 64 ``clk`` cycles on
                         every transfer
test=readback_reset_pair Pairs of core resets of 8 to 12 ``clk`` cycles, the second
                         starting from the first edge of ``clk`` after the first's
                         release to after STATUS bit 1 has fallen, at ``hclk`` 1.25,
                         6.5, 20 and 100 ns with three to six phases each; STATUS
                         polled every cycle through each pair, and table readbacks
                         back to back through every third gap; the short case at
                         6.5 ns. Fails at 1.25 ns (see below)
test=attr_rate (two)     Points of one fragment and one beat with the slots taken
                         eight apart (0, 8, ..., 120, 1, 9, ...) and reused in the
                         order of their credits, taken at random, and in ring order
                         with a random beat, then eight-beat slots with a third of
                         the beats taken from the next two slots; every slot is
                         released with its only read. Fails below 0.97 points or
                         0.121 headers a clock. Then every write and read in group
                         0, first on beat 0 of its 16 slots (0, 8, ..., 120), then
                         on the group 0 beat of every slot
test=attr_read_hold      Slot 3 beat 1 (group 2) read in every cycle for 2,000
                         cycles while eight beats of group 2 and their headers are
                         offered, each beat to be taken within 16 cycles and every
                         point sent meanwhile, then reads that alternate between
                         slot 3 and the slots just written, every read's data
                         checked
test=attr_read_buffered  Slots 10 and 27 read in turn in every cycle (group 5) while
                         beats of slots 40 (X) and 61 (A) wait in the group's buffer
                         and three more wait behind them, then slot 61's beat read
                         in every cycle for 1,600 cycles once its fragment is out,
                         while 24 points of group 5 are offered, each beat to be
                         taken within 16 cycles, then two buffered beats read in
                         turn in each group
test=status_idle         STATUS read in every ``hclk`` cycle at 1.25 ns while a point
                         of two words hands over to a read of its slot, the read
                         taken with the last word, a cycle before or a cycle after
                         it, at six ``hclk`` phases each
======================== ===========================================================

Every run judges each STATUS read against the work that the bench knows the core
holds: a header, primitive or fragment word, a beat for the cycle after it is
taken, and a read for five of its six cycles. A STATUS read that shows idle fails
the run when the core held work through the whole lag before its address phase. The
lag allowed is three ``hclk`` cycles plus two ``clk`` cycles (5.17 ns at 1.25 ns).
The two ``clk`` cycles cover the units' idle registers and the idle register ahead
of the crossing, and the three ``hclk`` cycles cover the synchronizer. At 1.25 ns
the RTL was seen to show idle up to about 3.85 ns after work arrives.

test=attr_read_hold bounds the wait of a beat at 16 cycles only while slot 3
alone is read. In the alternating part it checks the data of every read and
prints the longest wait of a beat (attr_hold_alternate_write_wait_worst)
without judging it, because the interface specification lets reads of one
group at changing slots in every cycle stop that group's writes.

The last two parts of test=attr_rate put every write and every releasing read
in group 0, where the two share the group's one access a clock. With the group
0 beat of every slot the run fails only below 0.45 points a clock, a floor that
catches a stall, because the specification's 0.97 needs the slots spread over
the groups. With only the 16 slots whose beat 0 lies in group 0, the round trip
of a slot from its beat to its credit (about 60 cycles) bounds the rate, as it
does for 16 slots spread over the groups, so that part only prints its rate.

test=attr_read_buffered reads a beat over and over that waited in its group's
buffer. A's header passes once A has left the middle station, so A's fragment
comes out while X and A still wait behind the reads of slots 10 and 27. The run
fails when a point behind A is sent before the reads of A begin, when a beat
offered after that waits 16 cycles, when a point is still missing after the
1,600 cycles, or when a read of A returns other data. A look inside group 5
with seed 1 showed the first two reads of A answered from the buffer while X
and A were written, the next from the macros, and the rest from their held
output.
In every group g the run then reads slots 40 + g (X) and 61 + g (A) in turn in
every cycle while their beats wait in the buffer and their points are out, and
fails unless the group takes two more beats within 16 cycles of the first
read, a check that was seen to fail once in each group on a copy of the RTL
whose buffered reads take the macros.

The attribute runs print these figures on the RTL with the two-entry group
buffer:

============================================= ================ ==============
Figure                                        Measured         Judged
============================================= ================ ==============
attr_rate_one_group_16_slots_prims_per_clock  0.2679 (seeds 1  Printed
                                              and 2)
attr_rate_one_group_prims_per_clock           0.5172 (seeds 1  At least 0.45
                                              and 2)
attr_hold_write_wait_worst                    1 cycle          At most 16
attr_hold_alternate_write_wait_worst          28 cycles        Printed
attr_buffered_write_wait_worst                5 cycles         At most 16
============================================= ================ ==============

test=readback_reset checks that a readback pending across a short core reset
ends with ERROR, and that STATUS bit 1 reads high in at least two polls after
every core reset. It passes with seeds 1 to 16. On the RTL before the core
reset flag (next section) it failed, and the sign-off command's bench check
failed with it, first on this line::

  ERROR cycle 9802 (6959187): hclk 20.000 ns, phase 0.217 ns, round 2 (reset near the answer, STATUS polled): watchdog: read of 8d0 still held after 700.0 ns (bound 32 hclk + 64 clk cycles, 685.4 ns), hreadyout 0; reset of 9 clk cycles, rst_n fell 23.82 ns after the readback was taken

Readback across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table read crosses to ``clk`` as a request and comes back as an
acknowledge. The core side serves a request on its rising edge and never
serves one that was high across its reset. The slave drops a pending request
and answers ERROR when it sees the core reset through STATUS bit 1.

A core reset can be as short as 8 ``clk`` cycles. The status synchronizer
used to sample the reset branch (``u_core_reset_tree.branch_stage``) straight
into ``hclk``, so with ``hclk`` slower than about 7 ns it could miss a reset.
A readback pending across a missed reset then hung with ``ahb_hreadyout``
low.

The line state now holds each core reset in a flag (``reset_flag``). The flag
is set while the reset branch is high and cleared only when bit 1 has come
back through a two-stage synchronizer on ``clk`` (``u_reset_echo_sync``). The
status synchronizer samples the flag in place of the reset branch. This is
enough at any clock ratio:

* The flag cannot clear before the core has left reset, and it clears only
  on an echo of bit 1 high. Once the flag is set, bit 1 can rise only by
  sampling it. An echo left from the previous reset can therefore clear a new
  flag only if bit 1 stayed high from before the new reset began. Either way
  bit 1 is high at some time after the new reset starts. It can then dip and
  come back for a single ``hclk`` cycle, as the interface specification now
  says (section Core reset), but it is high whenever a readback could be
  pending across the reset.
* A readback pending when bit 1 rises ends with ERROR, and its request falls
  one ``hclk`` cycle later. No table read is taken while bit 1 is high, so no
  readback can be pending across a reset without bit 1 rising.
* The next request rises only after bit 1 has fallen, which is after the flag
  has cleared at E6 or later. The core side therefore sees the request low
  after its reset and serves the next one as usual.

test=readback_reset, seed 1, over its 15 blocks of ``hclk`` period and phase:

================================ ================= =================
Result                           Previous RTL      With the flag
================================ ================= =================
Blocks passed                    3 (1.25 ns)       15
Readbacks hung                   9 (20 ns and up)  0
Resets missed by STATUS polls    6                 0
Errors                           16                0
================================ ================= =================

With the flag, seed 1 gave 120 core resets, 255 table reads with OKAY and 75
with ERROR, and 402 STATUS polls of which 103 read bit 1 high.

Back-to-back core resets
~~~~~~~~~~~~~~~~~~~~~~~~

A core reset that starts while STATUS bit 1 is still high from the one before
can have its flag cleared by the earlier reset's echo. The interface
specification, section Core reset, says what bit 1 then shows, and
test=readback_reset_pair checks that wording at the ports.

A STATUS poll shows bit 1 as it stood through the ``hclk`` cycle that ends at
the edge taking the poll. Polls in every cycle therefore give bit 1 edge by
edge, and the test reads its bounds from the ``clk`` edges that the bench
drives: ``rst_n`` falling, the fourth rising edge after it, E1 and E5. The rise
bound of a reset and its low bound, by which bit 1 is low again, are those of
the specification, counted from these edges. A table read that ends OKAY saw
bit 1 low from the cycle before it was taken to its last cycle, and one that
ends with ERROR saw bit 1 high in the cycle before its two-cycle response.

================================== ===========================================
Check                              Judged on
================================== ===========================================
Bit 1 high at some time from       Every reset
``rst_n`` falling to its rise
bound
Bit 1 risen by its rise bound      Every reset that finds bit 1 low at its
                                   fourth ``clk`` edge
High for at least two cycles and   A reset that starts with bit 1 low
until E5
One high run through the second    A second reset that starts with bit 1 high
reset's start, then nothing, or a
fall of one to three cycles (four
at up to 1.85 ``clk`` cycles an
``hclk`` period) and one more high
run
Low before the first reset, and    Every STATUS poll, and every table read
low from each reset's low bound    that ends with ERROR
until the next starts
OKAY with the word written, or     Every table read, with the bench's
ERROR, within the watchdog         watchdog of 32 ``hclk`` and 64 ``clk``
                                   cycles
ERROR when pending from ``rst_n``  Every table read
falling to two cycles past the
rise bound
================================== ===========================================

The second reset's ``rst_n`` falls 0.3 ``clk`` cycles after a rising edge of
``clk``, swept from the first edge after the first reset's E1 to 6 ``clk``
plus 3 ``hclk`` cycles later. At 1.25 and 6.5 ns the sweep takes every edge.
At 1.25 ns each gap also runs with each length of the first reset, because a
pair takes only about 35 ns there. At 20 and 100 ns the sweep takes steps of
several ``clk`` cycles, so six more pairs a block place the second ``rst_n``
up to 5 ``clk`` cycles before or 1 after one of the first three ``hclk``
edges after E1, where bit 1 changes.

The short case runs at 6.5 ns with a first reset of 24 ``clk`` cycles and a
second of 8 whose ``rst_n`` falls between the fifth and sixth ``clk`` edges
after the first's E6. The first reset moves over one ``hclk`` cycle in ten
steps of one ``clk`` cycle, and the phase is set again before each pair because
the clocks drift apart. Bit 1 falls for one cycle in every pair. It is then
high again for only one cycle in one of the ten pairs with seed 1, and in one
or two with each of seeds 1 to 24. In the other pairs it is high again for two
cycles.

test=readback_reset_pair, seed 1:

========= ====== ============ ========== ======================================
hclk      Phases Polled pairs Readback   Result
                              pairs
========= ====== ============ ========== ======================================
1.25 ns   6      390          26         Passes (failed in 2 pairs against
                                         the first wording)
6.5 ns    4      140, and 10  47         Passes
                 in the short
                 case
20 ns     3      111          31         Passes
100 ns    3      36           6          Passes
========= ====== ============ ========== ======================================

The run's first version judged the specification's first wording, in which
bit 1 falls for one to three cycles, and failed at 1.25 ns, and only there.
The first line of seed 1 was::

  ERROR cycle 2548 (1808536): hclk 1.250 ns, phase 0.106 ns, STATUS polled, gap 7 (first reset 11, second 9 clk cycles, second rst_n fell 5.54 ns after the first rose): STATUS bit 1 fell for 4 and was high again for 6 hclk cycles after the second reset started with it high, expected a fall of 1 to 3 cycles and one more high run at most
      hclk 1.250 ns, phase 0.106 ns, STATUS polled, gap 7 (first reset 11, second 9 clk cycles, second rst_n fell 5.54 ns after the first rose): STATUS bit 1 by hclk cycle 000^0000111111^10000111111000000

The trace gives bit 1 in each ``hclk`` cycle, with ``^`` before the cycle in
which each ``rst_n`` falls. The first reset's flag clears at its E6, and the
second reset sets it again at its fourth ``clk`` edge, 3.7 ``clk`` cycles
(2.6 ns) after its ``rst_n`` falls. If that ``rst_n`` falls in the last
0.13 ns before bit 1 falls, the status synchronizer samples the cleared flag
at four edges of ``hclk``. This needs an ``hclk`` period of at most 1.85
``clk`` cycles (1.31 ns), and at longer periods the fall is at most three
cycles. Seeds 1 to 24 all failed in this way only. The specification
(section Core reset) now allows a fall of four cycles at such periods, and
the run judges that bound: seeds 1, 2 and 5 pass.

The checks were seen to fail on two bad RTL variants, built outside the
repository on seed 1:

=============================== ===============================================
Variant                         First failures
=============================== ===============================================
Line state before the core      At 6.5 ns, bit 1 high for one ``hclk`` cycle
reset flag (status synchronizer after a reset that started with it low, and
on the reset branch)            falling 0.75 ns before E5
Slave that never aborts a       At 1.25 ns, a table read OKAY while bit 1 must
pending table read              be high. At 20 ns, a table read OKAY pending
                                across a core reset. Watchdog hangs at every
                                period
=============================== ===============================================

The workload prints the figures that the specification's limits read:

=============================== ======= ========
Figure                          Limit   Measured
=============================== ======= ========
prims_per_clock                 0.97    0.9921
frags_per_lane_clock            0.97    1.0000
full_slot_prims_per_clock       0.121   0.1249
attr_read_latency (cycles)      6       6
ft_latency (cycles)             4       3
=============================== ======= ========

The figures come from the sign-off command's bench check on the RTL at two
lanes.

Coverage and mutants
--------------------

The sign-off command's function checks pass on the RTL with the core reset
flag (run R6):

============================ ==================================================
Check                        Result
============================ ==================================================
Line coverage                100% (1,307 of 1,307)
Branch coverage              97.6% (482 of 494)
Mutants over all modules     29 of 30 caught (96.7%), one more proved
                             equivalent and one set aside
Mutants in control logic     20 of 20 caught
============================ ==================================================

Of the mutants drawn, every one that changes a port is caught except those
listed here, and each was answered with a test where a test at the ports can
see it.

=========================================== ==================================
Surviving mutant                            Why no test at the ports sees it
=========================================== ==================================
Reset value of the readback's request       With a slow ``hclk`` the request
state (``lpu_readback``)                    can still be high when a short core
                                            reset ends, and the mutant serves
                                            it, in most rounds of
                                            test=readback_reset from 7 ns up.
                                            The flag rises at least 12 ``clk``
                                            cycles before the stale acknowledge
                                            and crosses to ``hclk`` the same
                                            way, so the slave sees bit 1 first
                                            and answers ERROR. It issues no new
                                            request until that acknowledge has
                                            fallen. Every run and seeds 1 to 16
                                            of test=readback_reset print the
                                            same log as the RTL's
Table write clock inverted                  The write registers change on the
(``lpu_regfile_64x64``)                     rising edge, so the write lands half
                                            a cycle early with the same data;
                                            a readback comes cycles later, and
                                            a setup read in that half cycle may
                                            see old or new data by the
                                            specification's rule
=========================================== ==================================

In run S13 a mutant with ``|match`` stuck at 0 in group 0's ``macro_read``
survived, so that a read with a buffered copy took the macros, because no
run read buffered beats in group 0. test=attr_write now reads two buffered
beats in turn in every group and caught it in runs S14 and R6.

A second draw of mutants (another seed) found one more gap, ``attr_idle``
stuck high in the status idle, which the attr run now catches. Its other
survivors change no port: an extra descriptor credit at reset that the
queue's head register absorbs, a tail entry loaded half a cycle early,
registers that are rewritten before they are read, and an ERROR hold that
only a protocol violation could show.

Own scripts
-----------

Beside the sign-off command, the project's own scripts check what it does not:
the scan shift simulation through all 17 chains of the layout netlist, the
four-state run in which no control output is unknown after reset, the flow
check, the floorplan and scan check, and the bus plan. Each was seen to fail
on a bad input (a cut chain, swapped scan inputs, a lost reset, a pin moved
to the north edge, a missing layout).

Known limits
------------

* Layouts F12 and F13 have no core reset flag, so the sign-off checks equiv,
  rtl, gatesim and crossings can pass only on a layout that carries it.
  Release 1.3.1's layouts F14 and F15 carry it in spare cells. On F15 the
  rtl, equiv and crossings checks pass (run S11); gate-level simulation ran
  on F14 in run S10 and not yet on F15 (runs, record The metal fix (release
  1.3.1)). Today's RTL through the
  whole flow (``make final``, as CI runs it) gives a layout with the flag in
  synthesized cells, which CI's equivalence step proves against the RTL.
* The macros' models are the project's own, with the LEF's pin names, and
  their timing is typical only, so every figure through them is an estimate.
* The raster unit's lint (``make -C tb/unit -f raster.mk lint``) stops on a
  width warning at the setup queue's tail read (``tail_bank`` indexed by a
  6-bit pointer into 32 entries) in the released RTL as well. The index never
  exceeds 31. The check is not run in CI and stays a miss.
* The bench checks that a macro holds its read data between accesses, but
  the production macros' behaviour under a stopped clock and during a write
  is not confirmed. With a 128x64 model that also sets its read output on a
  write, test=attr_read_hold was seen to fail once, on seed 1, with wrong data
  in the held reads of slot 3 from its first part on (``ERROR cycle 215
  (152295): attr_rdata 0b8f1e5b..., expected 20b0bf5d...``).
