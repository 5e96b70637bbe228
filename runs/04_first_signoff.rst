First whole sign-off run
========================

The sign-off command ran whole, in both modes at both corners, on a layout of
the frozen RTL at two lanes (97,704 synthesized cells), made by the flow from
floorplan to GDS in about 12 minutes on four threads. The run took 93
minutes with four jobs. It ended in SIGNOFF FAIL, with 23 checks passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  structure    6 of 7 items passed
           fail unread_input: 68 unread inputs not listed under [[allow]]
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 13 ports meet logic with no buffer or pad between
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.2504 % (at most 2), 22.8 mV at load_slew37789 (251.424, 34.83)
           fail drop/VSS: 2.77 % (at most 2), 19.4 mV at clkbuf_leaf_0_u_feedthrough__0516_ (253.098, 34.56)
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.042243 ns (at most 0.03545), u_core_reset_tree.branch_stage[6]
   FAIL  drc          3 of 4 items passed
           fail rule/M7.W.2: 2786 of 'Max. horizontal width of M7 : 640nm' at (174.70, 68.04) ...
   ERROR record       runs/signoff.csv has no row for lpu

Figures: setup slack +13.4 ps (func, slow), hold slack +6.5 ps (fast), power
251.9 mW on the workload (an estimate, since the macros' power is only what
the limits state), die 525.6 by 106.9 um, cell area 22,422 um2, wire length
1.68 m.

Causes and fixes:

* Structure. The unread inputs are the header's reserved bits, the sign of
  1/w and its 12 low fraction bits, which the specification's rules never
  use. They are now listed with that reason.
* Static drop. Both worst points lie in the channel at x = 251 um, in the
  middle of a 60 um gap between the M9 strap pairs of groups 3 and 4, where
  only the M2 rails carry the current. Every gap over 12 um now gets evenly
  spaced pairs (61 pairs in all, against 30).
* DRC. The markers sit on the M9 strap pairs (172.5 and 174.7 um are one
  pair). The stacked vias from the 0.8 um straps to the rails leave 0.8 um
  wide shapes on M7, whose rule allows 0.64 um. The straps are now 0.544 um.
* Port skew and port buffers. The reset tree's last stage drives
  ``attr_rdata_valid`` and the credit valid through their reset masks, so its
  register is a port register, and 13 port nets lost their buffers in
  repair. The flow now gives late port registers a leaf of their own, and
  keeps the port buffers.
* Record. The first whole run after these fixes writes the record.

Not judged: the antenna rules (the kit has none) and the frozen check (no
ECO yet). The DRC deck ran on 117 of the die's 583 windows.
