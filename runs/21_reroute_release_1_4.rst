The reroute stage (release 1.4)
===============================

Run S13 failed F16 on two clock buffer inputs under the setup queue's gated
clock alone. The net that feeds them, ``clknet_0_u_setup_queue__09002_``,
the root net of that clock's tree, had come out of the detailed route with
421.5 um of wire for five loads 112 um apart in x and 32 um in y: from the
root at x 269 um it ran on M7 down to the die's south edge, west on M6 and
up again at x 232 um. At SS sign-off's extraction read 164.4 and 160.2 ps at
the two far loads (limit 160 ps).

Nothing in the flow mended it. The root is a BUFx16f, the top of the upsize
stage's ladder, and that stage's own extraction (``extract_parasitics
-for_timing`` in the router) read the two pins at 157.9 and 153.1 ps, 4%
below the open extractor that sign-off uses. The flow check does not read
slew. A copy of the mend stage's database with only that net's wire
destroyed and routed again took 160.9 um, and its loads read 55 to 62 ps,
but the earlier clock at the setup queue's registers cost 15.2 ps of hold
at the fast corner.

Layout F17
----------

F17 is F16 with a new routed stage, reroute, between mend and final. It
extracts the mended layout and takes every clock net with a load over 90%
of the limit (144 ps on its own extraction), destroys its wires, routes it
again alone, extracts once more and repairs setup and hold with a margin of
3 ps, then routes what the repair touched. On F16's database it found the
one net, routed it in 160.9 um and put in 222 hold buffers, with no router
marker after either route. The stage runs in three minutes at six threads;
run twice from the committed script, it wrote the same database. F17 was
built with synthesis at six threads (``THREADS=6``), the stages from the
floorplan to the clock tree at eight router threads and the stages from the
global route on at six (``PNR_THREADS``), since F16 was built again from its
global route after the change there. A clean clone of commit ``15569d8``
built by ``.ci/run`` at the default four threads wrote the same final DEF
(SHA-256 ``37ea76ba3ee5...``) and the same netlist.

============================================ ============ ============
Figure                                       F16          F17
============================================ ============ ============
Root net of the setup queue's gated clock    421.5 um     160.9 um
Its worst load's slew, SS, sign-off's RC     164.4 ps     60.4 ps
Worst slew in the design, SS                 164.4 ps     136.0 ps
Hold buffers added after the mend stage      0            222
Flow check, setup at SS / hold at FF         +17.0 /      +17.0 /
                                             +2.1 ps      +2.0 ps
``clk`` insertion at SS (project's script)   388.6 to     388.6 to
                                             458.4 ps     447.3 ps
``clk`` skew at SS                           69.8 ps      58.7 ps
Port registers from the mean clock, SS       19.5 ps      19.7 ps
============================================ ============ ============

The skew fell with the upper end of the insertion, by 11.1 ps. Which
registers had F16's latest arrivals was not read.

Sign-off
--------

Run S14 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on F17 at
commit ``b79a16b``, which wrote ``runs/signoff.csv``. It took 68 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1412 s
   PASS  slack        45 of 45 items passed, 1431 s
   PASS  mutants      2 of 2 items passed, 2531 s
           note: survivor 15 (all): rtl/lpu_readback.sv:50: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_line_state.u_readback.request_low
   PASS  drc          3 of 3 items passed, 2534 s
           note: the deck ran on 119 of the die's 594 windows; --seed draws others
   figures: ... wire_length_um=1.9526e+06 power_mw=123.43 period_ns=0.709 setup_slack_ns=0.016974 hold_slack_ns=0.001132 ...
   SIGNOFF PASS lpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutant 102 of S13 (``|match`` stuck at 0 in group 0's ``macro_read``, so
that a read with a buffered copy takes the macros) is caught in S14 by
test=attr_write, which now reads two buffered beats in turn in every group
and fails unless the group takes two more beats within 16 cycles. The
project's own scripts passed, nine of nine, in the same ``make signoff``:
utilization 68.1%, SLVT share 13.2%, port registers within 19.7 ps, the
flow check, the floorplan and scan check, the scan shift, the four-state
run, the bus plan and the hand-off views (slow view at most 7.9 ps
pessimistic, fast 2.2 ps).

============================== ============ ============
Figure                         F16 (S13)    F17 (S14)
============================== ============ ============
Verdict                        FAIL (27)    PASS (28)
Setup, hold (ps)               +17.0, +1.6  +17.0, +1.1
Power at TT (mW)               123.4        123.4
Wire                           1.953 m      1.953 m
Cell area (um2)                22,924       22,938
Mutants, control mutants       96.7%, 95.0% 96.7%, 100%
DRC windows judged             119          119
============================== ============ ============

Release run
-----------

Run R6 is ``signoff run signoff/lpu.toml -D layout=build/pnr -j 8
--release`` on F17 at commit ``71ff364``, which holds S14's record. It took
61 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2715 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS lpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal S14's. It also gives the static drop (VDD 0.89%, VSS
0.79%, at ``clkbuf_2_2__f_u_raster_g_lane_0__u_lane__03014_``), 140,348
placed cells (F16: 140,126), 62.5 mW in the standard cells of the 123.4 mW,
and line and branch coverage of 100% (1,307 of 1,307) and 97.6% (482 of
494).

DRC draws
---------

Runs D25 to D30 are ``signoff run signoff/lpu.toml -D layout=build/pnr
--only drc --seed N --out ...`` on F17 for seeds 2 to 7. Each passed, with
no marker in a judged rule (180,137 to 190,571 markers in the 18 to 20
rules that stock blocks break too). ``scripts/drc_windows.py`` counts at
least 365 distinct windows of the die's 594 over them and R6.

Not run: the metal fix scripts of release 1.3.1, which stay at commit
``8acc840``.
