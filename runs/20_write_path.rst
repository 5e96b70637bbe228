The attribute write path (release 1.4)
======================================

Three faults at the ports of release 1.3.1's RTL were mended in one change of
the RTL and laid out in one new full run. The bench runs that show each
fault fail on release 1.3.1's RTL and pass on the change:

=================== ======================================= ================= =================
Run                 Figure                                  Release 1.3.1     Release 1.4
=================== ======================================= ================= =================
attr_rate           points a clock, slots eight apart       0.4329            1.0000
attr_rate           points a clock, random slots, beat 0    0.9020            0.9967
attr_rate           points a clock, ring order, random beat 0.8982            0.9960
attr_rate           headers a clock, eight beats ahead      0.1212            0.1253
attr_read_hold      worst wait of a beat, one slot read     1,997 cycles      1 cycle
attr_read_hold      points sent while the reads last        2 of 8            8 of 8
status_idle         STATUS reads showing idle while busy    4 of 1,044        0 of 1,061
=================== ======================================= ================= =================

Causes and the design
---------------------

The write ingress sent its beats in order against two credits a group, and
a credit came back five clocks after it was spent, so a third beat to one
group within five clocks stopped ``attr_wr_ready``. A group also wrote its
buffer into its macros only in cycles without a read, so reads of one group
in every cycle stopped every write. The buffer counted a read for idle one
register later than the other units count their work, so STATUS bit 0 could
show idle for one clock when a read was taken at the edge that emptied the
fragment output.

The first version gave each group four entries and four credits, returned
in the cycle of the write (a loop of four clocks). It met the rates in the
bench, but synthesis gave 104,723 cells against 97,314, and the four 263-bit
entries a group with their multiplexers crowded the channel at the macro
pairs: global routing failed (run F16a, 27% of the die over the detailed
router's capacity and 15,515 tracks over 115%, against 11% and 1,573 on
release 1.3.1's RTL). Packing the group fences at 0.8 rather than 0.6 took
the channel's utilization from 67.1% to 63.8% and changed nothing that
mattered (run F16b, 27% and 15,515). A version whose groups kept no copy for
reads, with setup holding each header until every older beat was in the
macros, fitted better but dropped the workload to 0.28 primitives a clock,
since the bench's upstream sends each header a clock after its beat; it was
not laid out.

The version built counts each group's credits at the write bus middle
station, which a group's write reaches in one clock, so a credit comes back
two clocks after it was spent and two credits a group give one beat a clock
to one group. The station is a queue of two entries, and the west ingress
holds a credit for each. The groups keep two entries, now in a ring, so that
a read can take a copy from an entry without the macros, and a read of the
slot that the macros read last is answered from their held output. The
buffer's idle term counts the east read register. Synthesis gives 100,651
cells. The design plan (Memories) and the interface specification (Writes,
Ordering and conflicts, Throughput) state the rules, and the design review
records the two reviews of the change.

Layouts F16c to F16
-------------------

F16c is ``make gds`` at eight router threads with release 1.3.1's flow.
Global routing matched the layout of release 1.3.1's RTL (10% of the die
over the detailed router's capacity against 11%), and the detailed route
closed with no marker after 22 minutes. The routed repair stage then put in
49 slew and 1,261 hold buffers, as on release 1.3.1's RTL (1,307), but the
router could not close its incremental route around them in the full band
above groups 1 and 2 (x 140 to 225 um, y 0 to 36 um, at group 2's south-west
macro and its pin channel): after 25 minutes it still cycled between 20 and
200 markers. With a ten-minute bound and the stage's four rounds of moves it
ended with 75 markers, and the extractor refused the 59 shorts. Routing every
signal net anew after the repair (F16d) was worse: three starts of the
router each left 1,199 to 1,782 markers.

Two changes went into the next run, both at the global route. The hold
repair there takes a margin of 3 ps, so that the ends that the routes push
under hold are mended before the detailed route, which routes their cells
with the rest; it put in 2,460 hold buffers there rather than 851, and the
routed repair then added 877 rather than 1,261. The global router's layer adjustment went
from 0.25 to 0.35, which leaves the detailed router more tracks (7% of the
die over capacity against 10%). F16 was built so, with the routed stages'
incremental route bounded at ten minutes. Its routed repair closed with no
marker, and so did every stage after it. A run with the adjustment alone
(F16e) was stopped in its detailed route once F16 had closed.

======================== ============ ============
Figure                   F16c         F16
======================== ============ ============
Hold buffers, global     73 + 851     81 + 2,460
route stage
Hold buffers, routed     1,261        877
repair
Routed repair markers    75 (59       0
                         shorts)
Setup / hold, flow's     +15.1 /      +16.5 /
own timing at the end    -12.1 before +2.1
                         the repair
======================== ============ ============

Sign-off
--------

Run S13 is ``signoff run signoff/lpu.toml -D layout=build/pnr -j 8
--record`` on F16 at commit ``449471f``, which wrote ``runs/signoff.csv``.
It gave SIGNOFF FAIL with 27 checks passed and one failed, in 72 minutes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1407 s
           fail slew/func/SS: 2 pins over; worst clkbuf_2_0__f_u_setup_queue__09002_/A 0.1644 ns (at most 0.16), clkbuf_2_1__f_u_setup_queue__09002_/A 0.1602 ns (at most 0.16)
   PASS  rtl          7 of 7 items passed, 841 s
           note: not a full proof: 222 of 111407 compare points rest on 20000 random cycles (u_raster.g_lane[0].u_lane.d0_product[10], ...)
   PASS  mutants      2 of 2 items passed, 3096 s
           note: survivor 102 (control): rtl/lpu_attr_group.sv:75: '~|match' stuck at 0, in the logic of u_attr_buffer.g_group[0].u_group.macro_read
   SIGNOFF FAIL lpu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two pins are inputs of clock buffers under the setup queue's gated
clock, which the tree's BUFx16f root at x 269 um reaches over some 55 um of
wire; the flow's own checks passed them. They stand in the pending list. An
earlier start of the run, from ``make signoff`` with ``--record --release``,
ended at once, since the command writes the record only in a run of its own;
a second start failed the design check on seventeen bench runs against its
limit of twelve, and the attribute tests now run as one bench run,
test=attr_write. The release run was not run.

=============================== ============ ============
Figure                          F15 (S12)    F16 (S13)
=============================== ============ ============
Power at TT, standard cells     123.5, 62.6  123.4, 62.5
(mW)
Setup, hold (ps)                +18.7, +2.0  +17.0, +1.6
Static drop VDD, VSS            0.80%, 0.98% 0.89%, 0.78%
Placed cells                    138,640      140,126
Synthesized cells               98,064       100,651
Wire                            1.958 m      1.953 m
Mutants, control mutants        96.7%, 100%  96.7%, 95.0%
DRC windows judged              119 a draw   119
=============================== ============ ============

The project's own scripts ran on F16 from ``make signoff`` and ``make
handoff``: utilization 68.1%, SLVT share 13.2%, port registers within 19.5
ps of the mean clock (window 35.5 ps), the flow check at both corners
(setup +17.0 ps, hold +2.1 ps at the fast corner), the floorplan and scan
check, the scan shift (17 chains), the four-state run, the bus plan (every
segment positive and every station member within 50 um) and the hand-off
views (slow view at most 7.9 ps pessimistic), nine of nine. The survivor in
group 0's ``macro_read`` lives because test=attr_read_buffered reads a
buffered beat over and over in group 5 alone; a case in group 0 is the
better test and was not written.
