Runs
====

Every run that decided something, in order. Timing is the flow's own at the
slow corner (setup) and the fast corner (hold) unless the row names sign-off,
and every figure that rests on the macros' typical-only views is an estimate.
Area is the placed standard-cell utilization of the core, macros included.

Release 1.0 is the tag ``v1.0``, on commit ``41e22f8``, and its layout is
F7's, which runs S4 and R1 judged. Release 1.1 is the tag ``v1.1``, on commit ``5479e9e``, and
its layout is F8's, with a fence at every station, which runs S5 and R2
judged.
Release 1.2 is the tag ``v1.2``, and its layout is F12's: F10's, with the
macro and setup stage clock gates and the hold repair without padding,
which runs S6 and R3 judged, and the pull and mend stages after it, which
runs S7 and R4 judged. Release 1.3 is commit ``34baa85``, layout F13 with
spare cells, which run S8 judged. Release 1.3.1 is commit ``8acc840``,
layout F15: F13 with the readback fix and a hold delay made in metal from
its spares (fix stage of ``3206ca8``), which runs S12 and R5 signed off.
Release 1.4 is commit ``71ff364``, layout F17: F16, a new full layout of
the RTL of commit ``449471f`` with the attribute write path mended, with the
reroute stage after the mend stage. Run S13 judged F16 (SIGNOFF FAIL on the
electrical check alone), and runs S14 and R6 judged F17.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - RTL, LANES 4 and 2
     - synthesis
     - -121 / -65 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 122,247 / 97,372 cells
     - Trial synthesis and the choice of LANES
   * - P1
     - 126,915 cells, LANES 4
     - placement, own trunk tree
     - -533
     - -204,000
     - -299 after 33,791 buffers
     - n/a
     - n/a
     - 65.5%
     - First placement and the clock tree
   * - P2
     - 122,247 cells, LANES 4
     - global route
     - -32.7
     - n/a
     - +4.79
     - 0
     - n/a
     - 68.6%
     - First placement and the clock tree
   * - P3
     - 113,738 cells, LANES 4
     - GDS
     - +2.77
     - 0
     - +8.56
     - 0
     - 0
     - 67.9%
     - Macro clock pins and the first routed layout
   * - P4
     - 97,738 cells, LANES 2, frozen RTL
     - GDS
     - +10.07
     - 0
     - +7.39
     - 0
     - 0
     - 67%
     - First whole sign-off run
   * - S2
     - layout of P4
     - whole sign-off
     - +13.4 (sign-off)
     - 0
     - +6.5 (sign-off)
     - n/a
     - 2,786 markers (M7.W.2)
     - 525.6 x 106.9 um die
     - First whole sign-off run
   * - P5
     - as P4, strap gaps filled, 0.544 um straps
     - GDS
     - -17.5
     - -30
     - +6.0
     - 0
     - 0
     - 67%
     - The final layout
   * - F1
     - layout of S2, strap gaps filled (0.8 um)
     - sign-off power and ir
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 2.23% / 2.12%
     - The final layout
   * - F2
     - commit fc70f91, edge straps added
     - GDS and sign-off without the function group
     - +18.7 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 9,670 markers (M5.W.3)
     - 67.4%
     - The final layout
   * - F3
     - 0.6 um straps, two pairs over the table
     - GDS
     - -30.6 (flow)
     - -34.8
     - +5.7
     - 0
     - 0 (router)
     - 67%
     - The final layout
   * - F4
     - head flow (F2 with strong macro clock leaves)
     - GDS, sign-off slack and electrical, flow check
     - +7.5 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 (router)
     - 67.4%
     - The final layout
   * - G0
     - 97,738 cells, 5:1 outline, F4's grid
     - GDS
     - -74.9
     - n/a
     - +7.4
     - 0
     - 0 (router)
     - 530.55 x 106.11 um die
     - The 5:1 outline and the grid
   * - G1
     - G0 and two strap pairs over the 64x64
     - GDS, sign-off ir and clocks
     - +18.8
     - 0
     - +7.2
     - 0
     - 0 (router)
     - drop 1.99% / 1.39%
     - The 5:1 outline and the grid
   * - G2
     - G1 and stacks at 0.108 um with five V5 cuts
     - GDS, sign-off drc, power and ir
     - -76.1
     - n/a
     - +5.0
     - 0
     - 0 M5.W.3 (119 of 594 windows)
     - drop 1.69% / 1.82%
     - The 5:1 outline and the grid
   * - H2
     - G2 and a fanout bound of 24 at placement
     - global route, stopped
     - -43.0
     - n/a
     - +2.6
     - 0
     - n/a
     - n/a
     - The 5:1 outline and the grid
   * - H3
     - G2 and fenced near read stations
     - GDS, sign-off slack and electrical
     - -0.2 (sign-off)
     - -0.2
     - +7.5 (sign-off)
     - 0
     - 2 slew pins (sign-off)
     - n/a
     - The 5:1 outline and the grid
   * - F5
     - H3 and the touch-up repair, clean checkout
     - GDS, sign-off slack and electrical
     - +3.0 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 6 slew pins (sign-off)
     - n/a
     - The 5:1 outline and the grid
   * - F6
     - F5 and the second touch-up, clean checkout of c5e7da7
     - GDS, project's own scripts
     - +13.2 (flow)
     - 0
     - +7.6 (flow)
     - 0
     - 0 (router)
     - 68.6%
     - The final layout at 5:1
   * - S3
     - layout of F6
     - whole sign-off with --record, not finished
     - setup and hold met (45 of 45 items)
     - 0
     - met
     - n/a
     - 3 slew pins (electrical); drc not finished
     - n/a
     - The final layout at 5:1
   * - C1
     - layout of F6
     - sign-off routing check alone
     - n/a
     - n/a
     - n/a
     - n/a
     - routing passes (6 of 6)
     - n/a
     - The polish stage and the release run
   * - C2
     - layout of F6
     - sign-off clocks check alone, stopped after 85 min to free memory for S4
     - n/a
     - n/a
     - n/a
     - n/a
     - no verdict
     - n/a
     - The polish stage and the release run
   * - K1
     - F6 with the polish stage
     - GDS, sign-off electrical and slack
     - +3.6 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0 slew pins (sign-off)
     - 68.7%
     - The polish stage and the release run
   * - F7
     - F6 and the polish stage, clean checkout of 033abb3 brought forward to 1581c94
     - GDS, project's own scripts in ``make signoff``
     - +11.0 (flow check)
     - 0
     - +7.5 (flow check)
     - 0
     - 0 (router)
     - 68.6%
     - The polish stage and the release run
   * - S4
     - layout of F7
     - whole sign-off with --record, from ``make signoff``
     - +3.6 (sign-off)
     - 0
     - +7.5 (sign-off)
     - n/a
     - SIGNOFF PASS, 27 checks
     - n/a
     - The polish stage and the release run
   * - T1
     - F6's netlist, fences at every station, four threads
     - GDS, own skew script and bus plan, sign-off electrical, slack and routing
     - +24.7 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 19,146 at global route
     - routing passes (sign-off)
     - 68.9%
     - The polish stage and the release run
   * - R1
     - layout of F7
     - whole sign-off with --release
     - +3.6 (sign-off)
     - 0
     - +7.5 (sign-off)
     - n/a
     - SIGNOFF PASS, 28 checks
     - n/a
     - The polish stage and the release run
   * - F8
     - T1's netlist, fences at every station, clean checkout of 3521bce, four threads
     - GDS, project's own scripts in ``make signoff``; every stage equal to T1's
     - +24.7 (flow check)
     - 0
     - +6.3 (flow check)
     - 19,146 at global route
     - 0 (router)
     - 68.7%
     - The station fences in the release
   * - S5
     - layout of F8
     - whole sign-off with --record, from ``make signoff``
     - +24.7 (sign-off)
     - 0
     - +6.3 (sign-off)
     - n/a
     - SIGNOFF PASS, 27 checks
     - n/a
     - The station fences in the release
   * - R2
     - layout of F8
     - whole sign-off with --release
     - +24.7 (sign-off)
     - 0
     - +6.3 (sign-off)
     - n/a
     - SIGNOFF PASS, 28 checks
     - n/a
     - The station fences in the release
   * - D2, D3, D4
     - layout of F8
     - sign-off drc alone, seeds 2, 3 and 4
     - n/a
     - n/a
     - n/a
     - n/a
     - drc passes on each draw; at least 288 of 594 windows judged with S5
     - n/a
     - DRC windows of the release 1.1 layout
   * - F8r
     - F8's routed stage, the repair stages under their new names
     - final, every stage database equal to F8's
     - +24.7 (as F8)
     - 0
     - +6.3 (as F8)
     - n/a
     - 0 (router)
     - 68.7%
     - Power and area levers for release 1.2
   * - L1
     - gated RTL (macro and setup stage gates), 98,098 cells
     - global route
     - -38.0
     - n/a
     - -4.4
     - 17,221 at global route
     - n/a
     - n/a
     - Power and area levers for release 1.2
   * - L2
     - L1's placement, scan chains ordered by clock leaf
     - tree stage, dropped
     - -355.6
     - n/a
     - +7.6
     - n/a
     - n/a
     - n/a
     - Power and area levers for release 1.2
   * - L3
     - released RTL with the macro gates alone
     - final
     - -2.7
     - n/a
     - +5.0
     - n/a
     - 0 (router)
     - n/a
     - Power and area levers for release 1.2
   * - L4
     - L1 with hold margins 0 at the tree and 2 after routing
     - final; sign-off power and ir in V1
     - -0.6
     - -0.6
     - +3.4
     - 23,317 at global route
     - 0 (router), one slew pin
     - n/a
     - Power and area levers for release 1.2
   * - L4a, L4b
     - L4's floorplan, no placer buffers kept (a), small buffers barred in placement (b)
     - global route
     - -81.4 / -53.5
     - n/a
     - -2.4 / +4.2
     - 19,364 / 26,940
     - n/a
     - n/a
     - Power and area levers for release 1.2
   * - L5
     - L4a to the end, routed hold repair without padding
     - final
     - +1.4
     - 0
     - +3.0
     - 19,364 at global route
     - 0 (router), one slew pin
     - n/a
     - Power and area levers for release 1.2
   * - L6
     - L4's placement, every hold repair without padding
     - upsizing stage, stopped on an overlap (DPL-0033)
     - -31.0 (global route)
     - n/a
     - -10.2 (global route)
     - 19,922 at global route
     - n/a
     - n/a
     - Power and area levers for release 1.2
   * - L7
     - L4a's placement, every hold repair without padding (the committed flow), 130,969 cells
     - final, project's own scripts
     - +6.0
     - 0
     - +0.8
     - 20,441 at global route
     - 0 (router)
     - 66.6%
     - Power and area levers for release 1.2
   * - V1
     - layout of L4
     - sign-off lock, design, bench, coverage, mutants, power and ir
     - n/a
     - n/a
     - n/a
     - n/a
     - 122.2 mW; drop 1.86% / 0.91%
     - n/a
     - Power and area levers for release 1.2
   * - V2
     - layout of L7
     - whole sign-off in a working folder, cut off by a machine shutdown after 22 checks
     - n/a
     - n/a
     - n/a
     - n/a
     - drc passes (119 windows), lvs passes
     - n/a
     - Release 1.2
   * - F9
     - L7's flow with the east read station fenced, clean clone of the tree of 9b4e9b4
     - detailed route, stopped: 878 violations, extraction refused
     - n/a
     - n/a
     - n/a
     - 30,383 at global route
     - 878 (router)
     - n/a
     - Release 1.2
   * - F10
     - 98,098 cells, clean checkout of 2f5450d (L7's flow), four threads
     - GDS, project's own scripts in ``make signoff``
     - +6.0 (flow check)
     - 0
     - +0.8 (flow check)
     - 20,441 at global route
     - 0 (router)
     - 66.6%
     - Release 1.2
   * - F8v
     - clean clone of the tag v1.1, four threads
     - final and flow check; every stage database equal to F8's
     - +24.7 (flow check)
     - 0
     - +6.3 (flow check)
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - S6
     - layout of F10
     - whole sign-off with --record, from ``make signoff``
     - +11.2 (sign-off)
     - 0
     - +2.0 (sign-off)
     - n/a
     - SIGNOFF PASS, 28 checks; 121.8 mW, 130,935 placed cells
     - n/a
     - Release 1.2
   * - R3
     - layout of F10
     - whole sign-off with --release
     - +11.2 (sign-off)
     - 0
     - +2.0 (sign-off)
     - n/a
     - SIGNOFF PASS, 29 checks
     - n/a
     - Release 1.2
   * - F11
     - F10's stages to upsize, then the pull stage; clean clone of c9294f7
     - GDS; flow check failed, sign-off stopped; the stage was taken out
     - +11.3 (pull stage's own)
     - n/a
     - -6.1 (flow check, fast)
     - 20,441 at global route (as F10)
     - 0 (router)
     - n/a
     - Release 1.2
   * - E1, E2
     - F10's upsize stage with the valid register moved (E1); F11's pull stage with one detour repair (E2)
     - final (E1), detour repair (E2), working folders
     - +15.2 (E2, flow check)
     - n/a
     - +2.0 (E2, flow check)
     - n/a
     - 0 (router)
     - n/a
     - Release 1.2
   * - D5, D6, D7
     - layout of F10
     - sign-off drc alone, seeds 2, 3 and 4
     - n/a
     - n/a
     - n/a
     - n/a
     - drc passes on each draw; at least 284 of 594 windows judged with S6
     - n/a
     - Release 1.2
   * - F12
     - 98,064 cells, clean checkout of e052fad (F10's flow with the pull and mend stages), four threads
     - GDS, project's own scripts in ``make signoff``
     - +15.2 (flow check)
     - 0
     - +2.0 (flow check)
     - 20,441 at global route (as F10)
     - 0 (router)
     - 66.6%
     - The pull and mend stages (layout F12)
   * - S7
     - layout of F12
     - whole sign-off with --record, from ``make signoff``
     - +10.8 (sign-off)
     - 0
     - +2.0 (sign-off)
     - n/a
     - SIGNOFF PASS, 28 checks; 121.8 mW, 130,938 placed cells; all ten own scripts pass
     - n/a
     - The pull and mend stages (layout F12)
   * - F12r
     - F12's databases to the route stage, flow of bf1e26e
     - final, working clone
     - as F12
     - as F12
     - as F12
     - n/a
     - every stage database has F12's MD5 sum
     - n/a
     - The pull and mend stages (layout F12)
   * - R4
     - layout of F12
     - whole sign-off with --release
     - +10.8 (sign-off)
     - 0
     - +2.0 (sign-off)
     - n/a
     - SIGNOFF PASS, 29 checks; record 21 of 21
     - n/a
     - The pull and mend stages (layout F12)
   * - D8 to D16
     - layout of F12
     - sign-off drc alone, seeds 2 to 10
     - n/a
     - n/a
     - n/a
     - n/a
     - drc passes on each draw; at least 399 of 594 windows judged with S7
     - n/a
     - The pull and mend stages (layout F12)
   * - F12v
     - commit 903a30c, clean clone
     - gds
     - as F12
     - as F12
     - as F12
     - as F12
     - every stage database has F12's MD5 sum; the GDS equal apart from its dates
     - 66.6%
     - Release 1.3 (layout F13)
   * - T1
     - RTL of 1.2, flow of 34baa85 in the working tree
     - final
     - +19.2 (flow check)
     - 0
     - -1.7 (flow check, fast corner)
     - 2,087 tracks over 115% at global route (F12 2,144)
     - 0 (router)
     - 67.8%
     - Release 1.3 (layout F13)
   * - F13
     - commit 34baa85, clean clone
     - gds
     - as T1
     - as T1
     - as T1
     - as T1
     - every stage database has T1's MD5 sum
     - 67.8%
     - Release 1.3 (layout F13)
   * - S8
     - layout of F13
     - whole sign-off with --record, from ``make signoff``
     - +17.6 (sign-off)
     - 0
     - +2.0 (sign-off)
     - n/a
     - SIGNOFF PASS, 28 checks; 123.5 mW, 138,640 placed cells, VDD drop 0.80%; six of nine own scripts pass
     - n/a
     - Release 1.3 (layout F13)
   * - E3
     - F13's final database (T1), patch of the readback fix
     - fix routed with the whole stack
     - n/a
     - n/a
     - n/a
     - n/a
     - frozen check fails: vias and wires on V4 to M6 changed
     - 67.8%
     - The metal fix (release 1.3.1)
   * - E4, E5
     - as E3, routed in a session of its own on M2 to M4; E5 with the hold delay
     - fix routed
     - n/a
     - n/a
     - 0 misses at the fast corner (flow check's extraction, E5)
     - n/a
     - frozen check passes with V4 and up kept; 0 router violations
     - 67.8%
     - The metal fix (release 1.3.1)
   * - F14
     - commit 9bafd81, clean clone: base from 34baa85, then the fix
     - eco
     - as E5
     - as E5
     - as E5
     - n/a
     - base stages have F13's MD5 sums; 0 router violations
     - 67.8%
     - The metal fix (release 1.3.1)
   * - T2, T3
     - flow of 34baa85, the tree stage's setup repair with -skip_buffer_removal (T2) or sizing and swaps alone (T3)
     - T2: clock tree; T3: final
     - T3: +14.9 (flow check)
     - T3: 0
     - T3: +0.9 (flow check, fast corner)
     - T3: 1,750 tracks over 115% at global route
     - T3: 0 (router)
     - T2: 5,022 buffers added at the tree stage; T3: 132,361 placed cells
     - Release 1.3 (layout F13)
   * - S9
     - layout of F14 (before the echo nets' names)
     - whole sign-off with --record, from ``make signoff-eco``; stopped after 3,200 s
     - +17.6 (sign-off)
     - 0
     - +2.0 (sign-off)
     - n/a
     - rtl fails (2 echo flops without a partner); frozen, equiv, crossings, slack, ir and 15 more pass
     - n/a
     - The metal fix (release 1.3.1)
   * - S10
     - layout of F14, echo nets named (7c3e71c)
     - whole sign-off with --record, from ``make signoff-eco``
     - +18.7 (sign-off)
     - 0
     - +2.0 (sign-off)
     - n/a
     - SIGNOFF FAIL: rtl fails, 28 checks pass (frozen 15 of 15, 0 cells added or moved, 19 nets rerouted); seven of nine own scripts pass
     - n/a
     - The metal fix (release 1.3.1)
   * - F15
     - F13's final database (T1), fix stage of 3206ca8
     - fix routed
     - +19.2 (flow check)
     - 0
     - +0.0 (flow check, fast corner)
     - n/a
     - 0 router violations; 14 nets routed anew
     - 67.8%
     - The metal fix (release 1.3.1)
   * - S11
     - layout of F15
     - sign-off with --only rtl,equiv,crossings,frozen,structure
     - n/a
     - n/a
     - n/a
     - n/a
     - all five pass (rtl 7 of 7, frozen 15 of 15)
     - n/a
     - The metal fix (release 1.3.1)
   * - D17
     - layout of F14
     - sign-off drc alone, seed 2 (seed 3 stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - drc passes; with S10 at least 196 of 594 windows of F14
     - n/a
     - The metal fix (release 1.3.1)
   * - F15c
     - release 1.3's commit from the history, fix stage of 34b4c65
     - fix routed, clean clone
     - +19.2 (flow check)
     - 0
     - +0.0 (flow check, fast corner)
     - n/a
     - equal to F15 (DEF, database, netlist); base equal to F13 at every stage
     - 67.8%
     - Release 1.3.1 signed off
   * - S12
     - layout of F15
     - whole sign-off with --record, from ``make signoff-eco``
     - +18.7 (sign-off)
     - 0
     - +2.0 (sign-off)
     - n/a
     - SIGNOFF PASS, 29 checks (frozen 15 of 15, 17 nets rerouted); eight of nine own scripts pass
     - 67.8%
     - Release 1.3.1 signed off
   * - R5
     - layout of F15
     - release run (--release)
     - +18.7 (sign-off)
     - 0
     - +2.0 (sign-off)
     - n/a
     - SIGNOFF PASS, 30 checks
     - 67.8%
     - Release 1.3.1 signed off
   * - D18-D24
     - layout of F15
     - sign-off drc alone, seeds 2 to 8
     - n/a
     - n/a
     - n/a
     - n/a
     - drc passes each time; with S11, S12 and R5 at least 380 of 594 windows
     - n/a
     - Release 1.3.1 signed off
   * - T4
     - today's netlist, lane valid fence, tree repair by sizing
     - global route
     - +1.09 (tree stage)
     - n/a
     - -0.05 (tree stage)
     - 24,759
     - n/a
     - 129,481 placed cells
     - Release 1.3.1 signed off
   * - F16a
     - 104,723 cells, four-entry groups
     - global route, failed (congestion)
     - n/a
     - n/a
     - n/a
     - 27% of the die over capacity, 15,515 tracks over 115%
     - n/a
     - 67.1% in the channel
     - The attribute write path (release 1.4)
   * - F16b
     - as F16a, group fences at 0.8
     - global route, failed (congestion)
     - n/a
     - n/a
     - n/a
     - 27%, 15,515 tracks over 115%
     - n/a
     - 63.8% in the channel
     - The attribute write path (release 1.4)
   * - F16c
     - 100,651 cells, middle station credits
     - routed repair, failed (shorts)
     - +15.1 (routed)
     - n/a
     - -12.1 before repair
     - 20,203 (10% of the die)
     - route 0; repair left 75 markers and 59 shorts
     - 61.8% in the channel
     - The attribute write path (release 1.4)
   * - F16d
     - as F16c, repair routed from nothing
     - routed repair, stopped
     - n/a
     - n/a
     - n/a
     - as F16c
     - 1,199 to 1,782 markers after three starts
     - 61.8% in the channel
     - The attribute write path (release 1.4)
   * - F16e
     - as F16c, layer adjustment 0.35
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 7% of the die
     - n/a
     - 61.8% in the channel
     - The attribute write path (release 1.4)
   * - F16
     - as F16e, hold margin 3 ps on the global routes
     - gds
     - +16.5 (flow's own), +17.0 (flow check)
     - 0
     - +2.1
     - 7% of the die
     - 0 router markers at every routed stage
     - 68.1%
     - The attribute write path (release 1.4)
   * - S13
     - layout of F16, commit 449471f
     - whole sign-off with --record
     - +17.0 (sign-off)
     - 0
     - +1.6 (sign-off)
     - n/a
     - SIGNOFF FAIL, 27 checks passed, electrical failed (two clock buffer slews at 0.1644 and 0.1602 ns); nine of nine own scripts pass
     - 68.1%
     - The attribute write path (release 1.4)
   * - F17
     - as F16, with the reroute stage
     - gds
     - +17.0 (flow check)
     - 0
     - +2.0
     - 7% of the die
     - 0 router markers at every routed stage
     - 68.1%
     - The reroute stage (release 1.4)
   * - S14
     - layout of F17, commit b79a16b
     - whole sign-off with --record
     - +17.0 (sign-off)
     - 0
     - +1.1 (sign-off)
     - n/a
     - SIGNOFF PASS, 28 checks; nine of nine own scripts pass
     - 68.1%
     - The reroute stage (release 1.4)
   * - R6
     - layout of F17, commit 71ff364
     - release run (--release)
     - +17.0 (sign-off)
     - 0
     - +1.1 (sign-off)
     - n/a
     - SIGNOFF PASS, 29 checks, the record among them
     - 68.1%
     - The reroute stage (release 1.4)
   * - D25 to D30
     - layout of F17
     - sign-off drc alone, seeds 2 to 7
     - n/a
     - n/a
     - n/a
     - n/a
     - drc passes each time; with R6 at least 365 of 594 windows
     - n/a
     - The reroute stage (release 1.4)
