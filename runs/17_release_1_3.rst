Release 1.3: spare cells, the grid and the stray valid register (layout F13)
============================================================================

Release 1.3 takes release 1.2's RTL, constraints and flow and adds three
changes to the layout: spare cells for later fixes in metal, M9 strap pairs
moved off the macros' halos, and a fence for the east read station's valid
register. Trial T1 judged them through the flow in the working tree, and
layout F13 was built from commit ``34baa85`` in a clean clone and judged by
the whole sign-off run S8. This record also covers the rebuild of release
1.2 from its commit (run F12v).

Spare cells
-----------

``flow/spares.tcl`` runs after the first global placement, so that the scan
stitch takes the spare flops into the chains and the tree gives them leaves.
It lists the places where a group of two rows fits clear of the macros'
halos, the fences, the channel blockages, the taps and the columns at x 158
to 177, chooses groups greedily until every register lies within 20 um of
one, and then spreads the rest farthest first up to 1% of the cells' area.
The group's mix and the treatment by each check are in the document Metal
fixes.

.. code-block:: text

   flow: spare groups of 1.92 um2, 3.62 um wide, 102 of them for 1% of 19466 um2
   flow: 2558 places fit a spare group
   flow: 62 spare groups cover every register within 20.0 um, 0 bins left
   flow: 102 spare groups, 1632 cells, 196.3 um2 (1.01% of the cells), farthest register 20.1 um from a group

On the final layout the floorplan check reads 102 groups, 196.3 um2 (0.86%
of the final cells' area, which the tree and the repairs enlarge by about
15%), and the farthest register 19.7 um from a group. With ``SPARE_REACH=5``
the same check fails, as it should:

.. code-block:: text

   FAIL: a register lies 19.7 um from the nearest spare group, over 5.0

No spare stands in the columns at x 158 to 177. At global route T1 has the
crowding of F12, so the spares add nothing to the hot spot:

============================== ============= =============
Global route                   F12           T1
============================== ============= =============
Edges over capacity            30,179        30,670
Tracks over capacity           39,930        40,045
Tracks over 115%               2,144         2,087
Most crowded point             133% at       134% at
                               (167.6, 80.9) (166.4, 33.1)
============================== ============= =============

The static drop
---------------

The record Power and area breakdown traced F8's worst VDD point, and F12's,
to the rows east of attribute group 7's last macro: the VDD strap of the pair
at x 487.9 lay over the macro's halo, where the rows stop, so it reached no
rail in the macro rows, and those rails were fed from the stacks at x 498.3
alone. ``flow/macros.tcl`` now moves every strap pair that would overlap a
macro's edge band of 1.15 um (the 1 um halo and a margin) out onto the rails
beyond it. Four pairs move, and the rails east of group 7's last macro are
fed from both ends:

.. code-block:: text

   flow: strap pair at 53.594 moved west of u_attr_buffer.g_group\[0\].u_group.g_macro\[0\].u_sram.u_macro
   flow: strap pair at 249.388 moved east of u_attr_buffer.g_group\[3\].u_group.g_macro\[1\].u_sram.u_macro
   flow: strap pair at 291.480 moved west of u_attr_buffer.g_group\[4\].u_group.g_macro\[0\].u_sram.u_macro
   flow: strap pair at 489.128 moved east of u_attr_buffer.g_group\[7\].u_group.g_macro\[1\].u_sram.u_macro

======== ================================== ==================================
Rail     F12 (run S7)                       F13 (run S8)
======== ================================== ==================================
VDD      1.77% at ``clkbuf_leaf_4_u_raster_ 0.80% at ``clkbuf_leaf_254_clk``
         _0939_`` (488.8, 82.35)            (526.8, 103.95)
VSS      0.76%                              0.98% at ``clkbuf_0_clk``
                                            (2.9, 47.5)
======== ================================== ==================================

The worst VDD point is now a clock leaf buffer at the east end of the top
row, and the worst VSS point is the clock tree's root buffer at the west end
of the channel, beside the ``clk`` pin; both sit between the core's edge and
the first strap pair. Their rails were not broken down further.

The stray valid register
------------------------

At F12's placement ``rdata_east_valid`` stood at x 456.3, halfway between its
station (median x 396.8) and the east edge. Its data comes from an AND2 at x
417.6 beside the station, and its output feeds, through an AOI21 and a
buffer, the read output's valid register and the enable of the read
output's clock gate at x 522.6. A clock gate's enable must arrive before the
gate's early clock, so the timing-driven placement shortens that path by
pulling the register east. The pull stage then moved it back on the routed
database, where it kept its leaf and became the latest register of the tree.

F9 fenced the whole station of 259 registers and moved the global placement
as a whole, which overflowed the pin channel west of group 2. F13 fences the
valid register alone, in 4.0 by 1.08 um 25 um east of the east near station,
so that nothing else moves. At the tree stage it stands at x 433.6, 37.0 um
from the station's median (reach 50 um), with its leaf buffer
``clkbuf_leaf_262_clk`` 5.2 um away, and the pull stage finds nothing to
move:

.. code-block:: text

   flow: station read_east, 259 registers, median x 396.6
   flow: no station register lies more than 45.0 um from its median

=============================== ============== ==============
``clk`` (project's script)      F12            F13
=============================== ============== ==============
Insertion, mean, SS             392.8 ps       382.6 ps
Skew, SS                        74.6 ps        52.3 ps
Insertion, mean, FF             250.3 ps       245.2 ps
Skew, FF                        57.2 ps        51.0 ps
Port registers from the mean,   18.7 ps        19.1 ps
SS
=============================== ============== ==============

The skew at SS is back below F10's 65.3 ps and near F8's 53.6 ps. ``hclk``
reads 109.2 ps and 1.7 ps at SS.

Layout F13 and run S8
---------------------

F13 was built in a clean clone of ``34baa85``, a sibling of the project's
lock, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8 PNR_THREADS=8``. Every stage database has T1's MD5 sum,
although T1 ran its first four stages at four router threads:

.. code-block:: text

   stage        F13 database
   1_floorplan  2898ee20ea43
   2_place      ee43e96084b1
   3_cts        352d051d46fb
   4_groute     8ee2bd4f6d9a
   5_route      866f75b86222
   6_repair     47971373e15d
   6_detour     fff3e5aa5793
   6_detour2    29d43994fae2
   6_upsize     3ccdacbc8e02
   6_pull       8e6b0d44893e
   6_mend       8e6b0d44893e
   6_final      6795340cb48f

The build from synthesis to the GDS took 40 minutes.

The whole sign-off command took 5,294 s at eight jobs and gave SIGNOFF PASS
with the lock judged:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  rtl          7 of 7 items passed, 938 s
   PASS  slack        45 of 45 items passed, 1815 s
   PASS  power        4 of 4 items passed, 1993 s
   PASS  ir           2 of 2 items passed, 2820 s
   PASS  drc          3 of 3 items passed, 3021 s
           note: the deck ran on 119 of the die's 594 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 4503 s
   PASS  routing      6 of 6 items passed, 5294 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The structure, equivalence and rtl checks took the spares without an entry.

================================ ============ ============
Figure (S7 on F12, S8 on F13)    F12          F13
================================ ============ ============
Power at TT                      121.8 mW     123.5 mW
Macros' power                    61.0 mW      60.9 mW
Placed cells                     130,938      138,640
Setup, hold at sign-off          +10.8, +2.0  +17.6, +2.0
                                 ps           ps
Static drop, VDD and VSS         1.77%, 0.76% 0.80%, 0.98%
Clock skew, SS (clocks check)    74.6 ps      52.3 ps
Port registers from the mean     18.7 ps      19.1 ps
Wire                             1.896 m      1.958 m
Utilization                      66.6%        67.8%
================================ ============ ============

The placed cells rose by 7,702, beyond the aim of 134,800. The spares are
1,632 of them. The rest came at the clock tree stage, whose setup repair
took out 10,009 buffers and put in 17,108, mostly inverter pairs
(``rebuffer`` cells: 8,672 inverters against F12's 738), where on F12 the
same repair only resized cells. Both started from about the same misses
(-614.6 ps and 2,137 ends on F13, -647.2 ps and 2,037 on F12). Trial T2
gave that repair ``-skip_buffer_removal`` and still put in 5,022 buffers.
Trial T3 let it only resize and swap cells (``-sequence
size,swap,vt_swap``): it left -44.4 ps at the tree stage, which the later
repairs closed, and ended with 132,361 placed cells, spares included, with
the flow check passing at both corners (+14.9 ps setup and +3.6 ps hold at
the slow corner, +0.9 ps hold at the fast one). T3 was not signed off; it is
the next all-layer release's step.

``make signoff`` counted 7 passed and 3 failed: the sign-off command and six
of the project's nine own scripts passed, and three scripts failed:

.. code-block:: text

   FAIL: hold slack -1.7 ps at the fast corner
   FAIL: Fragment stream: station lanes has ``u_raster.g_lane[0].u_lane.out_valid$_DFF_P_`` at x 459.0 um, 51.5 um from its median x 510.4 (reach 50 um)
   FAIL: attr_wr_beat[2] hold rise against clk at 80 ps and 20 fF: the model's slack is -265.1 ps, the layout's -241.6 ps (-23.5 ps)

* The flow check misses hold by 1.7 ps at the fast corner at one register,
  ``u_write_ingress.wr_pending[23]``, on its path from ``attr_wr_slot[0]``.
  The sign-off slack check, on its own extraction, passes. The router's
  session holds both corners, and its constraints set the input delays at
  the mean clock arrival, which that session takes from the slow corner, so
  every repair saw this input path meet at the fast corner. No other end
  misses at the fast corner on the flow check's extraction. Release 1.3.1
  delays this register's data through a spare buffer.
* The bus plan finds the fragment stream's lane station with one member
  1.5 um beyond its reach: the valid register of lane 0's output, pulled
  west as the east read station's register was pulled east. Every segment
  of every bus is positive. A metal fix can't move a register, so this
  stays open in release 1.3.1, and the pull stage (or a fence like the read
  station's) is the next all-layer release's step.
* The slow hand-off timing model is 23.5 ps more pessimistic than the
  layout for the hold of ``attr_wr_beat[2]`` against ``clk``, where the
  check allows 20 ps either way. The model is on the safe side for an
  integrator. Its cause was not traced.

The release run ``signoff run signoff/lpu.toml --release`` was not run on
F13: the machine runs one whole sign-off at a time, and release 1.3.1's own
run (record The metal fix (release 1.3.1)) came first.

Release 1.2 from its commit
---------------------------

A clean clone of commit ``903a30c`` with an empty build folder ran ``make
gds`` at four router threads (run F12v). Every stage database has F12's MD5
sum, from ``3fe0c8fee1bf`` at the floorplan to ``895cdea3f4ec`` at the final
stage, and the two GDS files hold the same 31,144,028 records apart from the
library's and structures' dates, so release 1.2 stays buildable from its
commit.
