Bus plan
========

The bus plan describes the long buses of the routed layout. For each bus it
gives the width, the length, the layers of its wires, the position of each
pipeline station, the number of repeaters, and the worst setup and hold slack
of every segment from one station to the next. Every segment must have
positive slack. The plan is generated from the final layout by
``scripts/bus_plan.tcl``, which runs in OpenROAD, and is handed over with the
GDS.

Running the plan
----------------

From the top of the checkout run::

   make bus-plan

The target reads ``build/pnr/6_final.def`` and writes the plan to
``build/busplan/bus_plan.rst``. It prints its progress as it runs, then the
plan, and exits with 1 if the plan fails. A run on a layout of about 120,000
cells takes about three minutes, most of it in extraction. You can change the
inputs on the make command line:

==================== ============================ ==========================================
Variable             Default                      Use
==================== ============================ ==========================================
BUS_PLAN_LAYOUT      ``build/pnr/6_final.def``    Routed layout, a DEF or an OpenROAD database
BUS_PLAN_DIR         ``build/busplan``            Plan, log and extracted parasitics
BUS_PLAN_SDC         ``constraints/func.sdc``     Constraints of the functional mode
BUS_PLAN_ROUTED      1                            0 estimates the wires from the placement
BUS_PLAN_THREADS     3                            Threads of the OpenROAD session
==================== ============================ ==========================================

The router saves its database in a form that OpenROAD can't read, so give the
router's DEF, which every stage writes beside its database. The layout is not
a prerequisite of the target, so ``make bus-plan`` never starts the flow. A
missing layout fails the plan.

For example, to check a plan on the layout after routing, before the final
stage::

   make bus-plan BUS_PLAN_LAYOUT=build/pnr/5_route.def

Buses and stations
------------------

A station is found by the names of its registers, clock gates and macros in
the layout, or by the names of the ports at the edge. Where a name pattern
also takes registers that are no part of the bus, the station keeps only those
that feed, or are fed by, another station of the bus through logic. Each
attribute group is a station of its own, because the groups stand along the
whole strip. The positions are read from the layout, never typed in.

================== ============ ========================================================
Bus                Width from   Stations
================== ============ ========================================================
Feedthrough        middle       ``ft_in_*`` pins, ``u_feedthrough`` west, middle and east,
                                ``ft_out_*`` pins
Attribute write    middle       ``attr_wr_*`` pins, ``u_write_ingress`` (what feeds the
                                middle station), ``wbus_mid_*``, the groups' registers fed
                                by it
Read request       east         ``attr_rreq_*`` pins, ``rreq_east_*``, ``rreq_mid_*``, the
                                groups' registers fed by either
Read data          middle       the groups' registers and macros that feed the near
                                stations, ``rsel_*``, ``rdata_near_west_*``,
                                ``rdata_near_east_*``, ``rdata_mid_*``, ``rdata_east_*``,
                                the output register ``attr_rdata``, ``attr_rdata`` pins
Slot credits       output       ``rreq_mid_*``, ``cred_out_valid`` and ``attr_cred_slot``,
                                ``attr_cred_*`` pins
Write credits      middle       the groups' credit registers, ``wcred_mid``, the ingress
                                registers fed by it
Descriptor path    path         the ``u_setup`` and ``u_setup_queue`` registers and macro
                                that feed or are fed by ``u_desc_path``
Fragment stream    pins         the lanes' registers that feed ``u_frag_output``, the
                                fragment output, ``frag_valid`` and ``frag_data`` pins
================== ============ ========================================================

The segments are found from the connections. A pair of stations is a segment
when logic leads from the outputs of one to the data inputs of the other.
Clock, scan input and scan enable pins are not followed. A station that no
segment reaches or leaves fails the plan, so a renamed or removed register
shows up at once.

Timing
------

The routed wires are extracted with the platform's extraction rules. The
platform's wire settings are read first, because they hold the via
resistances that the rules lack. The parasitics are written to
``lpu.spef`` in the plan's folder and read for both corners, and the
functional constraints are then read with the clocks propagated.

The slack of a segment is the worst over the paths from the clock pins of one
station (or its input ports) to the data pins of the next (or its output
ports). Setup is taken at the slow corner (SS, 0.63 V, 100 C) and hold at the
fast corner, with the derates and uncertainties of the constraints. A segment
that starts or ends at pins includes the port budget.

Reading the plan
----------------

The plan begins with the layout and the parasitics it was made from. Each bus
then has a heading, three lines and one table. The lines give:

* the width (the registers of the station named above, clock gates not
  counted), the length from the first to the last station, the repeaters and
  the nets of all its segments;
* the share of the routed wire length on each layer, vias left out;
* each station's mean x in um, the spread of its members' x (largest less
  smallest) and the number of members.

The table has one row for each segment:

=========== ==================================================================
Column      Meaning
=========== ==================================================================
Segment     From station and to station
Span um     Distance between the two stations' mean x
Endpoints   Members of the second station reached from the first
Repeaters   Buffers and inverters on the segment's nets, hold buffers included
Wire um     Routed wire length of the segment's nets
Setup ps    Worst setup slack at the slow corner
Hold ps     Worst hold slack at the fast corner
Status      ``ok``, ``negative`` or ``no path``
=========== ==================================================================

A net shared by two segments, such as a write bus net that reaches several
groups, is counted once in the bus's totals and in each segment's wire length.

The plan of a routed layout ends with the cross-section of the buses. Every
50 um along the strip it counts the nets of each bus whose horizontal wires
cross a vertical line at that x, and the nets of all the buses together (a
net on two buses, such as a read request that also carries a release, is
counted once there). Compare the worst cross-section with the free horizontal
tracks of the channel to see how much room the buses leave.

Failures
--------

The plan fails, and its last paragraph lists why, when:

* the layout is missing, or has no routed wire while ``BUS_PLAN_ROUTED`` is 1;
* a station has no member;
* a station is on no segment;
* a segment has no timed path at either corner;
* a segment has a setup or hold slack of zero or less.

An error in the session, such as a layout that can't be read, also ends the
run with a non-zero exit code, so a plan that could not be made never passes.

Placed layouts
--------------

With ``BUS_PLAN_ROUTED=0`` the wires are estimated from the placement, and
the layers and wire lengths are left out. Use this to look at the stations
and the segments of a layout that is not routed yet, for example the layout
after clock tree synthesis::

   make bus-plan BUS_PLAN_LAYOUT=build/pnr/3_cts.def BUS_PLAN_ROUTED=0

Hold slack before hold repair is not meaningful, and such a plan is not the
one to hand over.
