Release 1.3.1 signed off
========================

Layout F15 was built again in a clean clone of commit ``34b4c65`` with an
empty build folder (``make eco``, four threads). The base came out with
F13's MD5 sum at every stage (1_floorplan ``2898ee20ea43`` to 6_final
``6795340cb48f``), and the fixed layout's DEF, database and netlist equal
those of F15 as first made on T1's database (DEF ``fab4216a7c54``). Runs on
either copy are runs on F15.

Sign-off
--------

Run S12 is ``make signoff-eco SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in that
clone. The own scripts ran from commit ``8acc840``, which writes the hand-off
views with the router's joint inputs turned off (see below). The sign-off
command gave SIGNOFF PASS with 29 checks passed and the frozen, equivalence
and rtl checks judged. The figures equal S10's, so ``runs/signoff.csv`` did
not change. Run R5, ``signoff run signoff/lpu_eco.toml -D layout=build/eco
--release`` in the same clone, gave SIGNOFF PASS with 30 checks, the record
check among them.

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 507 s
   PASS  rtl          7 of 7 items passed, 1000 s
           note: not a full proof: 219 of 110231 compare points rest on 20000 random cycles (u_raster.g_lane[0].u_lane.d0_product[10], ...)
   PASS  equiv        6 of 6 items passed, 375 s
   SIGNOFF PASS lpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check counts 0 cells added, removed, moved or resized and 17
nets rerouted, with no change to the cells, pins, pin order, outline, clock
tree or any layer from V4 up. Note that the rtl check rests 219 of its
110,231 compare points, in the lanes' divider products, on random cycles
rather than a proof. Eight of the nine own scripts pass: utilization
(67.8%), SLVT share (12.0%), port skew, the flow check at both corners, the
floorplan and scan check, scan shift, the four-state run and the hand-off
views. The bus plan fails on the lane station's valid register, as on F13.

========================  ========  ========
Figure                    S10 (F14) S12 (F15)
========================  ========  ========
Power, mW                 123.5     123.5
Setup, hold (ps)          +18.7     +18.7
                          +2.0      +2.0
Placed cells              138,640   138,640
VSS drop                  0.98%     0.98%
clk skew at SS (ps)       52.3      52.3
Own scripts passing       7 of 9    8 of 9
========================  ========  ========

Hand-off views
--------------

The slow model of F13 and F14 was 23.5 ps more pessimistic than the layout
at the hold of ``attr_wr_beat[2]``. The model matched the router's own
timing in the session that wrote it. The router times two inputs of a gate
that share one net as switching together, which hastens their early edges
by up to 12.9 ps at an AO332 and 11.1 ps at an AO32 on that path, and the
layout check's OpenSTA does not. Commits ``8158a3b`` and ``8acc840`` turn
that off in the views' timing sessions only. Written again, the views of F13
and of F15 pass every read-back check:

========  ==========================  ==========================
Model     Before (F13)                After (F13 and F15)
========  ==========================  ==========================
Slow      23.5 ps pessimistic, FAIL   4.4 ps, 0.2 ps optimistic
Fast      13.9 ps pessimistic         2.8 ps, 0.3 ps optimistic
========  ==========================  ==========================

The self-test gains a case with that hold arc raised by 30 ps, which the
slow model check fails; 35 cases passed.

DRC draws
---------

Runs D18 to D24 are ``signoff run signoff/lpu_eco.toml --only drc --seed N``
with seeds 2 to 8 on F15, four threads each, one or two beside the other
runs. Each passed with no marker in a judged rule. With the default draw of
S11, S12 and R5, the window count is:

.. code-block:: text

   drc_windows: at least 380 distinct windows over 10 runs

That is 64% of the die's 594 windows, short of 90%. Each draw judges 119
windows and adds fewer new ones as the count grows (71 to 82 each over
S11's), so about ten more draws would be needed, and the session's time went
to S12 and R5.

Trial T4
--------

T4 prepares the next all-layer release on today's netlist: a 4.0 by 1.08 um
fence for both lanes' ``out_valid`` registers 1 um west of the fragment
output fence, and the tree stage's setup repair limited to
``-sequence size,swap,vt_swap``. On F13 the registers sat beside the
divider's last valid stage, which feeds them through the lane's reset gate,
with 310 ps of setup slack in and 125 ps out. With the fence they stand 2.8
and 3.6 um from the station's median (F13's netlist) and 2.7 and 1.9 um
(today's). After the tree the setup repair added and removed no buffer
(65,562 cells resized) and hold repair added 1,795; placed cells are 124,719
after the tree and 129,481 after global route, with the flow at +1.09 ps
setup and -0.05 ps hold at the tree and 24,759 overflow after the
incremental global route (F13: 31,301). On today's netlist the seven
``attr_cred_slot`` registers leave the west pins, about 111 um unfenced,
which would put the slot credit output station out of reach: that needs a
fence of its own before T4 is routed. T4 was not routed or signed off.
