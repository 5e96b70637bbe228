Power and area levers for release 1.2
=====================================

The record Power and area breakdown found three large shares that can be
recovered on F8: the macros' clock pins (131 mW), the registers on the free
clock (33 mW, most of it in setup and the lanes), and about 21,500 hold
cells, most of them padding at ends that met hold. The levers below were
judged at global route where they could be, and on finished layouts where
power or the routed repair decided. Every layout run here starts from the
netlist of the gated RTL (98,098 cells, 293 clock gates) unless it says
otherwise, and uses four router threads. The cell counts are the layout's
instances less fillers, taps and decaps (149,811 on F8 by this count,
149,777 by sign-off's).

The runs
--------

L1
  The gated RTL (each macro behind a gate of its own, setup's stage gates)
  with the flow's tree stage taking the macro gates onto the register tree.
  At global route it read -38.0 ps setup and -4.4 ps hold on the flow's
  timing, against -9.3 and +2.6 on F8, with a global route overflow of
  17,221 against 19,146. The worst path was a write bus bit from the middle
  station to group 7, which the routed repair takes care of on F8 as well.

L2
  L1's placement with the scan chains ordered by clock leaf after the tree.
  It changed almost nothing: the chains crossed between leaves only 782
  times before the reorder (270 after), the tree stage's hold repair found
  9,060 ends against L1's 9,037 and added 10,435 cells against 10,409, and
  the new chain ends cost setup at the scan outputs. The lever was dropped.

L3
  The macro gates alone, on the released flow. The finished layout holds
  151,676 cells (23,742 hold cells), 1,865 more than F8, with -2.7 ps setup
  and +5.0 ps hold on the flow's timing.

L4
  L1 with the tree stage's hold margin at 0 (was 10 ps) and the routed
  repairs' at 2 ps (was 5). The tree stage added 6,019 hold cells where L1
  added 10,409, but the routed repairs added 9,766 (3,779, 3,738 and 2,249),
  so the layout still holds 150,027 cells and 21,499 hold cells. The
  router's log shows why:

  .. code-block:: text

     [INFO RSZ-0033] No hold violations found.
     [INFO RSZ-9495] 5815 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area
     [INFO RSZ-0032] Inserted 3738 hold buffers.

  At any margin of 0 or more the router pads ends that meet hold, for
  crosstalk that sign-off does not count.

L4a and L4b
  L4's floorplan, to global route. L4a keeps none of the timing-driven
  placer's buffers (135,766 cells at global route against L4's 139,267, with
  -81.4 ps setup and -2.4 ps hold before the routed repair). L4b bars the
  small buffers and inverters while placing (125,836 cells placed, but
  140,721 at global route, -53.5 ps setup and more overflow, 26,940), and
  was dropped.

L5
  L4a run to the end, with the routed repairs padding only the ends that
  miss (their scripts changed while it ran). 135,897 cells, 13,810 hold
  cells, +1.4 ps setup, +3.0 ps hold, one slew pin.

L6
  L4's placement with every hold repair padding only the ends that miss.
  The tree stage added 3,005 hold cells and the first routed repair 1,269.
  The upsizing stage then left one overlap that detailed placement could not
  clear (DPL-0033), and the run stopped there.

L7
  L4a's placement with every hold repair padding only the ends that miss:
  the flow as committed. 130,969 cells, 8,369 of them hold cells, +6.0 ps
  setup and +0.8 ps hold on the flow's timing, no slew pin. The tree stage
  added 795 hold cells and the routed repairs 1,152.

============  ========  ==========  =========  =========  ==========================
Run           Cells     Hold cells  Setup ps   Hold ps    Stage
============  ========  ==========  =========  =========  ==========================
F8            149,811   21,462      +24.7 (S)  +6.3 (S)   final, sign-off S5
L3            151,676   23,742      -2.7       +5.0       final
L4            150,027   21,499      -0.6       +3.4       final, one slew pin
L4a           135,766   13,734      -81.4      -2.4       global route
L4b           140,721   11,555      -53.5      +4.2       global route
L5            135,897   13,810      +1.4       +3.0       final, one slew pin
L6            134,985   6,807       -31.0      -10.2      global route (stopped later)
L7            130,969   8,369       +6.0       +0.8       final
============  ========  ==========  =========  =========  ==========================

(S) marks sign-off figures, the others are the flow's own at the end of the
stage named.

Power on L4
-----------

Run V1 ran the function checks, power and the static drop on L4 with the
sign-off command (``--only lock,design,bench,coverage,mutants,power,ir``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 830 s
   figures: ... power_mw=122.17
   ir pass 1.8597 % (at most 2), 13 mV at clkbuf_0_u_raster__0939_ (488.862, 87.75)
   ir pass 0.90657 % (at most 2), 6.35 mV at clkbuf_leaf_2_clk (255.096, 34.02)

========================  =====  =====  ======
Figure (mW)               F8     L4     Change
========================  =====  =====  ======
Power                     255.2  122.2  -52%
Macros                    177.7  60.9   -66%
Standard cells            77.5   61.3   -21%
Clock network             16.0   12.7
Registers                 39.9   28.0
Logic and repeaters       21.6   20.6
Leakage                   4.7    4.6
========================  =====  =====  ======

The macro gates take 117 mW off, close to the breakdown's estimate, and the
stage gates take about 12 mW off the registers and 3 mW off the tree. The
static drop on VDD rose to 1.86%, still within the specification's 2% but
over the plan's 1.8% margin. The worst point lies in the rows east of group
7's last macro, where the breakdown found the rails fed from one end only
and a clock buffer at their far end. On L4 that buffer is the root buffer
of a lane's gated clock.

Not run
-------

The sign-off command's whole run on L7 is the record's next step (run V2).
The layouts of this record were built in working folders, not from a clean
checkout, and none of them has been judged by the sign-off command's slack,
electrical, clocks, DRC or LVS checks.
