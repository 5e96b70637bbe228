First placement and the clock tree
==================================

The first runs of the flow used a netlist of the whole RTL at four lanes
(126,915 cells, 45,900 registers) on an outline of 568.7 by 115.6 um, at a
starting utilization of 56% (61.3% after the scan swap).

Placement
---------

The middle and east feedthrough stations and the middle read request station
had been pulled toward their input edge, which gave -707 ps on ``ft_out``.
Fences by instance path for the middle stations and for the east feedthrough
station took the worst slack to -533 ps. The remaining paths were in the RTL:

* ``u_header_ingress.head_valid`` to ``u_line_state.idle_hold``, -533 ps.
  The status idle was an AND of combinational flags from every unit along
  the strip. Each flag now has its own register beside its unit.
* ``u_attr_buffer.rsel_east_group`` to ``rdata_near_east_data``, -508 ps.
  One select register steered a 256-bit multiplexer over four groups spread
  over 200 um. The read data path was restructured.

Clock tree
----------

The flow first built its own trunk and ran the tree builder on the leaf nets
only. The subtrees behind the clock gates were then not balanced against the
free leaves. Hold repair added 33,791 buffers and 31,857 endpoints still
failed hold, by up to -299 ps. The tree is now built by the tree builder from
the clock port, with the macros' clock pins detached while it builds.

=============================== =========== ============
Figure                          Own trunk   Stock tree
=============================== =========== ============
Hold buffers after the tree     33,791      16,214
Hold endpoints failing          31,857      0
Setup WNS after the tree (ps)   n/a         +0.19
=============================== =========== ============

Not checked: routing, which was not started on these netlists.
