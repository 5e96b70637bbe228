The 5:1 outline and the grid
============================

The limits took the outline as goals: a die of 55,900 to 56,600 um2 whose
width is 4.97 to 5.03 times its height. The die of run F4 was 525.636 by
106.920 um (4.92:1), since the flow sized the core, not the die, at 5:1. The
flow now fixes the die at 9,825 sites by 393 rows (530.55 by 106.11 um,
56,297 um2, exactly 5:1) with the core 2.16 um inside it, 55.9% full at the
start. Every run below is the committed flow at five threads from the same
synthesized netlist (97,738 cells), from floorplan to GDS, and each changes
one thing against the run before it.

======= ============================================ ============== ==============
Run     Change                                       Global route   Routed repair
                                                     setup / hold   setup / hold
======= ============================================ ============== ==============
G0      5:1 outline, F4's grid                       -77.6 / +1.3   -74.9 / +7.4
G1      G0 and two strap pairs over the 64x64        +14.2 / +3.7   +18.8 / +7.2
G2      G1 and stacks at 0.108 um, five V5 cuts      -81.1 / -0.7   -76.1 / +5.0
H2      G2 and a fanout bound of 24 at placement     -43.0 / +2.6   stopped
H3      G2 and fenced near read stations             -38.2 / +5.1   +9.2 / +7.6
======= ============================================ ============== ==============

Figures are the flow's own, in ps, at the slow corner for setup and the fast
corner for hold, on the open extractor's parasitics after routing. Every run
routed with no router violation left.

Via stacks and rule M5.W.3
--------------------------

Each M9 strap reaches the M2 rails through a stack of vias, one at every
rail of its net. The pads that the stack leaves on each layer are as wide,
across the strap, as its cut array. At the kit's 0.114 um pitch five cuts
give (n - 1) x 0.114 + 0.024 = 0.480 um on M5, twenty times M5's minimum
width, which rule M5.W.3 forbids. Wider straps buy a sixth cut only from
0.62 um on, where the macros' stacks, whose M4 stripes allow 0.592 um, still
keep five. At a 0.108 um pitch the pads are 0.460 um on M3, 0.478 on M5 and
0.464 on M7, none an integer multiple of its layer's minimum, and the straps
keep their 0.544 um width.

The floorplan of run G2 also showed that every stack had a single V5 cut.
The kit's M6_M5 via rule holds V5 to one cut (its cut spacing is set to keep
signal vias single), and the grid took it. Leaving that rule out gives the
V5 level five cuts like the others. The sign-off DRC of run G2 shows no
M5.W.3 marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1101 s
           fail pending/rule/M5.W.3: nothing fails under the pending row lpu:drc:rule/M5.W.3: remove the row
           note: the deck ran on 119 of the die's 594 windows; --seed draws others

The only fail is the pending row that had nothing left to hold, and it was
removed. The deck judges a sample of windows, 119 of 594 here (20% of the
die), and the markers of the 19 rules that stock blocks also break are not
judged.

Static drop
-----------

The 64x64 line-state table read the worst drop of run F2, 2.04% on VDD. Its
supply pins are eighteen M4 stripes a net, 8.2 um long, which the stacks of
the one VDD strap over it fed at a single point each, 5 um from their far
ends. Run G1 gave it a second pair at the new outline and left everything
else as in F2; the table left the worst list, and the worst VDD point moved
to a clock buffer in the east band at 1.99%. Run G2 then gave every stack
five V5 cuts in place of one:

.. code-block:: text

   F2  fail drop/VDD: 2.0446 % (at most 2), 14.3 mV at u_line_state.u_table.u_macro (43.006, 16.08)
   G1  drop/VDD 1.9886 % (at most 2), 13.9 mV at clkbuf_0_u_raster__0939_ (488.862, 86.13)
   G1  drop/VSS 1.3924 % (at most 2), 9.75 mV at macro_clock_buffer21 (338.526, 70.2)
   G2  drop/VDD 1.6883 % (at most 2), 11.8 mV at macro_clock_buffer29 (434.214, 54.81)
   G2  drop/VSS 1.8173 % (at most 2), 12.7 mV at macro_clock_buffer31 (434.268, 54.54)

Both rails pass on G1 and G2, so the pending row was removed. The worst
points of G2 lie at the strong leaf buffers that drive the macros' clock
pins, which the tree stage places beside the leaf that feeds them, so that
several stand together in the channel. VSS on G2 keeps 0.18 points of
margin, less than the 0.2 points that the ECO stages could take, and the
final layout's figure is the one that counts.

Read selects through the near stations
--------------------------------------

Runs G0 and G2 missed setup by 75 to 81 ps on one path family: group 6's
read select (``macro_select``) to the east near station's data registers.
The select gates all 256 bits of its group's read data, and the gates sit
with the station's registers, which the placer had spread over 48 by 54 um of
the channel (x 394 to 442 um, y 26 to 80 um on run G2). Timing repair built
the net as a chain of 45 buffers, 590 ps long:

.. code-block:: text

   u_attr_buffer.g_group[6].u_group.macro_select$_SDFF_PP0_/QN   484.3
   rebuffer21235/Y ... rebuffer21128/Y (45 buffers)             1061.2
   u_attr_buffer.rdata_near_east_data[49]$_DFF_P_/D             1122.2
   slack (VIOLATED)                                              -75.5

Run G1 missed the same failure with a 31-buffer chain (+37 ps on that path),
so G1's pass was luck, not the table's second strap pair. A fanout bound of
24 at placement (run H2) built the same chain, since it is timing repair's
and not the slew repair's, and was stopped after global route. Run H3 holds
each near station's 257 registers in a 30 by 6.5 um fence at the middle of
its four groups, and the select paths left the list of worst paths.

Port registers and the clocks check
-----------------------------------

Run S2's clocks check failed on ``u_core_reset_tree.branch_stage[6]`` at
42.2 ps from the mean, while the project's skew script read 25.0 ps on the
next layout. The script, and the routed repair that moves late port
registers to lighter leaves, followed a port only six cells deep. The reset
branch drives the mask that gates ``attr_rdata_valid`` through a buffer tree
deeper than that, so its register was never counted. Both now search each
port's whole cone. On run G1 the script and the check read the same set
within two registers and the same worst register, with offsets 1.3 ps apart
(the check states arrivals on its own scale, so the means differ):

.. code-block:: text

   check   port_skew/func/SS/clk | 0.027134 ns (at most 0.03545), u_raster.u_frag_output.skid_count[1]$_DFF_P_/CLK at 0.3777, mean 0.3505; 0 of 1909 port registers over
   script  clk slow east edge: 725 port registers, mean 389.1 ps, worst 28.4 ps from the mean at u_raster.u_frag_output.skid_count\[1\]$_DFF_P_
   script  clk slow west edge: 1186 port registers, mean 373.3 ps, worst 10.6 ps from the mean at u_core_reset_tree.branch_stage\[0\]$_DFF_P_

The check took 5,004 s on G1, within the configuration's patience of three
times the default time-outs, and passed every item. On run H3 the script
read 35.9 ps at ``u_feedthrough.east_data[57]``, just over the window, so
the touch-up stage balances the port registers once more on the ECO's own
extraction.

Run H3 is the layout of the final flow.
