The pull and mend stages (layout F12)
=====================================

Layout F10 (record Release 1.2) met the power and area targets with SIGNOFF
PASS, but its bus plan missed at one register: the valid bit of the read
data bus's east station, ``rdata_east_valid``, lay 59.5 um from the
station's median, where the plan allows 50 um. The pull stage alone (layout
F11) moved it and then missed hold at the fast corner, and trial E2 showed
that a repair on the open extractor's reading of the pulled layout clears
that miss. This record covers the flow change that takes both steps in
(commit ``9d259b5``), the layout F12 built from commit ``e052fad``, its whole
sign-off run S7 with ``--record``, the release run R4, the DRC draws D8 to
D10 on F12 and the rebuild F12r that checks a later change of the flow's
form. Release 1.2 is F12.

The stages
----------

Two routed stages follow the upsize stage:

pull
  Reads the open extractor's parasitics of the upsize stage, moves each
  register of the east read station that lies more than 45 um from the
  station's median to 35 um from it on the same side, legalizes it,
  repairs what the move costs and routes the touched nets again
  (``flow/pull.tcl``, as in commit ``c9294f7``).
mend
  Times the pulled layout on its own extraction by the open extractor and
  repairs and routes what misses, with the detour stages' script
  (``flow/mend.tcl``). The pull stage times its move on the parasitics from
  before it, and the incremental route does not renew them for the clock
  net, so it cannot see a hold miss that the move brings.

The flow check and the final stage now take the mend stage's database.

Layout F12
----------

F12 was built in a clean clone of ``e052fad``, a sibling of the project's
lock, with an empty build folder, by ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` at the default four router threads. Synthesis gave F10's
98,064 cells, and every stage database up to the pull stage has the MD5 sum
of F10's or F11's:

.. code-block:: text

   stage        F12 database
   1_floorplan  3fe0c8fee1bf  (F10's)
   2_place      45fa891cb9be  (F10's)
   3_cts        71b998c70c85  (F10's)
   4_groute     70ec87aa33ba  (F10's)
   5_route      8d20f7adc2bd  (F10's)
   6_repair     2b1296c04b88  (F10's)
   6_detour     bb8ac610491b  (F10's)
   6_detour2    998889f4eba9  (F10's)
   6_upsize     6e422af807b6  (F10's)
   6_pull       b05cbe9f5037  (F11's)
   6_mend       4c7aeac94299
   6_final      895cdea3f4ec

The two new stages' logs:

.. code-block:: text

   flow: station read_east, 259 registers, median x 396.8
   flow: moved u_attr_buffer.rdata_east_valid$_SDFF_PP0_ from x 456.3 to x 431.6, y 54.27
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 11.27                      (pull, on the upsize stage's parasitics)
   worst slack min 2.08
   worst slack max 11.27                      (mend, on the pull stage's extraction)
   worst slack min -6.16
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 11.27                      (mend, after its repair)
   worst slack min 2.08

The mend stage reads the -6.16 ps that the flow check found on F11, and its
three hold buffers clear it. Synthesis ended at 22:00 and the final stage
at 22:36 (36 minutes; the pull and mend stages with their extractions took
6 of them), and the GDS was merged at 22:38.

Run S7
------

The sign-off command ran on F12 at eight jobs beside the project's own
scripts and, for its last 25 minutes, beside the rebuild F12r below. It
took 5,043 s and gave SIGNOFF PASS with the lock check judged:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 2036 s
   PASS  slack        45 of 45 items passed, 2046 s
   PASS  power        4 of 4 items passed, 2497 s
   PASS  ir           2 of 2 items passed, 2807 s
   PASS  mutants      2 of 2 items passed, 2890 s
           note: survivor 16 (all): rtl/lpu_readback.sv:50: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_line_state.u_readback.request_low
   PASS  drc          3 of 3 items passed, 2913 s
           note: the deck ran on 119 of the die's 594 windows; --seed draws others
           note: 190140 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 4394 s
   PASS  routing      6 of 6 items passed, 5043 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All ten of the project's own scripts passed, so ``make signoff`` ended with
status 0 for the first time on release 1.2's outline:

.. code-block:: text

   FIGURE utilization_pct 66.6
   FIGURE slvt_pct 11.0
   clk slow: 35377 registers, insertion 370.8 to 445.3 ps, mean 392.8, skew 74.6 ps
   clk fast: 35377 registers, insertion 224.6 to 281.8 ps, mean 250.3, skew 57.2 ps
   FIGURE clk_slow_east_port_spread_ps 18.7
   FIGURE flow_setup_slack_slow_ps 15.2
   FIGURE flow_hold_slack_fast_ps 2.0
   PASS: floorplan and scan targets met
   SCAN SHIFT PASS
   XCHECK PASS
   PASS: every segment of every bus has positive setup and hold slack, every station lies within 50 um of its median, and every repeater has a known origin
   PASS: lpu_slow.lib agrees with the layout at every port, at most 20 ps more pessimistic and 10 ps more optimistic
   PASS: lpu_fast.lib agrees with the layout at every port, at most 20 ps more pessimistic and 10 ps more optimistic
   10 passed, 0 failed

In the bus plan (``runs/bus_plan.rst``, now F12's) the east read station
spans 46.2 um, and its farthest member is the moved valid register, 34.8 um
from the median:

.. code-block:: text

   Station      Members  Median x  Span um  Farthest members                                x um  Off um
   east             259     396.8     46.2  ``u_attr_buffer.rdata_east_valid$_SDFF_PP0_``  431.6    34.8
   east                                     ``u_attr_buffer.rdata_east_select$_SDFF_PP0_`` 418.3    21.4

Against F10
-----------

=================================  ===============  ===========  ===========  ===========
Figure                             Target           F8 (S5)      F10 (S6)     F12 (S7)
=================================  ===============  ===========  ===========  ===========
``power_mw``                       at most 191.4    255.2        121.8        121.8
``power_mw`` - ``macro_power_mw``  at most 65.9     77.5         60.9         60.9
``macro_power_mw``                 (reported)       177.7        61.0         61.0
``placed_cells``                   at most 134,800  149,777      130,935      130,938
setup slack (ps)                   at least 0       +24.7        +11.2        +10.8
hold slack (ps)                    at least 0       +6.3         +2.0         +2.0
``clk`` mean arrival, skew (SS)    (reported)       388.4, 53.6  392.8, 65.3  392.8, 74.6
wire (m)                           (reported)       1.872        1.896        1.896
VDD drop                           at most 2%       1.75%        1.77%        1.77%
VSS drop                           at most 2%       1.47%        0.76%        0.76%
bus plan                           every station    met          one miss     met
=================================  ===============  ===========  ===========  ===========

F12 is F10 with one register moved 24.7 um west and three hold cells added.
Power, the drop (12.368 mV on VDD, 5.31 mV on VSS, F10's values), the
slews (worst 135.9 ps at SS, at the same macro driver), the port register
spread and the hand-off models' agreement (slow view at most 16.8 ps
pessimistic and 0.3 ps optimistic, fast view 9.1 and 0.1) are F10's.
Setup slack at sign-off fell by 0.4 ps.

The clock skew at SS rose from 65.3 to 74.6 ps, and at FF from 52.5 to 57.2
ps, with the mean unchanged. The latest register is now the moved valid
register, whose clock arrives at 445.3 ps, 6.1 ps after the next (group
7's control registers, 439.2 ps), read with a copy of the skew script that
prints the latest registers on F12's final layout. The register kept its
leaf buffer, and its clock pin now lies 24.7 um further from it; this is
also why its hold from the reset tree's branch register missed on F11.
Skew is reported, not limited; the port registers, which are limited, stay
at 18.7 ps.

Rebuild F12r
------------

Commit ``bf1e26e`` folds the closing steps that the repair, detour,
detour2, pull and mend stages shared (route, clear the router's markers,
save, report on the open extractor's reading) into one procedure in
``flow/routed.tcl``, without changing a command. A working clone with that
change, given F12's synthesis and stage databases up to the route stage,
ran ``make final`` at four threads (run F12r): every later stage database
has F12's MD5 sum (``6_repair`` ``2b1296c04b88`` to ``6_final``
``895cdea3f4ec``).

Run R4
------

After S7's row went into ``runs/signoff.csv`` (commit ``3b27ae2``, which also
took the bus plan's row off the pending list), ``signoff run
signoff/lpu.toml --release -j 8 --out /var/cache/so/R4`` ran on F12 in the
same clone, beside the DRC draws below. It took 4,059 s and gave SIGNOFF
PASS with 29 checks, the record check among them:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2902 s
           note: 190140 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 4059 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

DRC windows of F12
------------------

S7 and R4 judged the same draw of 119 windows (the default seed). The DRC
check then ran alone on F12 nine more times from the same clone, each with
a seed and an output folder of its own: seeds 2 to 4 (D8 to D10) and 5 to 7
(D11 to D13) three at a time at two jobs each, beside R4, and seeds 8 to 10
(D14 to D16) three at a time at four jobs each, alone:

.. code-block:: text

   signoff run signoff/lpu.toml --only drc --seed 2 -j 2 --out /var/cache/so/D8
   ...
   signoff run signoff/lpu.toml --only drc --seed 10 -j 4 --out /var/cache/so/D16

Each passed with no marker in a judged rule. ``scripts/drc_windows.py``
counted the distinct windows over the eleven runs' clips:

.. code-block:: text

   drc_windows: S7: 119 clips, 113 distinct windows
   drc_windows: R4: 0 windows not in S7
   drc_windows: D8: 80 windows not in S7
   drc_windows: D9: 85 windows not in S7
   drc_windows: D10: 77 windows not in S7
   drc_windows: D11: 85 windows not in S7
   drc_windows: D12: 71 windows not in S7
   drc_windows: D13: 72 windows not in S7
   drc_windows: D14: 80 windows not in S7
   drc_windows: D15: 82 windows not in S7
   drc_windows: D16: 84 windows not in S7
   drc_windows: at least 399 distinct windows over 11 runs

========  =======  ==============  ========================  =========
Run       Seed     Judged markers  Markers in stock rules    Time (s)
========  =======  ==============  ========================  =========
S7, R4    default  0               190,140 (17 rules)        (whole run)
D8        2        0               191,411 (18 rules)        2,534
D9        3        0               183,477 (18 rules)        2,577
D10       4        0               192,435 (18 rules)        2,615
D11       5        0               187,654 (19 rules)        2,109
D12       6        0               198,082 (19 rules)        2,131
D13       7        0               184,141 (17 rules)        2,069
D14       8        0               182,928 (20 rules)        1,092
D15       9        0               186,838 (18 rules)        1,127
D16       10       0               186,807 (17 rules)        1,137
========  =======  ==============  ========================  =========

Seeds 2 to 4 drew the windows that they drew on F10, with the same counts.
At least 399 of the die's 594 windows (67%) have been judged on F12, with
no marker in a judged rule; the other windows, about a third of the die,
have not been checked by the deck.

Open items
----------

* The VDD drop of 1.77%, set by the one-sided rails east of group 7's last
  macro (record Release 1.2, section The static drop).
* About a third of the die's DRC windows (at most 195 of 594) are not judged.
