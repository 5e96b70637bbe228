Release 1.2
===========

Release 1.2 takes the power and area levers of the record Power and area
levers for release 1.2 into a layout built from a clean checkout, and judges
it with the whole sign-off command. This record covers the one trial left
open there (the east read station's fence, run F9), the layout F10, its
whole sign-off run S6 with ``--record``, the hand-off views, the pull stage
tried on F10's database (layout F11), the release run R3 on F10, the DRC
draws on F10 and the rebuild of release 1.1 from its tag. F10 left the bus
plan open; release 1.2 is layout F12, F10 with the pull and mend stages
after it (record The pull and mend stages (layout F12)).
Run V2, the sign-off command's whole run on L7 in a working folder, was cut
off by a shutdown of the machine after 22 of its checks had reported, and
its layout was lost with the machine's build folders; its partial figures
stand in the table of runs and agree with S6.

The east read station's fence (run F9)
--------------------------------------

The bus plan of L7 found one station member beyond its reach: the valid
bit of the read data bus's east station, ``rdata_east_valid``, 59.5 um from
the station's median at x 396.8, where the plan allows 50 um. Commit
``9b4e9b4`` fenced the station's 259 registers in a 30.0 by 6.48 um region
5 um east of the east near station (x 410.4 to 440.4, in the channel), and
F9 was built from a clean clone of that tree at four threads.

The fence moved the global placement as a whole. At global route F9 ended
with an overflow of 30,383 before the router's last passes, against L7's
20,441, and 4,990 tracks over 115% (L7: 2,144). Detailed routing stopped
after seven rounds with 878 violations, and the stage's extraction refused
the layout:

.. code-block:: text

   [WARNING DRT-9910] 878 violations are left after 7 rounds; this call does not close the route.
   [ERROR RCX-0577] 369 faults of the layout; no parasitics are kept.

Of the 878 violations, 873 lie between x 160 and 175, most of them
end-of-line spacing and shorts between signal nets (65 touch a supply net):
the pin channel west of attribute group 2, which is also L7's most crowded
place at global route (133% near x 167.6), far from the new fence. Commit
``2f5450d`` took the fence out again, and the bus plan's miss on the east
read station stays open in this release (section Open items).

Layout F10
----------

F10 was built in a clean clone of commit ``2f5450d`` (whose tree is that of
``cf4b8a7``, the flow of L7) with an empty build folder, by ``make signoff
SIGNOFF_ARGS=--record``, at the default four router threads. Synthesis gave
98,098 cells, 35,492 of them registers and 328 clock gates. The flow's own
figures are L7's at every stage that L7 recorded: 20,441 overflow at global
route, +6.01 ps setup and +0.80 ps hold at the end, utilization 66.6%, SLVT
share 11.0%. The stage databases:

.. code-block:: text

   stage        F10 database
   1_floorplan  3fe0c8fee1bf
   2_place      45fa891cb9be
   3_cts        71b998c70c85
   4_groute     70ec87aa33ba
   5_route      8d20f7adc2bd
   6_repair     2b1296c04b88
   6_detour     bb8ac610491b
   6_detour2    998889f4eba9
   6_upsize     6e422af807b6
   6_final      5057148db6ca

The build from synthesis to the final stage took 25 minutes.

Release 1.1 from its tag
------------------------

A clean clone of the tag ``v1.1`` with an empty build folder ran ``make final
flow-check`` (run F8v). Every stage database has F8's MD5 sum (the record
The station fences in the release gives them), from ``05d35c4e1fc1`` at the
floorplan to ``ec86b1aa1fa5`` at the final stage, and the flow check gives
F8's figures: +24.7 ps setup and +22.4 ps hold at the slow corner, +192.8
and +6.3 ps at the fast corner. Release 1.1 therefore stays buildable from
its tag.

Run S6
------

``make signoff SIGNOFF_ARGS=--record`` ran the whole sign-off command on F10
at six jobs in the clean clone, a sibling of the project's lock, and the
project's own scripts beside it. The command took 4,039 s, where S5 took
9,066 s on F8, and gave SIGNOFF PASS with the lock check judged:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 1549 s
   PASS  power        4 of 4 items passed, 1835 s
   PASS  ir           2 of 2 items passed, 2401 s
   PASS  mutants      2 of 2 items passed, 3620 s
           note: survivor 16 (all): rtl/lpu_readback.sv:50: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_line_state.u_readback.request_low
   PASS  drc          3 of 3 items passed, 3627 s
           note: the deck ran on 119 of the die's 594 windows; --seed draws others
           note: 190134 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 4039 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the project's own scripts, nine passed and one failed, so ``make signoff``
ended with status 2:

.. code-block:: text

   FIGURE utilization_pct 66.6
   FIGURE slvt_pct 11.0
   FIGURE clk_slow_insertion_ps 392.8
   FIGURE clk_slow_skew_ps 65.3
   FIGURE clk_slow_east_port_spread_ps 18.7
   FIGURE flow_setup_slack_slow_ps 15.2
   FIGURE flow_hold_slack_fast_ps 2.0
   PASS: floorplan and scan targets met
   SCAN SHIFT PASS
   XCHECK PASS
   FAIL: Read data bus: station east has ``u_attr_buffer.rdata_east_valid$_SDFF_PP0_`` at x 456.3 um, 59.5 um from its median x 396.8 (reach 50 um)
   PASS: every hand-off view in build/handoff reads back
   9 passed, 1 failed

Every segment of every bus in the bus plan is positive (the least setup
margin is +19.1 ps, from group 3 to the west near station on the read data
bus, and the least hold margin +8.3 ps, from the pins to the west station
on the feedthrough). The one
miss is a station member's place: the east station's valid register feeds
the load enable of the east output station at x 522, which pulls it 59.5 um
east of the station's median.

The mutant that survives inverts the readback request's reset value, the
survivor that the verification notes already explain (section Coverage and
mutants); 29 of 30 mutants were caught, and all 20 in control logic.

Targets
-------

=================================  ===============  ===========  ===========  ========
Figure                             Target           F8 (S5)      F10 (S6)     Change
=================================  ===============  ===========  ===========  ========
``power_mw``                       at most 191.4    255.2        121.8        -52%
``power_mw`` - ``macro_power_mw``  at most 65.9     77.5         60.9         -21%
``macro_power_mw``                 (reported)       177.7        61.0         -66%
``placed_cells``                   at most 134,800  149,777      130,935      -12.6%
clock network (mW)                 (reported)       16.0         12.6
registers (mW)                     (reported)       39.9         28.3
combinational cells (mW)           (reported)       21.6         20.0
leakage (mW)                       (reported)       4.7          4.6
setup slack (ps)                   at least 0       +24.7        +11.2
hold slack (ps)                    at least 0       +6.3         +2.0
``clk`` mean arrival, skew (SS)    (reported)       388.4, 53.6  392.8, 65.3
wire (m)                           (reported)       1.872        1.896
VDD drop                           at most 2%       1.75%        1.77%
VSS drop                           at most 2%       1.47%        0.76%
=================================  ===============  ===========  ===========  ========

The figures of F10 come from S6's report, those of F8 from S5's (the record
Power and area breakdown). The macro gates take 116.7 mW off the macros,
and the registers draw 11.6 mW less, most of it behind the setup stage
gates. F10 holds 18,842 fewer cells than F8. On L7, which the same flow
built from the same netlist and whose recorded figures F10 repeats, the
hold cells fell from F8's 21,462 to 8,369, and the rest came from keeping
none of the timing-driven placer's buffers.

The static drop
---------------

``scripts/drop_rails.py`` reads S6's drop analysis and the dump that
``scripts/power_breakdown.tcl`` wrote on F10's final database (one router
thread, about a minute), and prints the rails behind the worst VDD point as
the record Power and area breakdown reads them:

.. code-block:: text

   python3 scripts/drop_rails.py --signoff SIGNOFF_DIR --dump DUMP --run F10

   drop_rails: F10: VDD worst 12.37 mV (1.77%) at clkbuf_leaf_4_u_raster__0939_ (488.8, 82.35)
   drop_rails: F10: VSS worst 5.31 mV (0.76%) at clkbuf_2_4__f_u_raster_g_lane_0__u_lane__03014_ (496.6, 14.58)
   drop_rails: F10: 121.8 mW in the drop analysis, 2.30 mA in the 20 um region around the VDD worst point
   drop_rails: F10: stretch x 487.1 to 497.9, 84 rails fed from one end, 2.32 mA
   drop_rails: F10: rail y 82.35: 13 cells, 68.4 uA, load 490 uA um, worst 12.37 mV; largest clkbuf_leaf_4_u_raster__0939_ 39.5 uA at 9.2 um, 73.7% of the load
   drop_rails: F10: rail y 99.63: 25 cells, 97.4 uA, load 411 uA um, worst 11.76 mV; largest clkbuf_leaf_6_u_raster__0939_ 40.6 uA at 6.1 um, 60.1% of the load
   drop_rails: F10: rail y 92.07: 24 cells, 63.8 uA, load 397 uA um, worst 10.09 mV; largest clkbuf_leaf_5_u_raster__0939_ 40.6 uA at 7.0 um, 71.5% of the load
   drop_rails: F10: rail y 88.83: 23 cells, 68.3 uA, load 391 uA um, worst 9.27 mV; largest clkbuf_leaf_47_u_raster_g_lane_1__u_lane__03014_ 40.2 uA at 6.0 um, 61.9% of the load

The VDD drop stays where F8 put it, although the block draws less than half
of F8's power and the 20 um region around its worst point draws 2.30 mA,
where the region around F8's own worst point drew 3.98 mA. Its worst point is again in the rows east of attribute group
7's last macro, whose rails are fed from their east end alone, and the worst
rail's drop follows its load: 490 uA um on F10 against 470 on F8, 74% of it
from one clock leaf buffer 9.2 um from the stacks (on F8, 75% from a leaf
buffer 8.1 um from them). The clock network's power fell far less than the
macros' (16.0 to 12.6 mW), and the macros draw their current through their
own supply stripes, not through these rails, so the drop does not follow
the total. The
stacks or the clock buffer blockage that the breakdown proposes would lower
it; neither is in the flow.

The VSS drop fell from 1.47% to 0.76%. Its worst point on F10 is a clock
tree buffer in the same stretch. F8's VSS worst point was not kept in the
records, so the fall is set beside the lower current of the block (121.8
against 255.2 mW) but not traced to a region.

The pull stage and layout F11
-----------------------------

The bus plan's miss on F10 is one register, so the next attempt mended it
on the routed database rather than in placement. A trial on a copy of F10's upsize stage
moved ``rdata_east_valid`` to 35 um east of its station's median, legalized
it, repaired and routed the touched nets again: the router cleared the 15
markers of the incremental route, the flow's slack stayed at +11.27 ps
setup and +2.08 ps hold, and the bus plan of the trial's final layout
passed:

.. code-block:: text

   PASS: every segment of every bus has positive setup and hold slack, every station lies within 50 um of its median, and every repeater has a known origin

Commit ``c9294f7`` took this into the flow as the stage pull, between the
upsize stage and the final one. It reads the open extractor's parasitics of
the upsize stage, moves each register of the east read station that lies
more than 45 um from the station's median to 35 um from it on the same
side, and repairs and routes as the detour stages do. F11 was built by
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in a clean clone of
``c9294f7``. Every stage database up to the upsize stage has F10's MD5 sum;
the pull stage moved the one register, and the router ended with no
violation:

.. code-block:: text

   flow: station read_east, 259 registers, median x 396.8
   flow: moved u_attr_buffer.rdata_east_valid$_SDFF_PP0_ from x 456.3 to x 431.6, y 54.27
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 11.27
   worst slack min 2.08

   stage        F11 database
   6_upsize     6e422af807b6 (F10's)
   6_pull       b05cbe9f5037
   6_final      198cda1748f8

The project's flow check then failed F11 at the fast corner, where F10
passes:

.. code-block:: text

   FAIL: hold slack -6.1 ps at the fast corner

   Startpoint: u_core_reset_tree.branch_stage[6]$_DFF_P_
   Endpoint: u_attr_buffer.rdata_east_valid$_SDFF_PP0_
    225.4  225.4   clock network delay (propagated)
    288.6   data arrival time
    301.9  301.9   clock network delay (propagated)
     -6.1   slack (VIOLATED)

The moved register's clock now arrives 76.5 ps after that of its reset-tree
driver, over a longer wire from its leaf buffer. The stage's own timing read
+2.08 ps hold because it timed the move on the parasitics read before it,
which the incremental route does not renew for the clock net; the open
extractor's reading of the stage's result shows the miss. F11's sign-off run
was stopped there, and commit ``0e666ba`` took the stage out of the flow,
so release 1.2 is F10 and the bus plan's miss stays open. A pull stage
needs a hold repair on the open extractor's parasitics after the move, as
the detour stages have.

Two trials in working folders, outside the flow, check that repair:

E1
  The first trial above: the move on a copy of F10's upsize stage, the final
  stage and the bus plan, which passed. Its flow check was not run.
E2
  F11's pull stage, extracted by the open extractor and repaired once more
  by the detour stage's script (``flow/detour.tcl`` with the pull stage as
  its input). It read the miss (-6.16 ps), added three hold buffers, routed
  them with no violation, and the flow check and the bus plan then passed
  on its result, with F10's flow check figures:

  .. code-block:: text

     [INFO RSZ-0032] Inserted 3 hold buffers.
     FIGURE flow_setup_slack_slow_ps 15.2
     FIGURE flow_hold_slack_fast_ps 2.0
     PASS: the flow checks passed at the fast corner
     PASS: every segment of every bus has positive setup and hold slack, every station lies within 50 um of its median, and every repeater has a known origin

E2 shows a way to close the bus plan's miss: the pull stage followed by a
detour-style repair on its extraction. It was found after release 1.2's
runs and is not in the flow; the sign-off command has not judged it.

DRC windows of F10
------------------

S6 and R3 judged the same draw of 119 windows (the default seed). The DRC
check then ran alone on F10 three more times from the same clone, each with
a seed and an output folder of its own, side by side at three jobs each
(runs D5, D6 and D7, about 29 minutes each):

.. code-block:: text

   signoff run signoff/lpu.toml --only drc --seed 2 -j 3 --out /var/cache/so/D5
   signoff run signoff/lpu.toml --only drc --seed 3 -j 3 --out /var/cache/so/D6
   signoff run signoff/lpu.toml --only drc --seed 4 -j 3 --out /var/cache/so/D7

Each passed with no marker in a judged rule. ``scripts/drc_windows.py``
counted the distinct windows over the five runs' clips:

.. code-block:: text

   drc_windows: D5: 119 clips, 119 distinct windows
   drc_windows: D6: 119 clips, 117 distinct windows
   drc_windows: D7: 119 clips, 114 distinct windows
   drc_windows: R3: 0 windows not in S6
   drc_windows: D5: 80 windows not in S6
   drc_windows: D6: 85 windows not in S6
   drc_windows: D7: 77 windows not in S6
   drc_windows: at least 284 distinct windows over 5 runs

========  =======  ==============  ========================
Run       Seed     Judged markers  Markers in stock rules
========  =======  ==============  ========================
S6, R3    default  0               190,134 (17 rules)
D5        2        0               191,406 (18 rules)
D6        3        0               183,476 (18 rules)
D7        4        0               192,429 (18 rules)
========  =======  ==============  ========================

At least 284 of the die's 594 windows have been judged on F10, with no
marker in a judged rule; the rest, about half the die, have not been
checked by the deck.

Open items
----------

* The bus plan's reach at the east read station (section The pull stage
  and layout F11); E2 is the next attempt.
* The VDD drop of 1.77%, set by the one-sided rails east of group 7's last
  macro (section The static drop).
* About half of the die's DRC windows are not judged.

Run R3
------

After S6's row went into ``runs/signoff.csv`` (commit ``5357030``, which
also took the hand-off model row off the pending list and listed the bus
plan's miss), ``signoff run signoff/lpu.toml --release -j 8`` ran on F10 in
the same clone with its own output folder. It took 4,238 s, part of it
beside F11's build, and gave SIGNOFF PASS with 29 checks, the record check
among them:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
