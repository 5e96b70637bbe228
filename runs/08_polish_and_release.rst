The polish stage and the release run
====================================

Run S3 left three pins over the 160 ps slew limit at the slow corner, after
three routed repairs had each left a few. This record covers the stage that
cleared them, the checks that S3 had not finished, run on F6 alone, and the
release build F7 with its whole sign-off run S4.

Slew after the repairs
----------------------

Each repair inserts buffers and routes their nets afterwards, and the router
can take a new net round congestion. With sign-off's own SS parasitics read
into the router, the worst pin of S3 sits on a 17.7 um hop between two repair
buffers that came out as 166.7 um of wire:

.. code-block:: text

   load_slew67651/A    160.00  241.05  -81.05 (VIOLATED)
   load_slew71646/Y    160.00  185.62  -25.62 (VIOLATED)
   load_slew59778/A    160.00  177.92  -17.92 (VIOLATED)

   net70750: load_slew71646 (BUFx3) at x 393.8 um to load_slew67651 at x 411.5 um, 166.7 um routed

A fourth repair of the same kind would add buffers and new nets again. The
polish stage adds none. It extracts the routed layout, gives each driver of a
pin over the slew or capacitance limit the smallest stronger master of its
kind that clears the limit on the wires as they stand, legalizes, and routes
only the nets of the cells that changed or moved. Taking ``load_slew71646`` up
to BUFx12f on the same parasitics brought the worst pin to 143.9 ps.

On F6's second touch-up the stage's own extraction found four pins (the
three above and ``load_slew71647/Y`` at 169 ps), took two buffers up, routed
four nets with no router violation left, and found none in its second round:

.. code-block:: text

   flow: polish round 1, 4 pins over the slew or capacitance limit: load_slew59778/A load_slew67651/A load_slew71646/Y load_slew71647/Y
   flow: load_slew71646 from BUFx3_ASAP7_75t_R to BUFx12f_ASAP7_75t_R
   flow: load_slew71647 from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
   flow: polish round 2, 0 pins over the slew or capacitance limit:

Sign-off's electrical and slack checks on that layout (run K1, named P1 in
the commit that added the stage) then passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1568 s
   PASS  slack        45 of 45 items passed, 1574 s
   figures: period_ns=0.709 setup_slack_ns=0.003614 hold_slack_ns=0.007493

============================ ================= =================
Figure                       S3 (F6)           K1 (F6, polished)
============================ ================= =================
Slew pins over 160 ps (SS)   3, worst 240 ps   0
Setup slack (sign-off)       met               +3.6 ps
Hold slack (sign-off)        met               +7.5 ps
============================ ================= =================

Routing and clocks on F6
------------------------

S3 had not finished its routing and clocks checks. Each ran alone on F6
with its own output folder. The routing check (run C1) passed in 1,332 s:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1332 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=1.8668e+06

Fences for the stray station registers
--------------------------------------

The bus plan fails eight station members that lie more than 50 um from
their station's median on F6, such as the feedthrough's west valid bit at
208.7 um. Each of these stations has a place (its pins, or the column of
channel that its neighbours leave), and trial T1 fenced every one of them
there at the stations' density of 0.5, from the same netlist as F6:

=================== ======= ============= ====================================
Fence               Members Size (um)     Place
=================== ======= ============= ====================================
west (feedthrough)  258     6.2 x 30.5    beside ``ft_in_*``, x 3.2
ingress (write)     684     15.4 x 32.4   beside ``attr_wr_*``, x 3.2
descriptor setup    276     14.0 x 14.6   between groups 2 and 3, x 186.5
descriptor path     258     14.0 x 13.5   beside the setup fence, x 200.5
middle              807     51.6 x 11.6   as before, with ``wcred_mid``
request east        12      5.4 x 1.6     beside ``attr_rreq_*``
read output         258     5.4 x 35.1    beside ``attr_rdata*``
fragment output     587     15.8 x 27.0   beside ``frag_*``
=================== ======= ============= ====================================

Each edge fence reaches halfway to the next pin of another interface on its
edge, so neighbouring fences meet without overlapping, and the station's
clock gate joins its fence, since the bus plan counts it as a member. The
descriptor setup station is found by tracing back from the descriptor
path's inputs, because its registers end a dozen delay lines of different
depths.

On T1's placed layout no member is beyond the reach, and at global route
every station of the eight above holds its members within 10 um. Timing at
global route improves, because the west fence puts the feedthrough's west
clock gate beside its pins, which removes F6's worst path there:

============================== ======================= =====================
Figure (flow, at global route) F6's netlist, as built  T1 with the fences
============================== ======================= =====================
Setup after placement (ps)     -129.6                  -268.3
Setup, hold (ps)               -38.2, +5.1             -9.3, +2.6
Worst path                     ``ft_in_valid`` to      ``rdata_mid_data[7]``
                               the west clock gate     to ``attr_rdata[7]``
Overflow after the incremental 17,195                  19,146
route
Stations beyond the reach      8                       0
============================== ======================= =====================

T1 then went through the ECO, touch-up, polish and final stages at four
threads (the flow's default is five, so a rebuild at the default will not
repeat it exactly). The ECO stage ended at +31.7 ps setup and +6.3 ps hold
by the flow's reading, against +9.2 and +7.6 ps on F7, with no router
violation, and the polish stage took one buffer up. On its final layout
the project's scripts read:

.. code-block:: text

   clk slow east edge: 725 port registers, mean 421.1 ps, worst 13.9 ps from the mean at u_raster.u_frag_output.stall (window 35.5)
   clk fast east edge: 725 port registers, mean 270.8 ps, worst 11.6 ps from the mean at u_feedthrough.east_data[45] (window 35.5)
   PASS: every segment of every bus has positive setup and hold slack, every station lies within 50 um of its median, and every repeater has a known origin

Sign-off's electrical, slack and routing checks on T1's layout, run
together with their own output folder, passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1503 s
   PASS  slack        45 of 45 items passed, 1509 s
   PASS  routing      6 of 6 items passed, 2544 s
   figures: wire_length_um=1.8723e+06 period_ns=0.709 setup_slack_ns=0.024728 hold_slack_ns=0.006299

The descriptor fences take the place of about 700 setup registers, which
doubles the setup miss before the tree is built, and the output station at
the east edge makes the middle-to-output hop of the read data bus about
255 um long. T1 has not been through a whole sign-off run: the release run
S4 had started on F7 when T1 was placed, and a clean rebuild of T1 with a
second whole run would not have ended in time. The fences stand on their
own branch (``station-fences``), outside the release.

The release build F7 and run S4
-------------------------------

F7 was built in a clean clone with an empty build folder, by ``make gds`` at
commit ``033abb3``, which rebuilt F6 exactly. The clone was then brought
forward to commit ``1581c94``, which adds the polish stage, and
``make signoff SIGNOFF_ARGS=--record`` rebuilt the polish and final stages
and the GDS, ran the whole sign-off command (run S4, six jobs) and ran the
project's own scripts beside it. The polish stage repeated K1's changes
exactly. S4 took 7,576 s and gave SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2799 s
   PASS  slack        45 of 45 items passed, 2828 s
   PASS  ir           2 of 2 items passed, 6472 s
   PASS  drc          3 of 3 items passed, 7080 s
           note: the deck ran on 119 of the die's 594 windows; --seed draws others
           note: 182928 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 7199 s
   PASS  routing      6 of 6 items passed, 7576 s
   SIGNOFF PASS lpu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared

================================ ==================================================
Check                            Figure on S4
================================ ==================================================
Setup, hold (SS, FF, func)       +3.6 ps at ``attr_rreq_beat[0]``, +7.5 ps
Slew, worst pin (SS)             136 ps at ``rebuffer60266/A`` (limit 160)
Port registers (SS, ``clk``)     31.4 ps from the mean at
                                 ``u_frag_output.frag_data[88]`` (limit 35.45)
Clock mean arrival, skew (SS)    370.6 ps, 61.3 ps
Static drop                      VDD 1.41%, VSS 1.08%
Power (TT, workload)             255.2 mW
Mutants                          28 of 30 caught (two survivors, see the
                                 verification document)
================================ ==================================================

Eight of the ten own steps passed beside it: utilization (68.6%), SLVT share
(14.2%), the flow check at both corners (+11.0 ps setup at the slow corner,
+7.5 ps hold at the fast corner), floorplan and scan, scan shift through all
17 chains, the four-state run and every hand-off check. Two failed:

.. code-block:: text

   clk slow east edge: 725 port registers, mean 420.7 ps, worst 35.8 ps from the mean at u_feedthrough.east_data[57] (window 35.5)
   FAIL: clk port registers at the east edge stand 35.8 ps from the mean
   FAIL: Feedthrough: station west has u_feedthrough.west_valid$_SDFF_PP0_ at x 216.3 um, 208.7 um from its median x 7.6 (reach 50 um)
   FAIL: 8 problems in the bus plan

The skew script and the clocks check take the same set of port registers,
and both count from the mean arrival of all 35,377 register clock pins, but
the script's arrivals run about 28 ps later than the check's (mean 398.9
against 370.6 ps) and its worst register reads 35.8 ps where the check's
worst reads 31.4 ps. The script's figure stands as the project's own, and
both misses are in the pending list with their figures. Trial T1 clears
both on its layout: the script reads 13.9 ps at the slow corner and 11.6 ps
at the fast one. The fences hold the east port registers together at the
edge, and how much of the gain comes from that, rather than from the
different tree that the new placement gets, has not been analysed.

The bus plan in ``runs/bus_plan.rst`` is the one that this ``make signoff``
wrote from F7.

Release run R1
--------------

After S4 the two own misses were added to the pending list, under keys
without a colon, and ``signoff run signoff/lpu.toml --release -j 6`` ran on
F7 in the same clone with its own output folder. It took 7,126 s and
compared the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 7126 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The command does not judge the project's own pending rows, so the skew
script's and the bus plan's misses stay open after it.
